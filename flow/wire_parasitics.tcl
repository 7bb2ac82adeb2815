# EXTRACTED WIRES FOR THE TIMER
# The extraction reaches the timer only through a SPEF file read back. It also puts about 1.5 pF
# on the pin of each pad cell's bond side, taken from the pad's abstract, where the sign-off
# extraction sees about 0.2 pF, so the nets of the chip's ports are left out and keep their pin
# loads alone.
proc ::extract_for_timing {rules spef} {
  extract_parasitics -ext_model_file $rules
  set ports {}
  foreach net [get_nets -of_objects [get_ports *]] { dict set ports [get_full_name $net] 1 }
  set inner {}
  foreach net [get_nets *] {
    if {![dict exists $ports [get_full_name $net]]} { lappend inner $net }
  }
  write_spef -nets $inner $spef
  read_spef $spef
}

# EXTRACTED WIRES FOR THE TIMER
# The extraction reaches the timer only through a SPEF file read back. It also puts about 1.5 pF
# on the pin of each pad cell's bond side, taken from the pad's abstract, where the sign-off
# extraction sees about 0.2 pF, so the nets of the chip's ports are left out and keep their pin
# loads alone. The extraction rules hold one corner: capacitance is scaled by 1.12 at the slow
# corner and 0.88 at the fast one, as in the sign-off extraction.
proc ::extract_for_timing {rules spef {corner typical}} {
  extract_parasitics -ext_model_file $rules
  set ports {}
  foreach net [get_nets -of_objects [get_ports *]] { dict set ports [get_full_name $net] 1 }
  set inner {}
  foreach net [get_nets *] {
    if {![dict exists $ports [get_full_name $net]]} { lappend inner $net }
  }
  write_spef -nets $inner $spef
  ::scale_capacitance $spef [dict get {slow 1.12 fast 0.88 typical 1} $corner]
  read_spef $spef
}

proc ::scale_capacitance {spef scale} {
  if {$scale == 1} return
  set stream [open $spef]
  set text [read $stream]
  close $stream
  if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text]} {
    utl::error FLW 47 "no capacitance unit line in $spef"
  }
  set stream [open $spef w]
  puts -nonewline $stream $text
  close $stream
}

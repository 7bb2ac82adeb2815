# TIMING ON THE FILLED DATABASE
# prepare: the routed database with every metal fill shape of the GDS, extracted with and without
# the fill. time: one mode at one corner from one of those extractions, one corner a session.
set work $::env(FILL_WORK)
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules

proc fail {message} {
  puts "FAIL fill_timing: $message"
  exit 1
}

# Port nets are left out as in the flow's other timing (flow/wire_parasitics.tcl): the extraction
# puts the pad's abstract on their bond-side pins.
proc write_inner_spef {spef} {
  set ports {}
  foreach net [get_nets -of_objects [get_ports *]] { dict set ports [get_full_name $net] 1 }
  set inner {}
  foreach net [get_nets *] {
    if {![dict exists $ports [get_full_name $net]]} { lappend inner $net }
  }
  write_spef -nets $inner $spef
}

if {$::env(FILL_STEP) eq "prepare"} {
  read_db $::env(FILL_ODB)
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]

  # DENSITY FILL, ALREADY IN THE DATABASE
  set held [dict create]
  foreach fill [$block getFills] {
    dict incr held [[$fill getTechLayer] getName]
  }

  # OWN FILL FROM THE GDS
  set added [dict create]
  set stream [open $::env(FILL_BOXES)]
  while {[gets $stream line] >= 0} {
    if {[lindex $line 0] eq "child"} {
      lassign $line - layer count
      set have [expr {[dict exists $held $layer] ? [dict get $held $layer] : 0}]
      if {$have != $count} { fail "$layer: $count density fill shapes in the GDS, $have in the database" }
      continue
    }
    if {[llength $line] != 5} { fail "unread line in $::env(FILL_BOXES): $line" }
    lassign $line layer x1 y1 x2 y2
    set tech_layer [$tech findLayer $layer]
    if {$tech_layer eq "NULL"} { fail "no layer $layer" }
    odb::dbFill_create $block 0 0 $tech_layer $x1 $y1 $x2 $y2
    dict incr added $layer
  }
  close $stream
  dict for {layer count} $added { puts "fill_timing: $layer $count own fill boxes added" }
  puts "fill_timing: [llength [$block getFills]] fill shapes in the database"

  # EXTRACTION WITH AND WITHOUT
  extract_parasitics -ext_model_file $rules
  write_inner_spef $work/filled.spef
  foreach fill [$block getFills] { odb::dbFill_destroy $fill }
  extract_parasitics -ext_model_file $rules
  write_inner_spef $work/unfilled.spef
  puts "fill_timing: prepared"
  exit 0
}

# ONE MODE, ONE CORNER, ONE EXTRACTION
set mode $::env(FILL_MODE)
set corner $::env(FILL_CORNER)
set state $::env(FILL_STATE)
# Standard cells from the flow's platform, as in the flow's own stages and sign-off: the kit's
# newer copy gives input capacitance as a range, whose upper end makes paths about 5% slower.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set views [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C} \
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}]
lassign [dict get $views $corner] cells pads macros
read_liberty $platform/lib/$cells.lib
read_liberty $kit/sg13g2_io/lib/$pads.lib
foreach macro {1024x64 256x32 256x16} {
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_$macros.lib
}
read_db $::env(FILL_ODB)
read_spef $work/${state}_$corner.spef
set ::clock_tree_built 1
read_sdc $::env(FILL_SDC_DIR)/$mode.sdc
set_propagated_clock [all_clocks]

puts "fill_timing $mode $corner $state"
puts [format "setup wns %.3f tns %.3f" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts [format "hold wns %.3f tns %.3f" [sta::worst_slack -min] [sta::total_negative_slack -min]]
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 3
report_checks -path_delay min -fields {fanout cap slew} -digits 3
puts "fill_timing: done"

# STAGE TIMING, ONE MODE AND ONE CORNER
# A forwarded clock's latency mixes corners when several are loaded, so each session reads one.
set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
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
read_db $::env(REPORT_ODB)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
switch -- $::env(REPORT_PARASITICS) {
  placement { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  extracted {
    source flow/wire_parasitics.tcl
    ::extract_for_timing $platform/IHP_rcx_patterns.rules [file rootname $::env(REPORT_ODB)].$corner.spef $corner
  }
}

# SLACK
puts "stage [file rootname [file tail $::env(REPORT_ODB)]] $mode $corner, $::env(REPORT_PARASITICS) parasitics"
puts [format "setup wns %.3f tns %.3f" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts [format "hold wns %.3f tns %.3f" [sta::worst_slack -min] [sta::total_negative_slack -min]]
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 3
report_checks -path_delay min -fields {fanout cap slew} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# SAMPLE CLOCK INSERTION AND SKEW
# Arrivals from the clk_sample pad at every register and macro clock pin of the sample clock,
# without derates.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set sinks [get_pins -quiet [all_registers -clock clk_sample -clock_pins]]
set earliest 1e9
set latest -1e9
foreach pin $sinks {
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  if {"clk_sample" ni $clocks} continue
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} continue
  if {$arrival < $earliest} {
    set earliest $arrival
    set first [get_full_name $pin]
  }
  if {$arrival > $latest} {
    set latest $arrival
    set last [get_full_name $pin]
  }
}
report_clock_latency -clock clk_sample -digits 3
puts [format "clock clk_sample %d sinks, insertion %.3f to %.3f ns, skew %.3f ns" \
  [llength $sinks] $earliest $latest [expr {$latest - $earliest}]]
puts "clock earliest $first, latest $last"
report_clock_skew -clock clk_sample -digits 3

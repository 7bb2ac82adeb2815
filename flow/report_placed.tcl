# PLACED TIMING AT THE SLOW CORNER
set mode $::env(REPORT_MODE)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro {1024x64 256x32 256x16} {
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_slow_1p08V_125C.lib
}
read_db $::env(REPORT_ODB)
read_sdc constraints/$mode.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

# CELLS
set counts [dict create logic 0 buffers 0 ties 0 flops 0]
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] ne "CORE"} continue
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  if {[regexp {^sg13g2_buf_} $name]} {
    dict incr counts buffers
  } elseif {[regexp {^sg13g2_tie} $name]} {
    dict incr counts ties
  } else {
    dict incr counts logic
    if {[regexp {^sg13g2_s?dfrbp} $name]} { dict incr counts flops }
  }
}
puts "cells logic [dict get $counts logic] (flops [dict get $counts flops]) buffers [dict get $counts buffers] ties [dict get $counts ties]"
puts [format "area standard cells %.0f um2" $area]

# SLACK
puts "placed $mode slow corner, ideal clocks"
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 12 -format end
report_checks -path_delay max -group_path_count 2 -fields {fanout cap slew} -digits 3
if {$mode eq "func"} {
  # Bond pads, pad-ring fillers and corners have no function.
  write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler200 sg13g2_Filler400 sg13g2_Filler1000
    sg13g2_Filler2000 sg13g2_Filler4000 sg13g2_Filler10000} $::env(REPORT_NETLIST)
}

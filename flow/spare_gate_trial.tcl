# TRIAL ECO ON A GATED SPARE FLOP
# On a copy of the routed database, one cluster's clock gate is opened in metal only: its enable
# leaves the cluster's tie-low net for the tie-high net, and only the changed nets are routed
# again. The clock tree, the placement and every cell must stay as they were, and the cluster's
# flops must then be clocked within the insertion and skew limits.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro {1024x64 256x32 256x16} {
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_slow_1p08V_125C.lib
}
read_db $::env(TRIAL_ODB)
source $platform/setRC.tcl
set block [ord::get_db_block]
set cluster $::env(TRIAL_CLUSTER)
set max_insertion 3.5
set max_skew 0.6

# TREE AND PLACEMENT CENSUS
# Clock tree cells and clock sinks reached from the sample clock pad through buffers, inverters,
# muxes and clock gates, and every placed cell but the fill with its place and master.
proc ::census {block} {
  set root [[[$block findInst u_pad_clk_sample] findITerm p2c] getNet]
  set frontier [list $root]
  set seen {}
  set tree {}
  set sinks {}
  while {[llength $frontier]} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set output NULL
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal]} { set output [$other getNet] }
      }
      if {[regexp {^sg13g2_(buf|inv|mux2)_} $master] && $output ne "NULL"} {
        lappend tree [$inst getName]
        lappend frontier $output
      } elseif {$master eq "sg13g2_slgcp_1" && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks [$inst getName]/CLK
        if {$output ne "NULL"} { lappend frontier $output }
      } else {
        lappend sinks [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  set cells {}
  foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
    lappend cells [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return [list [lsort $tree] [lsort $sinks] [lsort $cells]]
}
lassign [::census $block] tree_before sinks_before cells_before

# OPEN THE GATE IN METAL
set gate [$block findInst spare_${cluster}_clock_gate]
set high [$block findNet spare_${cluster}_high]
if {$gate eq "NULL" || $high eq "NULL"} {
  utl::error FLW 60 "cluster $cluster has no clock gate or tie-high net"
}
set enable [$gate findITerm GATE]
set low [$enable getNet]
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
}
global_route -start_incremental
$gate setDoNotTouch 0
$enable disconnect
$enable connect $high
$gate setDoNotTouch 1
foreach net [list $low $high] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -output_drc $::env(TRIAL_DRC) -verbose 1 {*}$::env(TRIAL_ROUTE_ARGS)
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
puts "trial cluster $cluster: [$gate getName]/GATE moved from [$low getName] to [$high getName]"

# WIRES OF THE CHANGE
foreach net [list $low $high] {
  set layers {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
        dict set layers [[$decoder getLayer] getName] 1
      }
    }
  }
  puts "trial net [$net getName]: layers [lsort [dict keys $layers]]"
}

# SAME TREE, SINKS AND CELLS
lassign [::census $block] tree_after sinks_after cells_after
set faults {}
if {$tree_after ne $tree_before} { lappend faults "the clock tree's cells changed" }
if {$sinks_after ne $sinks_before} { lappend faults "the clock sinks changed" }
if {$cells_after ne $cells_before} { lappend faults "cells were added, removed, moved or resized" }
puts "trial tree: [llength $tree_after] cells, [llength $sinks_after] sinks, [llength $cells_after] placed cells but fill"

# CLOCK ARRIVAL AT THE OPENED FLOPS
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source flow/wire_parasitics.tcl
::extract_for_timing $platform/IHP_rcx_patterns.rules $::env(TRIAL_SPEF) slow
set arrivals {}
set pins {}
foreach pin [all_registers -clock_pins] {
  lappend pins $pin
}
foreach macro [get_cells -hierarchical -quiet -filter "ref_name =~ RM_IHPSG13_*"] {
  lappend pins [get_pins -of_objects $macro -filter "name == A_CLK"]
}
foreach pin $pins {
  set name [get_full_name $pin]
  set clocks [get_property $pin clocks]
  if {![llength $clocks] || [lsearch -exact [get_name $clocks] clk_sample] < 0} continue
  with_output_to_variable text { sta::report_arrival -digits 4 $name }
  if {[regexp {\(clk_sample \^\) r \S+:(\S+) f \S+:(\S+)} $text -> rise fall]} {
    dict set arrivals $name [expr {[string is double -strict $rise] ? $rise : $fall}]
  }
}
set values [dict values $arrivals]
set earliest [tcl::mathfunc::min {*}$values]
set latest [tcl::mathfunc::max {*}$values]
set opened 0
foreach pin [lsort [dict keys $arrivals]] {
  if {![string match spare_${cluster}_flop_*/CLK $pin]} continue
  incr opened
  puts [format "trial arrival %s %.3f ns" $pin [dict get $arrivals $pin]]
}
if {$opened == 0} { lappend faults "no flop of cluster $cluster is clocked after the change" }
puts [format "trial clock: %d sinks, insertion %.3f to %.3f ns, skew %.3f ns" [dict size $arrivals] $earliest $latest \
  [expr {$latest - $earliest}]]
if {$latest > $max_insertion} { lappend faults [format "insertion %.3f ns over %.1f" $latest $max_insertion] }
if {$latest - $earliest > $max_skew} { lappend faults [format "skew %.3f ns over %.1f" [expr {$latest - $earliest}] $max_skew] }

set markers 0
if {[file exists $::env(TRIAL_DRC)]} {
  set channel [open $::env(TRIAL_DRC)]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
puts "trial router markers: $markers"
if {$markers} { lappend faults "$markers router markers" }
write_db $::env(TRIAL_OUT)

foreach fault $faults {
  puts "FAULT: $fault"
}
puts "spare_gate_trial: [llength $faults] faults"
exit [expr {[llength $faults] ? 1 : 0}]

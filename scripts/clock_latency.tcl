set max_insertion 3.5
set max_skew 0.6
set clock clk_sample
# A built tree keeps every leaf net near the kit's fanout limit of 8. A leaf several times larger
# means that the tree builder has not run on that branch.
set tree_fanout 32
set shown 10

# DESIGN AT THE SLOW CORNER
set def_path $::env(LAYOUT_DEF)
set mode [expr {[info exists ::env(CLOCK_MODE)] ? $::env(CLOCK_MODE) : "func"}]
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_def $def_path

read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# PARASITICS
# A DEF does not carry the routing layers, and the estimate prices clock wires by them, so the
# flow's own layer settings are read again.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
source $platform/setRC.tcl
set file [open flow/config.mk]
set settings [read $file]
close $file
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![info exists ::env($name)] && [regexp "export\\s+$name\\s*\\??=\\s*(\\S+)" $settings -> layer]} {
    set ::env($name) $layer
  }
}
source flow/fastroute.tcl
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "read from $::env(CLOCK_SPEF)"
} elseif {$routed} {
  source flow/wire_parasitics.tcl
  set spef $::env(CLOCK_SPEF_OUT)
  file mkdir [file dirname $spef]
  ::extract_for_timing $platform/rcx_patterns.rules $spef slow
  set parasitics "extracted from the routed wires, port nets at their pin loads"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# SPARE CLUSTER GATES
# An ECO that uses a spare flop opens its cluster's gate by moving the enable to the cluster's
# tie-high net, so the spare flops are measured with every such gate open. The move comes after
# the extraction, which refuses a pin on wires of another net; only the gate's enable, not its
# clock path, sees the changed net.
set block [ord::get_db_block]
set opened_gates 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_clock_gate$} [$inst getName] -> cluster]} continue
  set enable [$inst findITerm GATE]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $enable disconnect
  $enable connect [$block findNet spare_${cluster}_high]
  $inst setDoNotTouch $kept
  incr opened_gates
}
# SINKS
# Every register clock pin and SRAM A_CLK that the clock reaches in this mode, through clock gates
# and test muxes. Lockup latches and the spare flops count, because the tree drives them too.
set sinks {}
foreach pin [all_registers -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
foreach macro [get_cells -hierarchical -quiet -filter "ref_name =~ RM_IHPSG13_*"] {
  set pin [get_pins -of_objects $macro -filter "name == A_CLK"]
  dict set sinks [get_full_name $pin] $pin
}
set latency {}
set unreached {}
dict for {name pin} $sinks {
  set clocks [get_property $pin clocks]
  if {![llength $clocks] || [lsearch -exact [get_name $clocks] $clock] < 0} continue
  # Arrival of the rising source edge at the pin, whether it lands as a rise or a fall.
  with_output_to_variable arrivals { sta::report_arrival -digits 4 $name }
  set value ""
  if {[regexp "\\($clock \\^\\) r \\S+:(\\S+) f \\S+:(\\S+)" $arrivals -> rise fall]} {
    set value [expr {[string is double -strict $rise] ? $rise : $fall}]
  }
  if {[string is double -strict $value]} {
    dict set latency $name $value
  } else {
    lappend unreached $name
  }
}
set count [dict size $latency]
set spare_pins [lsearch -all -inline -regexp [dict keys $sinks] {^spare_\d+_flop_\d+/CLK$}]
set spare_timed [llength [lsearch -all -inline -regexp [dict keys $latency] {^spare_\d+_flop_\d+/CLK$}]]
set macro_pins [llength [lsearch -all -regexp [dict keys $latency] {/A_CLK$}]]
if {$count == 0} {
  puts "FAULT: no register or SRAM clock pin of $clock has an arrival in $def_path"
  puts "clock_latency: 1 faults"
  exit 1
}

# TREE PRESENCE
set leaves {}
dict for {name value} $latency {
  set net [get_full_name [get_nets -of_objects [dict get $sinks $name]]]
  dict incr leaves $net
}
set largest_leaf ""
set largest_fanout 0
dict for {net fanout} $leaves {
  if {$fanout > $largest_fanout} {
    set largest_fanout $fanout
    set largest_leaf $net
  }
}

# LATENCY AND SKEW
set ordered [lsort -real -decreasing -stride 2 -index 1 $latency]
set rising [lsort -real -increasing -stride 2 -index 1 $latency]
lassign [lrange $ordered 0 1] latest_name latest
lassign [lrange $rising 0 1] earliest_name earliest
set total 0.0
dict for {name value} $latency {
  set total [expr {$total + $value}]
}
set mean [expr {$total / $count}]
set skew [expr {$latest - $earliest}]

puts "clock_latency: $clock in $mode at the slow corner, propagated, late arrivals with the SDC's derates"
puts "layout: $def_path, parasitics $parasitics"
puts "sinks: $count ([expr {$count - $macro_pins}] register clock pins, $macro_pins SRAM A_CLK)"
puts "leaf nets: [dict size $leaves], largest drives $largest_fanout sinks ($largest_leaf)"
puts "spare flops: $spare_timed of [llength $spare_pins] timed, $opened_gates cluster gates taken as open"
if {[llength $unreached]} {
  puts "no arrival at [llength $unreached] clock pins, such as [lindex $unreached 0]"
}
puts [format "latency: max %.3f ns, min %.3f ns, mean %.3f ns" $latest $earliest $mean]
puts [format "skew: %.3f ns" $skew]
puts "latest sinks:"
foreach {name value} [lrange $ordered 0 [expr {2 * $shown - 1}]] {
  puts [format "  %.3f  %s" $value $name]
}
puts "earliest sinks:"
foreach {name value} [lrange $rising 0 [expr {2 * $shown - 1}]] {
  puts [format "  %.3f  %s" $value $name]
}
puts "SRAM clock pins:"
foreach {name value} $ordered {
  if {[regexp {/A_CLK$} $name]} { puts [format "  %.3f  %s" $value $name] }
}

# JUDGEMENT
set faults {}
if {$largest_fanout > $tree_fanout} {
  lappend faults "no clock tree built: leaf net $largest_leaf drives $largest_fanout clock pins, so the figures above are not the tree's"
}
if {$latest > $max_insertion} {
  lappend faults [format "insertion delay %.3f ns at %s is over %.1f ns" $latest $latest_name $max_insertion]
}
if {$skew > $max_skew} {
  lappend faults [format "skew %.3f ns (%s to %s) is over %.1f ns" $skew $earliest_name $latest_name $max_skew]
}
if {[llength $unreached]} {
  lappend faults "[llength $unreached] clock pins of $clock have no arrival, so they are not timed"
}
if {$spare_timed < [llength $spare_pins]} {
  lappend faults "[expr {[llength $spare_pins] - $spare_timed}] spare flops have no arrival of $clock"
}
foreach fault $faults {
  puts "FAULT: $fault"
}
puts "clock_latency: [llength $faults] faults"
exit [expr {[llength $faults] ? 1 : 0}]

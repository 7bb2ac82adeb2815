# REVISION B: LOG_FREEZE ON SPARE CELLS
# Reads the release database, finds the spare cluster nearest to the pins that the change must
# reach, and rewires its gates and one flop. No cell is added, removed, moved or resized.
read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc ::find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { utl::error FLW 61 "no net $name" }
  return $net
}

proc ::find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { utl::error FLW 62 "no cell $name" }
  return $inst
}

proc ::iterm_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc ::net_distance {net x y} {
  set best ""
  foreach iterm [$net getITerms] {
    lassign [::iterm_point $iterm] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < $best} { set best $distance }
  }
  return $best
}

# NETS THAT THE CHANGE READS
# The CTRL write strobe and the CTRL read select already exist as nets of the release netlist
# (doc/design_review.rst, B10), found from the cells that LOG_EN's flop and read data bit 7 use.
set log_en_flop [::find_inst {u_core.u_host_regs.log_en$_DFFE_PN0P_}]
set log_en [[$log_en_flop findITerm Q] getNet]
set register_reset [[$log_en_flop findITerm RESET_B] getNet]
set rdata7_flop [::find_inst {u_core.u_host_regs.rdata[7]$_DFF_PN0_}]
set rdata7_d [[$rdata7_flop findITerm D] getNet]
set alarm [::find_net {u_core.u_host_regs.sticky_mid_q[5]}]
set write_data7 [::find_net {u_core.u_spi_slave.req_wdata[7]}]

# The write strobe of CTRL is the NOR of the address decode and the inverted register write that
# the self-test start flop reads: bist_start = ctrl_write & req_wdata[9].
set bist_start [::find_inst {u_core.u_host_regs.bist_start$_DFF_PN0_}]
set start_and [[[[$bist_start findITerm D] getNet] getFirstOutput] getInst]
set write_data9 [::find_net {u_core.u_spi_slave.req_wdata[9]}]
set ctrl_write ""
foreach iterm [$start_and getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
  if {$net ne $write_data9} { set ctrl_write $net }
}
if {$ctrl_write eq ""} { utl::error FLW 63 "no CTRL write strobe beside the self-test start" }

# The read select of CTRL is the A1 input of the AND-OR cell that carries LOG_EN into read data bit
# 3, the one that is not LOG_EN's own next state. The logger reads LOG_EN at a NAND with the
# sampling strobe.
set log_en_next [[[$log_en_flop findITerm D] getNet] getFirstOutput]
set ctrl_select ""
set logger_load ""
set readback_cell ""
foreach iterm [$log_en getITerms] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {$inst eq $log_en_flop || $pin eq "SCD"} continue
  if {[string match sg13g2_a22oi_* $master] && $pin eq "A2"} {
    if {[[[$log_en_next getInst] findITerm A] getNet] eq [[$inst findITerm Y] getNet]} continue
    set ctrl_select [[$inst findITerm A1] getNet]
    set readback_cell $inst
  } elseif {[string match sg13g2_nand2_* $master]} {
    set logger_load $iterm
  }
}
if {$ctrl_select eq "" || $logger_load eq "" || $readback_cell eq ""} {
  utl::error FLW 64 "LOG_EN's loads are not the ones of the release netlist"
}

# The test mode input, and every buffered copy of it.
set test_mode_nets [list [[[::find_inst u_pad_test_mode] findITerm p2c] getNet]]
for {set i 0} {$i < [llength $test_mode_nets]} {incr i} {
  foreach iterm [[lindex $test_mode_nets $i] getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {![string match sg13g2_buf_* $master] || [$iterm isOutputSignal]} continue
    set copy [[[$iterm getInst] findITerm X] getNet]
    if {$copy ne "NULL" && [lsearch $test_mode_nets $copy] < 0} { lappend test_mode_nets $copy }
  }
}

# Highest routing layer of a net's wires.
proc ::top_layer {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  set top 0
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set layer [[[$shape getTechVia] getTopLayer] getRoutingLevel]
    } else {
      set layer [[$shape getTechLayer] getRoutingLevel]
    }
    if {$layer > $top} { set top $layer }
  }
  return $top
}
# SPARE CLUSTER
# Each cluster is scored by the distance from its centre to the nearest pin of every net that it
# must reach; the nearest copy of test mode counts.
set reach [list $ctrl_write $write_data7 $alarm $log_en $ctrl_select $rdata7_d $register_reset]
lappend reach [$logger_load getNet]
set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_} [$inst getName] -> index]} { dict lappend clusters $index $inst }
}
set best ""
dict for {index cells} $clusters {
  set sum_x 0
  set sum_y 0
  foreach inst $cells {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {$sum_x / [llength $cells]}]
  set y [expr {$sum_y / [llength $cells]}]
  set cost 0
  foreach net $reach { set cost [expr {$cost + [::net_distance $net $x $y]}] }
  set nearest_copy ""
  foreach net $test_mode_nets {
    set distance [::net_distance $net $x $y]
    if {$distance eq ""} continue
    if {$nearest_copy eq "" || $distance < [lindex $nearest_copy 1]} { set nearest_copy [list $net $distance] }
  }
  set cost [expr {$cost + [lindex $nearest_copy 1]}]
  if {$best eq "" || $cost < [lindex $best 1]} { set best [list $index $cost $x $y [lindex $nearest_copy 0]] }
}
lassign $best cluster cost center_x center_y test_mode
puts [format "eco spare cluster %s at (%.1f, %.1f) um, summed reach %.1f um, test mode copy %s" $cluster \
  [expr {$center_x / double($dbu)}] [expr {$center_y / double($dbu)}] [expr {$cost / double($dbu)}] [$test_mode getName]]

# NEW NETS
set prefix spare_$cluster
set tie_low [::find_net ${prefix}_low]
foreach name {freeze_q freeze_next freeze_test hold_n hold log_en_n log_run select_n ctrl_select bit7_n rdata7_n rdata7_next} {
  set new($name) [odb::dbNet_create $block eco_log_$name]
  $new($name) setSigType SIGNAL
}

# Every net that loses or gains a pin is noted for routing.
set ::lost_pins [dict create]
set ::gained [dict create]

# Spare gates were placed as dont_touch so that no repair would use them; the change may.
proc ::wire {inst_name pin net} {
  set inst [::find_inst $inst_name]
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { utl::error FLW 65 "no pin $pin on $inst_name" }
  set old [$iterm getNet]
  if {$old ne "NULL"} { dict lappend ::lost_pins [$old getName] $inst_name $pin }
  dict set ::gained [$net getName] 1
  $iterm disconnect
  $iterm connect $net
  puts "eco connect $inst_name/$pin to [$net getName]"
}

# LOG_FREEZE FLOP AND ITS NEXT STATE
::wire ${prefix}_flop_0 D $new(freeze_next)
::wire ${prefix}_flop_0 RESET_B $register_reset
::wire ${prefix}_flop_0 Q $new(freeze_q)
::wire ${prefix}_mux_0 S $ctrl_write
::wire ${prefix}_mux_0 A0 $new(freeze_q)
::wire ${prefix}_mux_0 A1 $write_data7
::wire ${prefix}_mux_0 X $new(freeze_next)

# TEST MODE FORCE
# A1 stays on the cluster's tie-low net.
::wire ${prefix}_mux_1 S $test_mode
::wire ${prefix}_mux_1 A0 $new(freeze_q)
::wire ${prefix}_mux_1 X $new(freeze_test)

# HOLD TERM AND MASKED LOG_EN
# The logger's NAND takes LOG_EN through the mask. Read data bit 3 is masked at its select instead,
# because LOG_EN's wire to it runs on Metal4.
::wire ${prefix}_nand_0 A $new(freeze_next)
::wire ${prefix}_nand_0 B $alarm
::wire ${prefix}_nand_0 Y $new(hold_n)
::wire ${prefix}_nor_0 A $new(hold_n)
::wire ${prefix}_nor_0 B $test_mode
::wire ${prefix}_nor_0 Y $new(hold)
::wire ${prefix}_inv_0 A $log_en
::wire ${prefix}_inv_0 Y $new(log_en_n)
::wire ${prefix}_nor_1 A $new(log_en_n)
::wire ${prefix}_nor_1 B $new(hold)
::wire ${prefix}_nor_1 Y $new(log_run)
::wire [[$logger_load getInst] getName] [[$logger_load getMTerm] getName] $new(log_run)

# The fourth NAND serves as an inverter, with both inputs on the select.
::wire ${prefix}_nand_3 A $ctrl_select
::wire ${prefix}_nand_3 B $ctrl_select
::wire ${prefix}_nand_3 Y $new(select_n)
::wire ${prefix}_nor_2 A $new(select_n)
::wire ${prefix}_nor_2 B $new(hold)
::wire ${prefix}_nor_2 Y $new(ctrl_select)
::wire [$readback_cell getName] A1 $new(ctrl_select)

# READ DATA BIT 7
::wire ${prefix}_nand_1 A $ctrl_select
::wire ${prefix}_nand_1 B $new(freeze_test)
::wire ${prefix}_nand_1 Y $new(bit7_n)
::wire ${prefix}_inv_1 A $rdata7_d
::wire ${prefix}_inv_1 Y $new(rdata7_n)
::wire ${prefix}_nand_2 A $new(rdata7_n)
::wire ${prefix}_nand_2 B $new(bit7_n)
::wire ${prefix}_nand_2 Y $new(rdata7_next)
::wire [$rdata7_flop getName] D $new(rdata7_next)

# CHANGED NETS
# A net that only gains pins keeps its wires and gets a branch, unless all of them lie on Metal1 to
# Metal3, where it is routed again whole. A net that loses pins is routed again whole on those
# layers, or, with wires above Metal3, has its branches to the lost pins cut back. New nets are
# routed whole.
set channel [open $::env(ECO_CHANGED) w]
foreach name [lsort -unique [concat [dict keys $::lost_pins] [dict keys $::gained]]] {
  set net [::find_net $name]
  if {[string match eco_log_* $name] || [::top_layer $net] <= 3} {
    puts $channel "whole $name"
  } elseif {[dict exists $::lost_pins $name]} {
    puts $channel "cut $name [dict get $::lost_pins $name]"
  } else {
    puts $channel "branch $name"
  }
}
close $channel
write_def $::env(ECO_CONNECTED_DEF)

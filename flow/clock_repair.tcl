set block [ord::get_db_block]

# CONSTRAINTS WITH THE TREE
# Port budgets follow the built tree, so the SDC is read again before any repair.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# FORWARDED CLOCKS ON THEIR DATA LEAVES
# The DAC clock forwarder and the mrx_clk divider flop move to the leaf net of their own data flops,
# so that clock and data leave through the same last buffer and only the designed delay chain
# separates them. The leaf with the fewest loads is taken, to stay within the fanout limit of 8.
proc ::output_flop {pad} {
  set net [[[$::clock_block findInst $pad] findITerm c2p] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} { return $inst }
    set net [[$inst findITerm A] getNet]
  }
  utl::error FLW 30 "no flop drives $pad"
}

proc ::leaf_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} { incr loads }
  }
  return $loads
}

# The nets above a leaf, up its chain of tree buffers to a clock gate's output or the root; the
# last is the same for every ungated leaf of a clock.
proc ::buffer_chain {net} {
  set chain [list $net]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
    lappend chain $net
  }
  return $chain
}

proc ::leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

# ROOM ON A FULL DATA LEAF
# When every data leaf already drives 8 clock pins, one register moves off a data leaf to another
# leaf of the same ungated branch with fewer than 8 loads, so that the forwarder still shares its
# data flops' last buffer within the fanout limit of 8. The new leaf is the one within 200 um of
# the register whose buffer's clock arrival is nearest to that of the register's own buffer, so
# that the register keeps its arrival; the nearest leaf alone gave one 64 ps ahead of every other
# sink (run 027).
proc ::clock_arrival {inst} {
  set pin [$inst getName]/X
  with_output_to_variable text { sta::report_arrival -scene slow -digits 4 $pin }
  if {![regexp {\(clk_sample \^\) r \S+:(\S+)} $text -> arrival] || ![string is double -strict $arrival]} {
    utl::error FLW 39 "no clock arrival at $pin"
  }
  return $arrival
}

proc ::make_room {nets keep} {
  estimate_parasitics -placement
  set reach [expr {200 * [$::clock_block getDbUnitsPerMicron]}]
  set leaves {}
  foreach net [$::clock_block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![string match clknet_leaf_* [$net getName]]} continue
    if {[::leaf_loads $net] < 8 && [::leaf_driver $net] ne "NULL"} {
      lappend leaves $net [lindex [::buffer_chain $net] end]
    }
  }
  set arrivals [dict create]
  set move {}
  set best {}
  foreach net $nets {
    set root [lindex [::buffer_chain $net] end]
    set own [::clock_arrival [::leaf_driver $net]]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || $inst in $keep || [$inst isDoNotTouch]} continue
      if {![[$inst getMaster] isSequential]} continue
      set box [$inst getBBox]
      foreach {leaf leaf_root} $leaves {
        if {$leaf eq $net || $leaf_root ne $root} continue
        set driver [::leaf_driver $leaf]
        set distance [expr {abs([[$driver getBBox] xMin] - [$box xMin]) + abs([[$driver getBBox] yMin] - [$box yMin])}]
        if {$distance > $reach} continue
        if {![dict exists $arrivals $leaf]} { dict set arrivals $leaf [::clock_arrival $driver] }
        set offset [expr {abs([dict get $arrivals $leaf] - $own)}]
        if {$best eq {} || $offset < [lindex $best 0]} {
          set best [list $offset $distance]
          set move [list $iterm $net $leaf]
        }
      }
    }
  }
  if {$move eq {}} {
    utl::error FLW 37 "no leaf with room within 200 um of a register of [[lindex $nets 0] getName]"
  }
  lassign $move iterm net leaf
  lassign $best offset distance
  $iterm disconnect
  $iterm connect $leaf
  utl::info FLW 38 "[[$iterm getInst] getName] moves from [$net getName] to [$leaf getName],\
    [format %.1f [expr {$distance / double([$::clock_block getDbUnitsPerMicron])}]] um from its buffer,\
    whose arrival is [format %.3f $offset] ns from that of its own"
  return $net
}

# A tree buffer whose only load was the moved pin would toggle with no load: the tree builder gives
# the DAC forwarder a leaf of its own, which the move leaves empty. The buffer and its net go, and
# so, in turn, does a parent left with no load.
proc ::drop_empty_leaf {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} return
  set driver NULL
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} return
    set driver $iterm
  }
  if {$driver eq "NULL"} return
  set inst [$driver getInst]
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} return
  set input [$inst findITerm A]
  set parent [$input getNet]
  utl::info FLW 48 "[$inst getName] on [$net getName] has no load left and is removed"
  $input disconnect
  $driver disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  ::drop_empty_leaf $parent
}

proc ::join_data_leaf {pin pads} {
  set best NULL
  set best_loads 99
  set flops {}
  set nets {}
  foreach pad $pads {
    set flop [::output_flop $pad]
    lappend flops $flop
    set net [[$flop findITerm CLK] getNet]
    if {$net ni $nets} { lappend nets $net }
    set loads [::leaf_loads $net]
    if {$loads < $best_loads} {
      set best $net
      set best_loads $loads
    }
  }
  if {[$pin getNet] eq $best} return
  if {$best_loads >= 8} {
    utl::warn FLW 31 "every data leaf of [$pin getInst] already has 8 loads"
    set best [::make_room $nets [concat $flops [list [$pin getInst]]]]
    set best_loads [expr {[::leaf_loads $best]}]
  }
  # The forwarder is a kept cell, so it is released for the move only.
  set inst [$pin getInst]
  set kept [$inst isDoNotTouch]
  set old [$pin getNet]
  $inst setDoNotTouch 0
  $pin disconnect
  $pin connect $best
  $inst setDoNotTouch $kept
  ::drop_empty_leaf $old
  utl::info FLW 32 "[[$pin getInst] getName]/[[$pin getMTerm] getName] joins [$best getName], now [expr {$best_loads + 1}] loads"

  # The joined leaf reaches out to the forwarder beside its pad, which took the slew at its flops
  # to 163 ps at the typical corner (run 008). Its buffer becomes the strongest one.
  foreach iterm [$best getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    lappend ::forwarded_leaves $driver
    set strongest [[ord::get_db] findMaster sg13g2_buf_16]
    if {[[$driver getMaster] getName] ne "sg13g2_buf_16"} {
      utl::info FLW 34 "[$driver getName] on [$best getName] from [[$driver getMaster] getName] to sg13g2_buf_16"
      $driver swapMaster $strongest
    }
  }
}
set ::clock_block $block
set ::forwarded_leaves {}

set dac_pads {}
set mrx_pads {}
for {set k 0} {$k < 12} {incr k} {
  lappend dac_pads u_pad_dac_data_$k
  lappend mrx_pads u_pad_mrx_data_$k
}
::join_data_leaf [[$block findInst u_core.u_dac_out.u_dac_clk_fwd.u_cell] findITerm S] $dac_pads
set divider [::output_flop u_pad_mrx_clk]
::join_data_leaf [$divider findITerm CLK] $mrx_pads

# CLOCK TRUNK RULE
# Nets of the tree that drive no register or macro clock pin get double width and spacing on Metal4
# and Metal5, where the global router keeps them.
create_ndr -name clock_trunk -spacing {Metal4:Metal5 *2} -width {Metal4:Metal5 *2}
set trunks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] isBlock]} { set leaf 1 }
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} { set leaf 1 }
  }
  if {$leaf} continue
  assign_ndr -ndr clock_trunk -net [$net getName]
  incr trunks
}
utl::info FLW 33 "$trunks clock trunk nets carry the rule clock_trunk"

# TREE SIZING
# The leaves of the forwarded clocks keep their strongest buffer.
estimate_parasitics -placement
if {[info exists ::env(CLOCK_TREE_SIZING)] && $::env(CLOCK_TREE_SIZING)} {
  source [file join [file dirname [info script]] tree_sizing.tcl]
  foreach driver $::forwarded_leaves {
    $driver setDoNotTouch 1
  }
  ::size_clock_tree 0.2 0.02
  foreach driver $::forwarded_leaves {
    $driver setDoNotTouch 0
  }
}

# TIMING REPAIR
# Setup is repaired at the slow corner and hold at the fast one, in the functional mode first.
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# Hold in the self-test and scan modes. BIST port paths are timed only with A_BIST_EN set. Scan
# shift paths are timed only with test_mode set and scan_en free, and the pad clocks of mtx_clk and
# spi_sck give way to the test clock.
source [file dirname $::env(FLOW_SDC)]/bist.sdc
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

unset_case_analysis [get_ports scan_en]
delete_clock [get_clocks {mtx_clk spi_sck}]
source [file dirname $::env(FLOW_SDC)]/shift.sdc
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] reset_release.tcl]
::bound_functional_room
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# FUNCTIONAL CONSTRAINTS AGAIN
# The flow saves this session's constraints with the stage and carries them to routing, so the test
# modes' bounds, case analysis and clocks are taken off and the functional SDC is read again.
::unbound_functional_room
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_pins -hierarchical *.u_macro/A_BIST_EN]
delete_clock [all_clocks]
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

write_def $::env(STAGE_DEF_DIR)/9_clock_tree.def

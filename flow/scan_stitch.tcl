# SCAN STITCH BY LOCATION
# Eight chains. Chain k enters on the adc_data[k] pad net and ends on the flop that drives
# dac_data[k]. Each chain takes a band of the die from south to north, in the order of the ADC pads,
# and snakes west to east through it. Falling-edge flops go at the head. Clock branches follow in a
# fixed order (mtx_clk, clk_sample, spi_sck) so that no chain joins mtx_clk to spi_sck, and a lockup
# latch opens half a cycle after the last flop of a branch. Synchronizer stages stay together in
# stage order, so that no stage but the last feeds anything else.
set block [ord::get_db_block]
set db [ord::get_db]
set chains 8
set column_width 60.0
set dbu [$block getDbUnitsPerMicron]

proc ::scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# Walk a clock pin back through buffers, inverters and clock gates to a mux, a pad or a port.
proc ::scan_branch {iterm} {
  set inverted 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [::scan_driver $net]
    if {$driver eq "NULL"} { return [list port:[$net getName] $inverted] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^sg13g2_inv} $master]} {
      set inverted [expr {!$inverted}]
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {gcp} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [list [$inst getName] $inverted]
    }
  }
  utl::error FLW 4 "clock of [[$iterm getInst] getName] does not end in 64 cells"
}

# Walk an output pad's data back through the delay chain to its flop.
proc ::scan_tail {pad} {
  set net [[[$::scan_block findInst $pad] findITerm c2p] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [::scan_driver $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} { return $inst }
    set net [[$inst findITerm A] getNet]
  }
  utl::error FLW 5 "no flop drives $pad"
}
set ::scan_block $block

# CLOCK BRANCHES
set rank_of [dict create u_core.u_clock_reset.u_mtx_clk_mux.u_cell 0 u_pad_clk_sample 1 \
  u_core.u_clock_reset.u_spi_clk_mux.u_cell 2]

# TAILS AND HEADS
set tails {}
set heads {}
for {set k 0} {$k < $chains} {incr k} {
  lappend tails [::scan_tail u_pad_dac_data_$k]
  lappend heads [[[$block findInst u_pad_adc_data_$k] findITerm p2c] getNet]
}

# UNITS
# A unit is one flop, or the stages of one synchronizer in order.
set units [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} continue
  if {$inst in $tails} continue
  lassign [::scan_branch [$inst findITerm CLK]] root inverted
  if {![dict exists $rank_of $root]} {
    utl::error FLW 6 "[$inst getName] is clocked from $root, which is no known clock branch"
  }
  set name [$inst getName]
  set key $name
  set stage 0
  if {[regexp {^(.*)\.stage_q\\?\[(\d+)\\?\]} $name -> prefix stage]} { set key $prefix }
  dict lappend units $key [list $stage $inst]
  dict set unit_rank $key [expr {$inverted ? -1 : [dict get $rank_of $root]}]
}

set ordered {}
dict for {key members} $units {
  set members [lsort -integer -index 0 $members]
  set x 0.0
  set y 0.0
  foreach member $members {
    lassign [[lindex $member 1] getLocation] mx my
    set x [expr {$x + $mx}]
    set y [expr {$y + $my}]
  }
  set count [llength $members]
  lappend ordered [list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}] \
    [dict get $unit_rank $key] [lmap member $members { lindex $member 1 }]]
}

# BANDS
# Equal numbers of units a band, taken from south to north.
set ordered [lsort -real -index 1 $ordered]
set total [llength $ordered]
set bands {}
for {set k 0} {$k < $chains} {incr k} {
  set first [expr {$k * $total / $chains}]
  set last [expr {($k + 1) * $total / $chains - 1}]
  lappend bands [lrange $ordered $first $last]
}

# STITCH
set tie_master [$db findMaster sg13g2_tiehi]
set latch_master [$db findMaster sg13g2_dllrq_1]
set lockups 0
for {set k 0} {$k < $chains} {incr k} {
  set band {}
  foreach unit [lindex $bands $k] {
    lassign $unit x y rank
    set column [expr {int($x / $column_width)}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend band [list $rank $column $along [lindex $unit 3]]
  }
  set band [lsort -real -index 2 $band]
  set band [lsort -integer -index 1 $band]
  set band [lsort -integer -index 0 $band]

  set flops {}
  foreach unit $band {
    foreach inst [lindex $unit 3] { lappend flops $inst }
  }
  lappend flops [lindex $tails $k]

  set previous NULL
  set previous_root ""
  set data [lindex $heads $k]
  set length 0
  foreach inst $flops {
    set root [lindex [::scan_branch [$inst findITerm CLK]] 0]
    if {$previous ne "NULL" && $root ne $previous_root} {
      # Lockup latch: transparent while the launching flop's clock pin is low.
      set name scan_lockup_${k}_$length
      set latch [odb::dbInst_create $block $latch_master $name]
      set tie [odb::dbInst_create $block $tie_master ${name}_tie]
      set tie_net [odb::dbNet_create $block ${name}_high]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $data
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      set data [odb::dbNet_create $block ${name}_q]
      [$latch findITerm Q] connect $data
      foreach cell [list $latch $tie] {
        $cell setLocation {*}[$previous getLocation]
        $cell setPlacementStatus PLACED
      }
      incr lockups
    }
    [$inst findITerm SCD] connect $data
    set q [$inst findITerm Q]
    set data [$q getNet]
    if {$data eq "NULL"} {
      set data [odb::dbNet_create $block scan_chain_${k}_$length]
      $q connect $data
    }
    set previous $inst
    set previous_root $root
    incr length
  }
  utl::info FLW 7 "scan chain $k: $length flops from [[lindex $heads $k] getName] to [[lindex $tails $k] getName]"
}
utl::info FLW 8 "scan chains stitched with $lockups lockup latches"
global_connect

write_def $::env(STAGE_DEF_DIR)/6_scan_stitch.def

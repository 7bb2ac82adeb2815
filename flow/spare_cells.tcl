# SPARE CELL CLUSTERS
# Each cluster holds gates and flops for metal-only fixes. Every input is tied, the flops are clocked
# from clk_sample so that the tree reaches them, and their outputs stay open. The flops are named
# spare_<cluster>_flop_<n> and are kept off the scan chains.
# With SPARE_CLOCK_GATE set, the flops of a cluster are clocked through a clock gate of the cluster,
# spare_<cluster>_clock_gate, whose enable is tied low, so that they draw no clock power. A metal
# ECO that uses a flop moves that enable to the cluster's tie-high net.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

set cluster_cells {
  nand sg13g2_nand2_1 4
  nor sg13g2_nor2_1 3
  inv sg13g2_inv_1 2
  mux sg13g2_mux2_1 2
  flop sg13g2_dfrbpq_1 3
}
set grid_pitch 300.0
set column_pitch 275.0
set reach 250.0
# Clusters are aimed at 235 um, so that legalisation can move them without breaking the reach.
set aim 235.0
set sample_step 20.0

# HARD BLOCKAGES
# Macro halos carry hard blockages, so they hold no cells.
set ::spare_blocked {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend ::spare_blocked [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set ::spare_core [list $core_x0 $core_y0 $core_x1 $core_y1]

# A cluster takes about 30 um by two rows around its site.
proc ::spare_is_free {x y} {
  lassign $::spare_core x0 y0 x1 y1
  if {$x - 16 < $x0 || $x + 16 > $x1 || $y - 4 < $y0 || $y + 8 > $y1} { return 0 }
  foreach box $::spare_blocked {
    lassign $box bx0 by0 bx1 by1
    if {$x + 16 > $bx0 && $x - 16 < $bx1 && $y + 8 > $by0 && $y - 4 < $by1} { return 0 }
  }
  return 1
}

# Move a point off any blockage to the nearest free place beside it.
proc ::spare_free_point {x y} {
  if {[::spare_is_free $x $y]} { return [list $x $y] }
  set best {}
  set best_distance 1e9
  foreach box $::spare_blocked {
    lassign $box bx0 by0 bx1 by1
    foreach candidate [list [list [expr {$bx0 - 17}] $y] [list [expr {$bx1 + 17}] $y] \
        [list $x [expr {$by0 - 9}]] [list $x [expr {$by1 + 5}]]] {
      lassign $candidate cx cy
      if {![::spare_is_free $cx $cy]} continue
      set distance [expr {hypot($cx - $x, $cy - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $candidate
      }
    }
  }
  return $best
}

# SITES IN THE LOGIC
set sites {}
set columns [expr {int(ceil(($core_x1 - $core_x0) / $grid_pitch))}]
set rows [expr {int(ceil(($core_y1 - $core_y0) / $grid_pitch))}]
set pitch_x [expr {($core_x1 - $core_x0) / $columns}]
set pitch_y [expr {($core_y1 - $core_y0) / $rows}]
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $rows} {incr j} {
    set point [::spare_free_point [expr {$core_x0 + ($i + 0.5) * $pitch_x}] [expr {$core_y0 + ($j + 0.5) * $pitch_y}]]
    if {[llength $point]} { lappend sites $point }
  }
}

# SITES AROUND THE HISTORY COLUMN
# Rows in both channels, in the gap between the backs of banks 1 and 2, and in the margins south and
# north of the column, so that the middle of every bank is in reach.
set banks {}
foreach inst [$block getInsts] {
  if {[regexp {u_hist_bank_(\d)\.u_macro$} [$inst getName] -> index]} {
    set box [$inst getBBox]
    dict set banks $index [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
if {[dict size $banks] != 4} {
  utl::error FLW 20 "found [dict size $banks] of the four history banks"
}
lassign [dict get $banks 0] column_x0 bank0_y0 column_x1 bank0_y1
lassign [dict get $banks 1] - bank1_y0 - bank1_y1
lassign [dict get $banks 2] - bank2_y0 - bank2_y1
lassign [dict get $banks 3] - bank3_y0 - bank3_y1
set column_rows [list [expr {($bank0_y1 + $bank1_y0) / 2}] [expr {($bank1_y1 + $bank2_y0) / 2}] \
  [expr {($bank2_y1 + $bank3_y0) / 2}] [expr {$bank0_y0 - 50}] [expr {$bank3_y1 + 50}]]
set span [expr {$column_x1 - $column_x0 + 80}]
set count [expr {int(ceil($span / $column_pitch))}]
set step [expr {$span / $count}]
foreach y $column_rows {
  for {set i 0} {$i < $count} {incr i} {
    set point [::spare_free_point [expr {$column_x0 - 40 + ($i + 0.5) * $step}] $y]
    if {[llength $point]} { lappend sites $point }
  }
}

# COVER THE REST
# Sample the core, macros included, and add a cluster beside the farthest point until all are in reach.
proc ::spare_farthest {sites x0 y0 x1 y1 step} {
  set worst 0.0
  set worst_point {}
  for {set x [expr {$x0 + $step / 2}]} {$x < $x1} {set x [expr {$x + $step}]} {
    for {set y [expr {$y0 + $step / 2}]} {$y < $y1} {set y [expr {$y + $step}]} {
      set nearest 1e9
      foreach site $sites {
        set distance [expr {hypot([lindex $site 0] - $x, [lindex $site 1] - $y)}]
        if {$distance < $nearest} { set nearest $distance }
      }
      if {$nearest > $worst} {
        set worst $nearest
        set worst_point [list $x $y]
      }
    }
  }
  return [list $worst $worst_point]
}
for {set added 0} {$added < 40} {incr added} {
  lassign [::spare_farthest $sites $core_x0 $core_y0 $core_x1 $core_y1 $sample_step] worst point
  if {$worst <= $aim} break
  set site [::spare_free_point {*}$point]
  if {![llength $site]} {
    utl::error FLW 21 "no free place for a spare cluster near $point"
  }
  lappend sites $site
}
lassign [::spare_farthest $sites $core_x0 $core_y0 $core_x1 $core_y1 $sample_step] worst point
if {$worst > $reach} {
  utl::error FLW 22 [format "spare clusters leave %.0f um at %s" $worst $point]
}

# BUILD THE CLUSTERS
set clock_net [[[$block findInst u_pad_clk_sample] findITerm p2c] getNet]
set low_master [$db findMaster sg13g2_tielo]
set high_master [$db findMaster sg13g2_tiehi]
set gate_master [$db findMaster sg13g2_slgcp_1]
set gated_flops [expr {[info exists ::env(SPARE_CLOCK_GATE)] && $::env(SPARE_CLOCK_GATE)}]
set spares 0
set index 0
set gated_nets {}
foreach site $sites {
  lassign $site x y
  set prefix spare_$index
  set low [odb::dbInst_create $block $low_master ${prefix}_tie_low]
  set high [odb::dbInst_create $block $high_master ${prefix}_tie_high]
  set low_net [odb::dbNet_create $block ${prefix}_low]
  set high_net [odb::dbNet_create $block ${prefix}_high]
  [$low findITerm L_LO] connect $low_net
  [$high findITerm L_HI] connect $high_net
  set cells [list $low $high]
  set flop_clock $clock_net
  if {$gated_flops} {
    set gate [odb::dbInst_create $block $gate_master ${prefix}_clock_gate]
    set flop_clock [odb::dbNet_create $block ${prefix}_gated_clock]
    [$gate findITerm CLK] connect $clock_net
    [$gate findITerm GATE] connect $low_net
    [$gate findITerm SCE] connect $low_net
    [$gate findITerm GCLK] connect $flop_clock
    lappend gated_nets [$flop_clock getName]
    lappend cells $gate
    incr spares
  }
  foreach {kind master_name number} $cluster_cells {
    set master [$db findMaster $master_name]
    for {set n 0} {$n < $number} {incr n} {
      set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$n]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
        switch -- [$mterm getName] {
          CLK { $iterm connect $flop_clock }
          RESET_B { $iterm connect $high_net }
          default { $iterm connect $low_net }
        }
      }
      lappend cells $inst
      incr spares
    }
  }
  # Two rows of cells around the site; detailed placement legalises them.
  set offset -14.0
  foreach inst $cells {
    set row [expr {[lsearch $cells $inst] % 2}]
    $inst setLocation [expr {round(($x + $offset) * $dbu)}] [expr {round(($y + $row * 3.78) * $dbu)}]
    $inst setPlacementStatus PLACED
    if {$row} { set offset [expr {$offset + 4.0}] }
    if {![string match *_flop_* [$inst getName]]} { $inst setDoNotTouch 1 }
  }
  incr index
}
global_connect

# A cluster's gate drives its three flops itself. The tree builder leaves the gated nets alone and
# balances the flops through the gate.
if {[llength $gated_nets]} {
  set_cts_config -skip_nets $gated_nets
}
utl::info FLW 23 [format "%d spare clusters, %d spare gates and flops, farthest core point %.0f um from one" \
  [llength $sites] $spares $worst]

write_def $::env(STAGE_DEF_DIR)/8_spare_cells.def

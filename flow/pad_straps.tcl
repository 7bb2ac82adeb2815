# PAD STRAPS
# The core ring is TopMetal2 on every side, so each pad slot gets two straps here: VDD on TopMetal2
# from the outer ring over the vss rail to the vdd rail, landing by TopVia2, and VSS on TopMetal1
# from the inner ring, under the VDD ring, onto the vss rail. The rails lie 140 to 158 um (vdd) and
# 160 to 178 um (vss) in from the pad's outer edge, on TopMetal1 around the whole pad ring. A strap
# ends 2 um inside its rail: the supply pad's TopMetal2 obstruction reaches 141.5 um, where its own
# vdd pin begins.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set top1 [$tech findLayer TopMetal1]
set top2 [$tech findLayer TopMetal2]
set half [expr {5 * $dbu}]
set clearance [expr {2 * $dbu}]

# RING VIA
# A 10 um TopVia2 array of 5 by 5 cuts, as the grid generator draws it.
set via [$block findVia via6_7_10000_10000_5_5_1960_1960]
if {$via eq "NULL"} {
  set via [odb::dbVia_create $block via6_7_10000_10000_5_5_1960_1960]
  odb::dbBox_create $via $top1 -$half -$half $half $half
  odb::dbBox_create $via $top2 -$half -$half $half $half
  set cut [$tech findLayer TopVia2]
  set pitch [expr {round(1.96 * $dbu)}]
  set size [expr {round(0.9 * $dbu)}]
  set start [expr {-(4 * $pitch + $size) / 2}]
  for {set i 0} {$i < 5} {incr i} {
    for {set j 0} {$j < 5} {incr j} {
      set x [expr {$start + $i * $pitch}]
      set y [expr {$start + $j * $pitch}]
      odb::dbBox_create $via $cut $x $y [expr {$x + $size}] [expr {$y + $size}]
    }
  }
}

# RING SIDES
# Each side's ring wire as {inner outer start end}: its span across the side, counted inward from
# the die edge, and along the side.
set ::pad_die [$block getDieArea]
set middle_x [expr {([$::pad_die xMin] + [$::pad_die xMax]) / 2}]
set middle_y [expr {([$::pad_die yMin] + [$::pad_die yMax]) / 2}]
proc ::inward {side coordinate} {
  set die $::pad_die
  switch $side {
    west { return [expr {$coordinate - [$die xMin]}] }
    east { return [expr {[$die xMax] - $coordinate}] }
    south { return [expr {$coordinate - [$die yMin]}] }
    north { return [expr {[$die yMax] - $coordinate}] }
  }
}
set rings [dict create]
foreach {net name} [list [$block findNet VDD] vdd [$block findNet VSS] vss] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "RING"} continue
      if {[[$box getTechLayer] getName] ne "TopMetal2"} continue
      if {[$box getDX] > [$box getDY]} {
        set side [expr {[$box yMin] < $middle_y ? "south" : "north"}]
        set across [list [::inward $side [$box yMin]] [::inward $side [$box yMax]]]
        set along [list [$box xMin] [$box xMax]]
      } else {
        set side [expr {[$box xMin] < $middle_x ? "west" : "east"}]
        set across [list [::inward $side [$box xMin]] [::inward $side [$box xMax]]]
        set along [list [$box yMin] [$box yMax]]
      }
      dict set rings $name $side [concat [lsort -integer $across] $along]
    }
  }
}
foreach name {vdd vss} {
  foreach side {west north east south} {
    if {![dict exists $rings $name $side]} {
      utl::error FLW 49 "no TopMetal2 $name ring wire on the $side side"
    }
  }
}

# TOPMETAL1 ALREADY NEAR THE STRAPS
# Core straps run up to the ring on TopMetal1, and the Metal5 straps' via stacks land on it under
# the ring; a VSS strap keeps clear of both. A via counts with its whole outline.
proc ::top1_boxes {nets} {
  set boxes {}
  foreach net $nets {
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL" || "TopMetal1" ni [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} continue
        } elseif {[[$box getTechLayer] getName] ne "TopMetal1"} {
          continue
        }
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}
set top1_shapes [::top1_boxes [list [$block findNet VDD] [$block findNet VSS]]]

proc ::top1_clear {shapes clearance x0 y0 x1 y1} {
  foreach shape $shapes {
    lassign $shape bx0 by0 bx1 by1
    if {$bx1 + $clearance > $x0 && $bx0 - $clearance < $x1 && $by1 + $clearance > $y0 && $by0 - $clearance < $y1} {
      return 0
    }
  }
  return 1
}

# A box given across the side (inward from the die edge) and along it, in die coordinates.
proc ::side_box {side in0 in1 along0 along1} {
  set die $::pad_die
  switch $side {
    west { return [list [expr {[$die xMin] + $in0}] $along0 [expr {[$die xMin] + $in1}] $along1] }
    east { return [list [expr {[$die xMax] - $in1}] $along0 [expr {[$die xMax] - $in0}] $along1] }
    south { return [list $along0 [expr {[$die yMin] + $in0}] $along1 [expr {[$die yMin] + $in1}]] }
    north { return [list $along0 [expr {[$die yMax] - $in1}] $along1 [expr {[$die yMax] - $in0}]] }
  }
}

proc ::side_point {side in along} {
  lassign [::side_box $side $in $in $along $along] x y
  return [list $x $y]
}

# STRAPS
set count 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  if {[$box getDY] > [$box getDX]} {
    set side [expr {[$box yMin] < $middle_y ? "south" : "north"}]
    set pad_start [$box xMin]
  } else {
    set side [expr {[$box xMin] < $middle_x ? "west" : "east"}]
    set pad_start [$box yMin]
  }
  set edge [dict get [list west [$box xMin] east [$box xMax] south [$box yMin] north [$box yMax]] $side]
  set outer [::inward $side $edge]
  lassign [dict get $rings vdd $side] vdd_in0 vdd_in1 ring_start ring_end
  lassign [dict get $rings vss $side] vss_in0 vss_in1
  set vdd_rail [list [expr {$outer + 140 * $dbu}] [expr {$outer + 158 * $dbu}]]
  set vss_rail [list [expr {$outer + 160 * $dbu}] [expr {$outer + 178 * $dbu}]]
  set vdd_along [expr {$pad_start + 20 * $dbu}]
  set vss_along [expr {$pad_start + 60 * $dbu}]
  # Both straps land 10 um or more inside the ends of the ring's side.
  if {$vdd_along - $half < $ring_start + 10 * $dbu || $vss_along + $half > $ring_end - 10 * $dbu} continue

  set wire [odb::dbSWire_create [$block findNet VDD] ROUTED]
  lassign [::side_box $side [expr {[lindex $vdd_rail 0] + $clearance}] $vdd_in1 \
    [expr {$vdd_along - $half}] [expr {$vdd_along + $half}]] x0 y0 x1 y1
  odb::dbSBox_create $wire $top2 $x0 $y0 $x1 $y1 STRIPE
  odb::dbSBox_create $wire $via {*}[::side_point $side [expr {([lindex $vdd_rail 0] + [lindex $vdd_rail 1]) / 2}] \
    $vdd_along] STRIPE
  incr count

  # The VSS strap moves along the pad, either way, until it clears TopMetal1 of the grid.
  set placed 0
  for {set step 0} {$step <= 60} {incr step} {
    set along [expr {$vss_along + ($step % 2 ? -1 : 1) * (($step + 1) / 2) * $dbu / 2}]
    set strap [::side_box $side [expr {[lindex $vss_rail 0] + $clearance}] $vss_in1 \
      [expr {$along - $half}] [expr {$along + $half}]]
    if {[::top1_clear $top1_shapes $clearance {*}$strap]} {
      set placed 1
      break
    }
  }
  if {!$placed} {
    utl::warn FLW 50 "no clear place for a VSS strap at [$inst getName]"
    continue
  }
  set wire [odb::dbSWire_create [$block findNet VSS] ROUTED]
  odb::dbSBox_create $wire $top1 {*}$strap STRIPE
  odb::dbSBox_create $wire $via {*}[::side_point $side [expr {($vss_in0 + $vss_in1) / 2}] $along] STRIPE
  incr count
}
utl::info FLW 42 "$count straps join the pad rails to the core ring"

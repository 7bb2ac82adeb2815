# PAD STRAPS ON THE NORTH AND SOUTH SIDES
# The ring's pad connection draws straps only where the ring is TopMetal1 (west and east). On the
# north and south the ring is TopMetal2, so each pad slot gets two straps here: VDD on TopMetal2
# from the outer ring over the vss rail to the vdd rail, landing by TopVia2, and VSS on TopMetal1
# from the inner ring, under the VDD ring, onto the vss rail. The rails lie 140 to 158 um (vdd) and
# 160 to 178 um (vss) in from the pad's outer edge, on TopMetal1 over the whole pad ring. A VDD
# strap ends 2 um inside the rail: the supply pad's TopMetal2 obstruction reaches 141.5 um, where its
# own vdd pin begins.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set top1 [$tech findLayer TopMetal1]
set top2 [$tech findLayer TopMetal2]
set half [expr {5 * $dbu}]
set clearance [expr {2 * $dbu}]

set via NULL
foreach candidate [$block getVias] {
  if {[$candidate getName] eq "via6_7_10000_10000_5_5_1960_1960"} { set via $candidate }
}
if {$via eq "NULL"} {
  utl::error FLW 40 "the ring's 10 um TopVia2 array is missing"
}

# RING SEGMENTS
proc ::ring_rows {net} {
  set rows {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "RING"} continue
      if {[[$box getTechLayer] getName] ne "TopMetal2"} continue
      lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
    }
  }
  return $rows
}
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
foreach {net name} [list $vdd vdd $vss vss] {
  foreach row [::ring_rows $net] {
    lassign $row y0 y1 x0 x1
    dict set rings $name [expr {$y0 < $middle ? "south" : "north"}] $row
  }
}

# TOPMETAL1 ALREADY NEAR THE STRAPS
# Core straps run up to the ring on TopMetal1; a VSS strap keeps clear of them.
proc ::top1_clear {nets clearance x0 x1 y0 y1} {
  foreach net $nets {
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
        if {[$box xMax] + $clearance > $x0 && [$box xMin] - $clearance < $x1 &&
            [$box yMax] + $clearance > $y0 && [$box yMin] - $clearance < $y1} {
          return 0
        }
      }
    }
  }
  return 1
}

# STRAPS
set count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_IOPad* $master]} continue
  set box [$inst getBBox]
  set height [expr {[$box yMax] - [$box yMin]}]
  set width [expr {[$box xMax] - [$box xMin]}]
  if {$height <= $width} continue
  set side [expr {[$box yMin] < $middle ? "south" : "north"}]
  lassign [dict get $rings vdd $side] vdd_y0 vdd_y1 ring_x0 ring_x1
  lassign [dict get $rings vss $side] vss_y0 vss_y1
  if {$side eq "north"} {
    set outer [$box yMax]
    set vdd_rail [list [expr {$outer - 158 * $dbu}] [expr {$outer - 140 * $dbu}]]
    set vss_rail [list [expr {$outer - 178 * $dbu}] [expr {$outer - 160 * $dbu}]]
    set vdd_span [list $vdd_y0 [expr {[lindex $vdd_rail 1] - 2 * $dbu}]]
    set vss_span [list $vss_y0 [expr {[lindex $vss_rail 1] - 2 * $dbu}]]
  } else {
    set outer [$box yMin]
    set vdd_rail [list [expr {$outer + 140 * $dbu}] [expr {$outer + 158 * $dbu}]]
    set vss_rail [list [expr {$outer + 160 * $dbu}] [expr {$outer + 178 * $dbu}]]
    set vdd_span [list [expr {[lindex $vdd_rail 0] + 2 * $dbu}] $vdd_y1]
    set vss_span [list [expr {[lindex $vss_rail 0] + 2 * $dbu}] $vss_y1]
  }
  set vdd_x [expr {[$box xMin] + 20 * $dbu}]
  set vss_x [expr {[$box xMin] + 60 * $dbu}]
  if {$vdd_x - $half < $ring_x0 + 30 * $dbu || $vss_x + $half > $ring_x1 - 30 * $dbu} continue

  set wire [odb::dbSWire_create $vdd ROUTED]
  odb::dbSBox_create $wire $top2 [expr {$vdd_x - $half}] [lindex $vdd_span 0] [expr {$vdd_x + $half}] [lindex $vdd_span 1] STRIPE
  odb::dbSBox_create $wire $via $vdd_x [expr {([lindex $vdd_rail 0] + [lindex $vdd_rail 1]) / 2}] STRIPE
  incr count

  # The VSS strap moves along the pad, either way, until it clears the core straps on TopMetal1.
  set placed 0
  for {set step 0} {$step <= 60} {incr step} {
    set shift [expr {($step % 2 ? -1 : 1) * (($step + 1) / 2) * $dbu / 2}]
    set x [expr {$vss_x + $shift}]
    if {[::top1_clear [list $vdd $vss] $clearance [expr {$x - $half}] [expr {$x + $half}] {*}$vss_span]} {
      set placed 1
      break
    }
  }
  if {!$placed} {
    utl::warn FLW 41 "no clear place for a VSS strap at [$inst getName]"
    continue
  }
  set wire [odb::dbSWire_create $vss ROUTED]
  odb::dbSBox_create $wire $top1 [expr {$x - $half}] [lindex $vss_span 0] [expr {$x + $half}] [lindex $vss_span 1] STRIPE
  odb::dbSBox_create $wire $via $x [expr {($vss_y0 + $vss_y1) / 2}] STRIPE
  incr count
}
utl::info FLW 42 "$count straps join the north and south pad rails to the core ring"

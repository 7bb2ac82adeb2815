# REVISION B: ROUTE THE CHANGED NETS ON METAL1 TO METAL3
# A scratch design, read from the DEF, in which every other net's wires become fixed special wires,
# so that the router works only on the changed nets and moves nothing else. A net that gains pins
# keeps its wires as fixed shapes of its own, and the router joins the new pins to its old pin
# nearest to them. Only the changed nets' new wires leave this session.
source [file join [file dirname [info script]] eco_read_views.tcl]
read_def $::env(ECO_PREPARED_DEF)
set block [ord::get_db_block]

# CHANGES
set kinds [dict create]
set channel [open $::env(ECO_CHANGED)]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^(\S+)\s+(\S+)} $line -> kind name]} { dict set kinds $name $kind }
}
close $channel

proc ::hold_wires {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} return
  set swire [odb::dbSWire_create $net ROUTED]
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $itr begin $wire
  while {[$itr next $shape]} {
    set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
    set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
    if {[$shape isVia] && [$shape getTechVia] ne "NULL"} {
      odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
    } elseif {[$shape isVia]} {
      odb::dbSBox_create $swire [$shape getVia] $x $y NONE
    } else {
      # The router takes a special wire as a centre line and a width, so an odd side grows by one unit.
      set x1 [$shape xMin]
      set y1 [$shape yMin]
      set x2 [expr {[$shape xMax] + ([$shape xMax] - $x1) % 2}]
      set y2 [expr {[$shape yMax] + ([$shape yMax] - $y1) % 2}]
      odb::dbSBox_create $swire [$shape getTechLayer] $x1 $y1 $x2 $y2 NONE
    }
  }
  odb::dbWire_destroy $wire
}

# FIXED NETS
set held 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[dict exists $kinds [$net getName]]} continue
  ::hold_wires $net
  $net setSpecial
  incr held
}
puts "eco scratch: $held nets held as fixed wires"

# NETS THAT GAIN PINS
# New pins are those of the spare cluster. Of the old pins, only the one nearest to the new pins stays
# on the net here. A new landing on _56755_/A2, LOG_EN's nearest pin, came within 0.13 um of
# _22384_'s Metal1 in the first pass, so that pin is not taken.
set avoid_anchors {_56755_/A2}
dict for {name kind} $kinds {
  set net [$block findNet $name]
  if {$net eq "NULL"} { utl::error FLW 71 "no net $name" }
  if {$kind eq "whole"} continue
  ::hold_wires $net
  set new_pins {}
  set old_pins {}
  foreach iterm [$net getITerms] {
    if {[regexp {^spare_} [[$iterm getInst] getName]]} { lappend new_pins $iterm } else { lappend old_pins $iterm }
  }
  if {$new_pins eq ""} { utl::error FLW 72 "$name has no new pin" }
  set sum_x 0
  set sum_y 0
  foreach iterm $new_pins {
    set box [[$iterm getInst] getBBox]
    set sum_x [expr {$sum_x + [$box xMin]}]
    set sum_y [expr {$sum_y + [$box yMin]}]
  }
  set x [expr {$sum_x / [llength $new_pins]}]
  set y [expr {$sum_y / [llength $new_pins]}]
  set anchor ""
  foreach iterm $old_pins {
    if {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" in $avoid_anchors} continue
    set box [[$iterm getInst] getBBox]
    set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    if {$anchor eq "" || $distance < [lindex $anchor 1]} { set anchor [list $iterm $distance] }
  }
  foreach iterm $old_pins {
    if {$iterm ne [lindex $anchor 0]} { $iterm disconnect }
  }
  set anchor_iterm [lindex $anchor 0]
  puts [format "eco scratch: %s joins %d new pins to %s/%s, %.1f um away" $name [llength $new_pins] \
    [[$anchor_iterm getInst] getName] [[$anchor_iterm getMTerm] getName] [expr {[lindex $anchor 1] / 1000.0}]]
}

# ROUTE
set_routing_layers -signal Metal1-Metal3
global_route -verbose
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal3 -output_drc $::env(ECO_SCRATCH_DRC) \
  -verbose 1 -droute_time_limit 1200
write_def $::env(ECO_SCRATCH_DEF)

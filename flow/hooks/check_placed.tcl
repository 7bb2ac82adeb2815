write_def $::env(STAGE_DEF_DIR)/7_detail_place.def

# PLACED-DESIGN CHECKS
# Each fault is listed, and any fault stops the flow.
set block [ord::get_db_block]
set faults {}

# MACROS
# On the manufacturing grid, inside the core and clear of each other.
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set placed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced]} { lappend faults "macro $name is not placed" }
  foreach corner [list [$box xMin] [$box yMin]] {
    if {$corner % $grid} { lappend faults "macro $name is off the manufacturing grid" }
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  foreach {other other_box} $placed {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macro $name overlaps $other"
    }
  }
  lappend placed $name $box
}

# SUPPLY PINS
# The pads feed the ring, so the nets have no block terminals of their own.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -dont_require_terminals} message]} {
    lappend faults "supply net $net: $message"
  }
}

# CONSTRAINTS IN EVERY MODE
# Each mode's SDC is read afresh on the placed DEF: every name must match, and every endpoint must be timed.
foreach mode {func shift bist} {
  set ::env(CHECK_MODE) $mode
  set ::env(CHECK_DEF) $::env(STAGE_DEF_DIR)/7_detail_place.def
  if {[catch {exec $::env(OPENROAD_EXE) -no_init -exit $::env(FLOW_DIR)/check_mode.tcl 2>@1} output]} {
    lappend faults "mode $mode: [string trim $output]"
  }
  puts $output
}

if {[llength $faults]} {
  foreach fault $faults { puts "FAULT: $fault" }
  utl::error FLW 10 "[llength $faults] faults in the placed design"
}
utl::info FLW 11 "placed design: macros legal, supplies connected, every mode fully constrained"

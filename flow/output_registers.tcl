# ASYNCHRONOUS OUTPUT REGISTERS BESIDE THEIR PADS
# irq, alarm_n and uart_tx have 5 ns from the launching register to the pin, and the 30 mA pad
# takes about 4.1 ns of it into 10 pF. Their registers, and the buffers or inverters between them
# and the pad, move to the core edge facing the pad, so that only a short wire is left for the
# repair to drive. Their inputs come from logic that has most of a sample period to spare.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set inset [expr {15 * $dbu}]

proc ::output_chain {net} {
  set chain {}
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    lappend chain $inst
    if {[[$inst getMaster] isSequential]} { return $chain }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs $iterm }
    }
    if {[llength $inputs] != 1} break
    set net [[lindex $inputs 0] getNet]
  }
  utl::error FLW 43 "no register drives [$net getName] through single-input cells"
}

foreach port {irq alarm_n uart_tx} {
  set pad [$block findInst u_pad_$port]
  set box [$pad getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {max([$core xMin] + $inset, min([$core xMax] - $inset, $x))}]
  set y [expr {max([$core yMin] + $inset, min([$core yMax] - $inset, $y))}]
  set chain [::output_chain [[$pad findITerm c2p] getNet]]
  foreach inst $chain {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  utl::info FLW 44 "$port: [join [lmap inst $chain {$inst getName}] {, }] moved beside the pad"
}

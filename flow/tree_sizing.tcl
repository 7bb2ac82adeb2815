# TREE DRIVERS SIZED TO THEIR LOAD
# The tree builder gives every leaf the same buffer and sizes the branches for its own aim. From the
# leaves up, a buffer of the sample clock's tree becomes the next smaller one where every clock pin
# below it keeps a slew within the tree's aim and is still clocked no later than the tree's latest
# clock pin, so that insertion does not grow and skew only shrinks. Branches over 64 pins, branches
# to an SRAM, whose data pins have the least hold margin, and dont_touch buffers stay. Needs
# propagated clocks and parasitics.
# With several corners loaded, the arrival is the slow corner's.
proc ::tree_arrival {pin} {
  set scene [expr {[llength [sta::scenes]] > 1 ? [list -scene slow] : {}}]
  with_output_to_variable text { sta::report_arrival {*}$scene -digits 4 [get_full_name $pin] }
  if {[regexp {\(clk_sample \^\) r \S+:(\S+) f \S+:(\S+)} $text -> rise fall]} {
    return [expr {[string is double -strict $rise] ? $rise : $fall}]
  }
  return ""
}

# Instance names hold brackets, which a pattern would read as a character class.
proc ::tree_pin {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    utl::error FLW 36 "no timing pin $name"
  }
  return $pin
}

proc ::tree_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# A load that passes the clock on: a buffer, an inverter or a clock gate's clock pin.
proc ::tree_passes {iterm} {
  set name [[[$iterm getInst] getMaster] getName]
  return [expr {[regexp {^sg13g2_(buf|inv)_} $name] || ($name eq "sg13g2_slgcp_1" && [[$iterm getMTerm] getName] eq "CLK")}]
}

# Clock pins below a net, through buffers, inverters and clock gates, with the pins that the net
# itself drives; empty once over the limit.
proc ::tree_sinks {net limit} {
  set sinks {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[::tree_passes $iterm]} {
        set output [::tree_output $inst]
        if {$output ne "NULL"} { lappend frontier $output }
        if {[$master getName] eq "sg13g2_slgcp_1"} { lappend sinks [::tree_pin [$inst getName]/CLK] }
      } elseif {[$master isSequential] && ![$inst isBlock]} {
        lappend sinks [::tree_pin [$inst getName]/[[$iterm getMTerm] getName]]
      } else {
        return {}
      }
      if {[llength $sinks] > $limit} { return {} }
    }
  }
  return $sinks
}

proc ::size_clock_tree {slew_aim margin} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set smaller [dict create sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_16 sg13g2_buf_8]
  set root [[[$block findInst u_pad_clk_sample] findITerm p2c] getNet]

  # Tree buffers of the sample clock, those with the fewest pins below them first.
  set candidates {}
  set frontier [list $root]
  while {[llength $frontier]} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || ![::tree_passes $iterm]} continue
      set inst [$iterm getInst]
      set output [::tree_output $inst]
      if {$output eq "NULL"} continue
      lappend frontier $output
      if {![dict exists $smaller [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
      set sinks [::tree_sinks $output 64]
      if {[llength $sinks]} { lappend candidates [list [llength $sinks] $inst $sinks] }
    }
  }
  set candidates [lsort -integer -index 0 $candidates]

  set latest 0.0
  foreach pin [all_registers -clock_pins] {
    set arrival [::tree_arrival $pin]
    if {$arrival ne "" && $arrival > $latest} { set latest $arrival }
  }

  set resized 0
  foreach candidate $candidates {
    lassign $candidate count inst sinks
    set master [[$inst getMaster] getName]
    $inst swapMaster [$db findMaster [dict get $smaller $master]]
    set keep 1
    foreach pin $sinks {
      set arrival [::tree_arrival $pin]
      if {$arrival eq "" || $arrival > $latest - $margin || [get_property $pin slew_max] > $slew_aim} {
        set keep 0
        break
      }
    }
    if {$keep} {
      incr resized
    } else {
      $inst swapMaster [$db findMaster $master]
    }
  }
  utl::info FLW 35 [format "%d of %d clock tree buffers take the next smaller size, latest clock pin at %.3f ns" \
    $resized [llength $candidates] $latest]
}

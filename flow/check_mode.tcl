# MODE CONSTRAINT CHECK
# Reads the placed DEF at the slow corner and one mode's SDC. Fails on a name that matches nothing,
# an unconstrained endpoint, an unclocked register or a generated clock without its master.
set mode $::env(CHECK_MODE)
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)

# Queries that find nothing are recorded, unless the SDC asked with -quiet.
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::checked_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::checked_COMMAND {*}$args]
    if {![llength $found] && "-quiet" ni $args} { lappend ::unmatched "COMMAND $args" }
    return $found
  }]
}
source constraints/$mode.sdc

set faults {}
foreach query $::unmatched {
  lappend faults "$mode.sdc: '$query' matches nothing"
}
# Forwarded clocks leave on output ports that carry their generated clocks; those are no endpoints.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
with_output_to_variable report { check_setup -verbose -unconstrained_endpoints }
foreach line [split $report \n] {
  if {[regexp {^\s+(\S+)$} $line -> endpoint] && $endpoint ni $clock_ports} {
    lappend faults "$mode.sdc: unconstrained endpoint $endpoint"
  }
}
with_output_to_variable report { check_setup -verbose -no_clock -generated_clocks }
if {[string trim $report] ne ""} {
  lappend faults "$mode.sdc: [string trim $report]"
}
if {[llength $faults]} {
  puts [join $faults \n]
  exit 1
}
puts "$mode.sdc: every name matched, every endpoint constrained"

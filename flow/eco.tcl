# ECO ON THE ROUTED DATABASE
# One round for each mode and corner on extracted parasitics: slew, capacitance and setup at the
# slow corner in the functional mode, and hold everywhere. Only changed nets are routed again.
set corner $::env(ECO_CORNER)
# Standard cells from the flow's platform, as in the flow's stages and sign-off: the kit's newer
# copy gives input capacitance as a range, whose upper end made paths about 5% slower (run 011).
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set views [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C} \
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}]
lassign [dict get $views $corner] cells pads macros
read_liberty $platform/lib/$cells.lib
read_liberty $kit/sg13g2_io/lib/$pads.lib
foreach macro {1024x64 256x32 256x16} {
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_$macros.lib
}
read_db $::env(ECO_ODB)
source $platform/setRC.tcl
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set ::clock_tree_built 1

proc ::eco_slack {label} {
  puts [format "%s setup wns %.3f tns %.3f" $label [sta::worst_slack -max] [sta::total_negative_slack -max]]
  puts [format "%s hold wns %.3f tns %.3f" $label [sta::worst_slack -min] [sta::total_negative_slack -min]]
}

# Each session reads one mode's SDC afresh and loads one corner, as sign-off does.
# The last round, sram, only strengthens the drivers of slow SRAM inputs on the finished wires.
set mode $::env(ECO_MODE)
read_sdc constraints/[expr {$mode eq "sram" ? "func" : $mode}].sdc
set_propagated_clock [all_clocks]

set rules $platform/IHP_rcx_patterns.rules
source flow/wire_parasitics.tcl
::extract_for_timing $rules $::env(ECO_ODB).$corner.spef $corner
::eco_slack "eco $corner $mode before"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# SRAM INPUT SLEWS
# The SRAM inputs allow 0.595 ns at the slow corner. Weak buffers whose SRAM pins see over 0.5 ns
# on the extracted wires are noted here, before any edit turns the wires into estimates, and become
# sg13g2_buf_4 below; a pin driven by a logic gate gets a buffer of its own. A level whose fill
# costs more gives a lower bound.
set sram_slew [expr {[info exists ::env(ECO_SRAM_SLEW)] ? $::env(ECO_SRAM_SLEW) : 0.5}]
set weak_drivers {}
set gate_driven {}
if {$corner eq "slow"} {
  foreach pin [get_pins -hierarchical {*.u_macro/A_*}] {
    if {[get_property $pin direction] ne "input"} continue
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $sram_slew} continue
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set name [get_full_name [get_cells -of_objects $driver]]
      set master [get_property [get_cells $name] ref_name]
      if {[lsearch {sg13g2_buf_1 sg13g2_buf_2} $master] >= 0} {
        dict set weak_drivers $name 1
      } elseif {![string match sg13g2_buf_* $master]} {
        dict set gate_driven [get_full_name $pin] 1
      }
    }
  }
}

# Fill cells only, by name: remove_fillers would take the decap cells too.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
}
global_route -start_incremental
set strong [[ord::get_db] findMaster sg13g2_buf_4]
foreach name [dict keys $weak_drivers] {
  [[ord::get_db_block] findInst $name] swapMaster $strong
}
puts "eco $corner $mode drivers of SRAM inputs over $sram_slew ns made sg13g2_buf_4: [dict size $weak_drivers]"
foreach pin [dict keys $gate_driven] {
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $pin] -buffer_name sram_drive -net_name sram_drive
}
puts "eco $corner $mode SRAM inputs over $sram_slew ns behind a gate given sg13g2_buf_4: [dict size $gate_driven]"

# HOLD INTO THE SRAMS
# repair_timing mends only a few of the hold misses at the macros' data pins, and once it has run
# the timer no longer reports the rest. Delay cells go in front of each such pin first, enough for
# its miss at this corner. A level whose fill costs more gives a larger margin.
set step [dict get {slow 0.45 fast 0.2} $corner]
set macro_margin [expr {[info exists ::env(ECO_MACRO_HOLD_MARGIN)] ? $::env(ECO_MACRO_HOLD_MARGIN) : 0.05}]
set padded 0
foreach end [expr {$mode eq "sram" ? {} : [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max $macro_margin]}] {
  set pin [get_full_name [get_property $end endpoint]]
  if {![string match *.u_macro/* $pin]} continue
  set count [expr {int(ceil(($macro_margin - [get_property $end slack]) / $step))}]
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins $pin] -buffer_name hold_pad -net_name hold_pad
    incr padded
  }
}
puts "eco $corner $mode delay cells before macro pins: $padded"

# REPAIR
# The metal fill goes in after the ECO and costs setup paths up to 53 ps at the slow corner
# (run 011), so setup is repaired with that much margin and a little more. A level whose fill
# costs more gives a larger margin.
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.08}]
puts "eco $corner $mode setup margin $setup_margin ns"
# Slews are repaired 15% under their limits: sign-off's extraction read 0.630 ns at two SRAM data
# pins that this session saw at 0.610 against 0.595 (run 009).
if {$mode eq "func" && $corner eq "slow"} {
  repair_design -slew_margin 15
  repair_timing -setup -setup_margin $setup_margin
}
if {$mode eq "shift"} {
  source flow/reset_release.tcl
  ::bound_functional_room
}
if {$mode ne "sram"} {
  repair_timing -hold -hold_margin 0.05
}

# The self-test mode differs from the functional one only in A_BIST_EN.
if {$mode eq "func"} {
  source constraints/bist.sdc
  set_propagated_clock [all_clocks]
  repair_timing -hold -hold_margin 0.05
  source constraints/func.sdc
  set_propagated_clock [all_clocks]
}

# ROUTE THE CHANGES
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DRC) -verbose 1 {*}$::env(ECO_ROUTE_ARGS)
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect

# AFTER
::extract_for_timing $rules $::env(ECO_ODB).$corner.spef $corner
::eco_slack "eco $corner $mode after"
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(ECO_OUT)
write_def $::env(ECO_DEF)

# HAND-OFF VIEWS OF THE ROUTED CHIP
# Each corner's views come from a session of their own, because with several corners loaded a
# timing model takes some of its delays from the wrong corner.
set step $::env(HANDOFF_STEP)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)
# Standard cells from the flow's platform, as in the ECO, the stage reports and the filled-database
# timing.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set views [dict create \
  slow_1p08V_125C {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C slow} \
  typ_1p20V_25C {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C typical} \
  fast_1p32V_m40C {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C fast}]
lassign [dict get $views $corner] cells pads macros role
read_liberty $platform/lib/$cells.lib
read_liberty $kit/sg13g2_io/lib/$pads.lib
foreach macro {1024x64 256x32 256x16} {
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_$macros.lib
}
read_db $::env(HANDOFF_ODB)

if {$step eq "design"} {
  # NETLISTS
  # The netlist without supplies leaves out the cells without signal pins, and the bond pads. It
  # keeps the antenna diodes, because the SPEF names their pins. The one with supplies leaves out
  # the core fill alone, since decap, pad fillers, corners and bond pads all sit on the supply nets
  # that LVS compares.
  set physical {}
  set fill {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {[$master isFiller] || [$master getType] in {PAD_SPACER COVER}} {
        lappend physical $name
      }
      if {[string match sg13g2_fill_* $name]} {
        lappend fill $name
      }
    }
  }
  write_verilog -remove_cells $physical $out/jaufen_ifm.v
  write_verilog -include_pwr_gnd -remove_cells $fill $out/jaufen_ifm_pg.v

  # ABSTRACT
  write_abstract_lef -bloat_occupied_layers $out/jaufen_ifm.lef

  # CONSTRAINTS OF EACH MODE
  foreach mode {func shift bist} {
    read_sdc -mode $mode constraints/$mode.sdc
    write_sdc -mode $mode $out/jaufen_ifm_$mode.sdc
  }
} else {
  # CONSTRAINTS FOR THE TIMING MODEL
  # The functional constraints come without their driving cell, which would otherwise add its
  # delay to every input arc of the model.
  read_sdc $::env(HANDOFF_VIEW_SDC)
  set_propagated_clock [all_clocks]

  # PARASITICS
  # As in the flow's own timing: the port nets are left out of the SPEF and keep their pin loads,
  # and capacitance is scaled to the corner.
  source flow/wire_parasitics.tcl
  ::extract_for_timing $platform/IHP_rcx_patterns.rules $out/jaufen_ifm_$corner.spef $role

  # TIMING MODEL
  write_timing_model -library_name jaufen_ifm_$corner $out/jaufen_ifm_$corner.lib
}

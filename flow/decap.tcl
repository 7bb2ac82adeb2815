# DECAP
# The target is an area share, so each cell's capacitance is counted as its area in um2. The IR map
# of VDD decides where they go.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc ::cell_area {master} {
  return [expr {[$master getWidth] * [$master getHeight] / double($::decap_dbu) / $::decap_dbu}]
}
set ::decap_dbu $dbu

proc ::standard_cell_areas {block} {
  set logic 0.0
  set decap 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]]} continue
    set name [$master getName]
    if {[string match sg13g2_fill_* $name]} continue
    if {[string match sg13g2_decap_* $name]} {
      set decap [expr {$decap + [::cell_area $master]}]
    } else {
      set logic [expr {$logic + [::cell_area $master]}]
    }
  }
  return [list $logic $decap]
}

lassign [::standard_cell_areas $block] logic decap
set target [expr {$::env(DECAP_AREA_SHARE) * ($logic + $decap) - $decap}]
set db [ord::get_db]
set cells {}
foreach name {sg13g2_decap_8 sg13g2_decap_4} {
  lappend cells $name [::cell_area [$db findMaster $name]]
}
analyze_power_grid -net VDD -source_type STRAPS
insert_decap -target_cap $target -cells $cells -net VDD
global_connect

lassign [::standard_cell_areas $block] logic decap
utl::info FLW 40 [format "decap %.0f um2, %.2f%% of %.0f um2 of standard cells" \
  $decap [expr {100.0 * $decap / ($logic + $decap)}] [expr {$logic + $decap}]]
if {$decap < 0.06 * ($logic + $decap)} {
  utl::error FLW 41 "decap is under 6% of the standard-cell area"
}

write_def $::env(STAGE_DEF_DIR)/11_decap.def

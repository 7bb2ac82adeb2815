# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The ring is TopMetal2 on every side. The pad ring's vdd and vss rails (TopMetal1 and Metal5 bars
# 140 to 178 um into each pad) are on VDD and VSS, and flow/pad_straps.tcl joins them to the ring at
# every pad slot once the grid is built. Twelve core supply pads feed the rails.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers TopMetal2 -widths 10.0 -spacings 4.0 -core_offsets 4.0
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 75.6 -offset 13.6 \
  -extend_to_core_ring
# Metal5 runs between the rails, each strap in the middle of a row: VSS in the seventh row and VDD
# in the eighth, 28.35 and 32.13 um above the core, again every twenty rows. No strap lies on a
# rail, so every rail is fed by the stacks under the TopMetal1 straps, and no via array runs along a
# rail: such an array's landing pads on Metal2 and Metal4 are as long as the row and wall off the
# vertical tracks. (The straps of run 004 lay 1.1 um off their rails, which left those rails with no
# cut at all: the worst IR drop of run 005.)
add_pdn_stripe -grid core_grid -layer Metal5 -width 2.2 -spacing 1.58 -pitch 75.6 -offset 28.35 \
  -starts_with GROUND -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal2}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAM GRID
# Every SRAM is unrotated, so its VDD!, VDDARRAY! and VSS! bars run upright on Metal4. Horizontal
# Metal5 stripes cross them and meet the TopMetal1 straps above.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells {RM_IHPSG13_1P_.*} \
  -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.2 -spacing 2.0 -pitch 20.0 -offset 6.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

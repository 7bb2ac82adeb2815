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
# The TopMetal2 ring takes the twelve core supply pads straight across the ring gap.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers TopMetal2 -widths 10.0 -spacings 4.0 -core_offsets 4.0 \
  -connect_to_pads -connect_to_pad_layers TopMetal2
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 75.6 -offset 13.6 \
  -extend_to_core_ring
# Metal5 runs along the rails, so each strap lies on a rail of its own net: VSS on even row edges
# and VDD on the odd ones, twenty rows apart. Unbounded, the Metal1 to Metal5 connection along a
# rail becomes one via array the width of the core, whose landing pads on Metal2 and Metal4 wall
# off every vertical track. Eight cuts a rail segment keep the short rows beside the macros fed.
add_pdn_stripe -grid core_grid -layer Metal5 -width 2.2 -spacing 1.58 -pitch 75.6 -offset 29.14 \
  -starts_with GROUND -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 Metal5} -max_columns 8
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAM GRID
# Every SRAM is unrotated, so its VDD!, VDDARRAY! and VSS! bars run upright on Metal4. Horizontal
# Metal5 stripes cross them and meet the TopMetal1 straps above.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells {RM_IHPSG13_1P_.*} \
  -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.2 -spacing 2.0 -pitch 20.0 -offset 6.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

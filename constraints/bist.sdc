set mission 1
set sample_period 10.0
source constraints/clocks.tcl
source constraints/ports.tcl

# MODE
# Self-test mode: mission clocks, no scan shift.
set_case_analysis 0 [get_ports test_mode]
# The self-test runs with the scan enable low.
set_case_analysis 0 [get_ports scan_en]
# The self-test owns the macros through their BIST ports.
set_case_analysis 1 [get_pins -hierarchical *.u_macro/A_BIST_EN]

source constraints/crossings.tcl

# OCV
set_timing_derate -early 0.95
set_timing_derate -late 1.05

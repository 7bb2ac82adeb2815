set mission 1
set sample_period 10.0
source constraints/clocks.tcl
source constraints/ports.tcl

# MODE
# Functional mode: no test clock muxing, no scan shift, BIST ports idle.
set_case_analysis 0 [get_ports test_mode]
# Functional mode holds the scan enable low.
set_case_analysis 0 [get_ports scan_en]
# The self-test owns the macros only in bist mode.
set_case_analysis 0 [get_pins -hierarchical *.u_macro/A_BIST_EN]

source constraints/crossings.tcl

# OCV
set_timing_derate -early 0.95
set_timing_derate -late 1.05

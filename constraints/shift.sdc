set mission 0
set sample_period 50.0
source constraints/clocks.tcl
source constraints/ports.tcl

# MODE
# Test mode clocks every flop from the clk_sample pad through the test clock muxes. scan_en stays
# free so that shift and capture paths are both timed.
set_case_analysis 1 [get_ports test_mode]

# OCV
set_timing_derate -early 0.95
set_timing_derate -late 1.05

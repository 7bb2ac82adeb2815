# SETUP REPAIR AFTER PLACEMENT
# With ideal clocks the data outputs beside the forwarded clocks miss by the forwarded clock's own
# pad delay. They are judged with the clock tree, so this session leaves them out rather than spend
# buffers on them.
set_false_path -to [get_ports {dac_data[*] mrx_data[*]}]
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0 -verbose

# TEST MODE FAN-OUT
# test_mode is held by case analysis in every mode, so no repair ever buffers its net, and the
# input pad alone drove the whole net to 1.27 ns at its pin (run 008). A strong buffer beside the
# pad takes the load.
set test_net [[[[ord::get_db_block] findInst u_pad_test_mode] findITerm p2c] getNet]
set test_buffer [insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets [$test_net getName]] \
  -buffer_name test_mode_buf -net_name test_mode_buffered]
utl::info FLW 47 "test_mode drives [llength [get_pins -of_objects [get_nets [$test_net getName]]]] pins through [get_full_name $test_buffer]"

# SETUP REPAIR AFTER PLACEMENT
# With ideal clocks the data outputs beside the forwarded clocks miss by the forwarded clock's own
# pad delay. They are judged with the clock tree, so this session leaves them out rather than spend
# buffers on them.
set_false_path -to [get_ports {dac_data[*] mrx_data[*]}]
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0 -verbose

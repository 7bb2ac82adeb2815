# SAMPLE CLOCK
create_clock -name clk_sample -period $sample_period [get_ports clk_sample]

# FORWARDED DAC CLOCK
# The forwarder is a mux whose select is the sample clock and whose inputs are tied, so the port
# carries clk_sample itself.
create_generated_clock -name dac_clk -source [get_ports clk_sample] -divide_by 1 [get_ports dac_clk]

# FORWARDED MODEM RECEIVE CLOCK
# Defined on the buffer after the divider flop, because a generated clock on the flop's own output
# stops the tree builder.
create_generated_clock -name mrx_clk_div -source [get_ports clk_sample] -divide_by 2 \
  [get_pins u_core.u_mrx_ddr_out.u_mrx_clk_buf.u_cell/X]
create_generated_clock -name mrx_clk -source [get_pins u_core.u_mrx_ddr_out.u_mrx_clk_buf.u_cell/X] \
  -master_clock mrx_clk_div -divide_by 1 [get_ports mrx_clk]

# MISSION-MODE PAD CLOCKS
if {$mission} {
  create_clock -name mtx_clk -period 20.0 [get_ports mtx_clk]
  create_clock -name spi_sck -period 50.0 [get_ports spi_sck]
}

# UNCERTAINTY
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

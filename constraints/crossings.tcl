# MODEM TRANSMIT FIFO
# mtx_clk is frequency-locked to clk_sample at an unknown phase. Its paths into the sample domain
# are the FIFO's Gray write pointer and overflow toggle into cell_sync, and the FIFO words, which are
# read only once the synchronized pointer shows them written. Bound them to one sample period.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks mtx_clk] -to [get_clocks clk_sample]
# No hold relation exists between the two phases of an unknown offset.
set_false_path -hold -from [get_clocks mtx_clk] -to [get_clocks clk_sample]
# The Gray read pointer and the domain reset requests go back through cell_sync in the mtx_clk domain.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_sample] -to [get_clocks mtx_clk]
# No hold relation exists between the two phases of an unknown offset.
set_false_path -hold -from [get_clocks clk_sample] -to [get_clocks mtx_clk]

# SPI REQUESTS AND READ DATA
# spi_sck is asynchronous. The write and read toggles and the idle flag cross through cell_sync, and
# the address and write data are held from the end of the frame until the synchronized toggle loads
# them.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks spi_sck] -to [get_clocks clk_sample]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks clk_sample]
# The self-test busy level crosses through cell_sync. Read data is held in the sample domain and
# loaded into the MISO shift register only after the eight-cycle turnaround.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_sample] -to [get_clocks spi_sck]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks clk_sample] -to [get_clocks spi_sck]

# ASYNCHRONOUS INPUTS
# rst_n asserts asynchronously and is released through two-flop synchronizers in each domain.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
# The reset's assertion has no hold relation to any clock.
set_false_path -hold -from [get_ports rst_n]
# uart_rx is an asynchronous line that enters through cell_sync.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports uart_rx]
# An asynchronous line has no hold relation to the sample clock.
set_false_path -hold -from [get_ports uart_rx]

# ASYNCHRONOUS OUTPUTS
# uart_tx is a UART line, and irq and alarm_n are levels that the host reads without the sample
# clock. Their 30 mA pads take about 4.1 ns into the board's 10 pF at the slow corner, so they are
# bounded from the launching register rather than timed against a sample-clock edge at the pad.
set_max_delay 10.0 -ignore_clock_latency -to [get_ports {irq alarm_n uart_tx}]
# No receiver samples them on a clock edge, so there is no hold relation.
set_false_path -hold -to [get_ports {irq alarm_n uart_tx}]

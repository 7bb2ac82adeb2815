# FUNCTIONAL ROOM DURING SCAN-MODE HOLD REPAIR
# In the scan modes every reset pin follows rst_n, so hold repair there wants delay on the pad's
# output, which also carries the functional release of rst_n into the reset synchronizers under
# the 10 ns bound (5 ns of it outside the chip), and the SPI domain's reset, which rst_n clears
# directly under the same bound. The ADC, modem transmit and UART inputs also feed chain heads'
# scan inputs and capture registers, where the functional modes leave about 5 ns inside the chip.
# Scan-mode sessions bound those paths the same way while they repair hold, so that the repair
# keeps the functional room: with the scan modes' 10 ns input delay the same room is a 15 ns bound.
# Hold repair does not spend setup slack, so the delay it needs beyond that room goes onto the
# branches that only the scan modes use. Without the input bound, run 011's shift-mode repair put
# 3.5 ns of delay cells between adc_data[1] and a scan input that the functional mode times under
# its 10 ns crossing bound.
proc ::bound_functional_room {} {
  set ends [get_pins -hierarchical {u_core.u_clock_reset.u_rst_*_sync.stage_q*/RESET_B}]
  set spi_ends [get_pins -hierarchical {u_core.u_spi_slave.*/RESET_B}]
  if {[llength $ends] == 0 || [llength $spi_ends] == 0} {
    utl::error FLW 45 "no reset synchronizer or SPI reset pins found"
  }
  set ends [concat $ends $spi_ends]
  set_max_delay 15.0 -ignore_clock_latency -from [get_ports rst_n] -to $ends
  set inputs [get_ports {adc_data[*] adc_ovr mtx_data[*] uart_rx}]
  set_max_delay 15.0 -ignore_clock_latency -from $inputs
  utl::info FLW 46 "release of rst_n bounded at [llength $ends] synchronizer and SPI pins, and\
    [llength $inputs] data inputs, during scan-mode hold repair"
}

proc ::unbound_functional_room {} {
  unset_path_exceptions -from [get_ports rst_n]
  unset_path_exceptions -from [get_ports {adc_data[*] adc_ovr mtx_data[*] uart_rx}]
}

# BOARD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# TEST MODES
# Scan shift and capture: every pin against the test clock at its pad.
if {!$mission} {
  set test_inputs [get_ports {adc_data[*] adc_ovr rst_n test_mode scan_en spi_sck spi_cs_n spi_mosi mtx_data[*] mtx_clk uart_rx}]
  set_input_delay -clock clk_sample -max 10.0 $test_inputs
  set_input_delay -clock clk_sample -min 0.0 $test_inputs
  set test_outputs [get_ports {mrx_data[*] dac_data[*] spi_miso irq alarm_n uart_tx}]
  set_output_delay -clock clk_sample -max 10.0 $test_outputs
  set_output_delay -clock clk_sample -min 0.0 $test_outputs
  return
}

# ADC
set adc_inputs [get_ports {adc_data[*] adc_ovr}]
set_input_delay -clock clk_sample -max 4.5 $adc_inputs
set_input_delay -clock clk_sample -min 0.0 $adc_inputs

# MODEM TRANSMIT, BOTH EDGES OF MTX_CLK
set mtx_inputs [get_ports {mtx_data[*]}]
set_input_delay -clock mtx_clk -max 4.5 $mtx_inputs
set_input_delay -clock mtx_clk -min 0.0 $mtx_inputs
set_input_delay -clock mtx_clk -clock_fall -max 4.5 -add_delay $mtx_inputs
set_input_delay -clock mtx_clk -clock_fall -min 0.0 -add_delay $mtx_inputs

# DAC, AGAINST THE FORWARDED CLOCK
set dac_outputs [get_ports {dac_data[*]}]
set_output_delay -clock dac_clk -max 4.0 $dac_outputs
set_output_delay -clock dac_clk -min 0.0 $dac_outputs

# MODEM RECEIVE, BOTH EDGES OF THE FORWARDED CLOCK
set mrx_outputs [get_ports {mrx_data[*]}]
set_output_delay -clock mrx_clk -max 5.0 $mrx_outputs
set_output_delay -clock mrx_clk -min 0.0 $mrx_outputs
set_output_delay -clock mrx_clk -clock_fall -max 5.0 -add_delay $mrx_outputs
set_output_delay -clock mrx_clk -clock_fall -min 0.0 -add_delay $mrx_outputs

# SPI
# The host drives MOSI and chip select on the falling edge of mode 0 and samples MISO on the rising edge.
set spi_inputs [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock spi_sck -clock_fall -max 20.0 $spi_inputs
set_input_delay -clock spi_sck -clock_fall -min 0.0 $spi_inputs
set_output_delay -clock spi_sck -max 20.0 [get_ports spi_miso]
set_output_delay -clock spi_sck -min 0.0 [get_ports spi_miso]

# CONTROL, TELEMETRY AND TEST PINS
set control_inputs [get_ports {rst_n test_mode scan_en uart_rx}]
set_input_delay -clock clk_sample -max 5.0 $control_inputs
set_input_delay -clock clk_sample -min 0.0 $control_inputs
set control_outputs [get_ports {irq alarm_n uart_tx}]
set_output_delay -clock clk_sample -max 5.0 $control_outputs
set_output_delay -clock clk_sample -min 0.0 $control_outputs

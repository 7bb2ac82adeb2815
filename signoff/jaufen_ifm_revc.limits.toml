kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[timing]
max_delay_ns = 10.0

[[timing.clock]]
name = "clk_sample*"
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "dac_clk*"
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "mtx_clk*"
modes = ["func", "bist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "mrx_clk*"
modes = ["func", "bist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "spi_sck*"
modes = ["func", "bist"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "*"
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "mrx_clk*"
modes = ["shift"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.3]
optional = true

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.3]

[[timing.port]]
name = "adc_*"
modes = ["func", "bist"]
input_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 10000
against = "pin"

[[timing.port]]
name = "mtx_data*"
modes = ["func", "bist"]
input_ns = [0.0, 4.5]
both_edges = true
driver = "sg13g2_buf_4"
load_ff = 10000
against = "pin"

[[timing.port]]
name = "dac_data*"
modes = ["func", "bist"]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10000
against = "pin"

[[timing.port]]
name = "mrx_data*"
modes = ["func", "bist"]
output_ns = [0.0, 5.0]
both_edges = true
driver = "sg13g2_buf_4"
load_ff = 10000
against = "pin"

[[timing.port]]
name = "spi_*"
modes = ["func", "bist"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10000
against = "pin"

[[timing.port]]
name = "*"
modes = ["func", "bist"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 10000
against = "pin"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10000
against = "pin"

# Peak workload: the steady-state window of the workload run, 20,480 cycles of full-rate traffic
# (adaptation, a table swap, logging every 16 cycles, telemetry both ways). The rest of the run
# loads tables and reads registers over SPI.
[power]
from_ns = 2637600
to_ns = 2842400

[[goal]]
figure = "bench_rx_samples_per_kcycle"
min = 1000

[[goal]]
figure = "bench_tx_samples_per_kcycle"
min = 1000

# Outline frozen at RTL freeze: 52% core utilization gave a 2,625 um square die.
[[goal]]
figure = "die_area_um2"
max = 6890625

# Revision C: total and core power on the peak window. Release 1.1 takes 163.84 mW, 44.02 mW of
# it in the core.
[[goal]]
figure = "power_mw"
max = 140.0

[[goal]]
figure = "core_power_mw"
value = "power_mw - pad_power_mw"
max = 42.0

[[goal]]
figure = "setup_slack_ns"
min = 0.10

include = "signoff/jaufen_ifm_revc.limits.toml"
design = "build/eco/src/design.json"
# A flat chip of this size runs close to an hour; every tool gets twice its usual time.
patience = 2

# The router's own database format is not readable by the sign-off tools, so they take the DEF.
[files]
synth = "build/revc/synth/jaufen_ifm.v"
def = "build/revc/flow/final/6_final.def"
gds = "build/revc/flow/final/jaufen_ifm.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# CORNERS WITH THE PAD LIBRARY
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# SRAMS
# Each model wraps the kit's behavioural core, unchanged, in the kit's module and pins, so that the
# bench's self-test run can hold one read-data pin or address line (tb/sram_models.sv). With no
# fault set it behaves as the kit's model.
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
model = ["tb/sram_models.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/sram_models.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"
model = ["tb/sram_models.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

# KIT VIEWS WITH THE PAD LIBRARY
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds",
       "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"]

# BOND PADS
[[macro]]
name = "bondpad_70x70"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"
# The kit ships the bond pad without timing or a model; these views hold its one terminal.
lib = { slow = "views/bondpad_70x70.lib", typical = "views/bondpad_70x70.lib", fast = "views/bondpad_70x70.lib" }
model = ["views/bondpad_70x70.v"]

# CROSSINGS
# The SPI domain has no free-running clock to release a reset through, so the pin reset clears
# its toggles and held fields directly. spi_sck is idle while rst_n is released, and a frame that
# overlaps the reset is dropped on the register side.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi_slave.*"]
modes = ["func", "bist"]
reason = "pin reset of the SPI domain, which has no free-running clock; spi_sck is idle at its release and the register side drops a frame that overlaps it"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "asserted asynchronously, released through a two-flop synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode every reset pin follows rst_n directly, bypassing the synchronizers, and the tester holds it"

[[crossing]]
scheme = "reset"
from = ["u_core.u_host_regs.dp_rst_req", "u_core.u_host_regs.mtx_rst_req"]
reason = "register-driven domain resets, asserted at once and released through each domain's own synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_mtx_fifo.write_gray", "u_core.u_mtx_fifo.read_gray"]
reason = "Gray-coded FIFO pointers, one bit changes for each write or read"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_mtx_fifo.overflow_toggle", "u_core.u_spi_slave.wr_toggle", "u_core.u_spi_slave.rd_toggle"]
reason = "toggles that flip once per event: FIFO overflow, and SPI write and read requests at the end of a complete frame"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_mbist_ctrl.busy"]
reason = "self-test busy level, seen by the SPI frame as status"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi_slave.idle_q"]
reason = "SPI idle flag: set while chip select is high, cleared by the first spi_sck edge of a frame; read by the register side's reset guard"

[[crossing]]
scheme = "synchroniser"
from = ["uart_rx"]
reason = "asynchronous UART line from the outdoor unit link"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_mtx_fifo.g_entry[*].word"]
reason = "FIFO words, read only after the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_slave.req_addr", "u_core.u_spi_slave.req_wdata"]
reason = "address and write data held from the end of the frame until the synchronized toggle loads them"

[[crossing]]
scheme = "other"
from = ["u_core.u_host_regs.rdata"]
to = ["u_core.u_spi_slave.out_q"]
reason = "read data held in the sample domain and loaded into the MISO shift register only after the eight-cycle turnaround, about 400 ns after the request crossed"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between scan flops of different clock-tree branches"

# BOARD LOADS ON THE OUTPUT PADS
[[timing.macro_pin]]
name = ["u_pad_mrx_data_*/pad", "u_pad_mrx_clk/pad", "u_pad_dac_data_*/pad", "u_pad_dac_clk/pad",
        "u_pad_spi_miso/pad", "u_pad_irq/pad", "u_pad_alarm_n/pad", "u_pad_uart_tx/pad"]
reason = "the 10 pF board load lies above the pads' Liberty capacitance limit but within their delay tables"

# STATIC IR DROP FROM THE CORE SUPPLY PADS
# Each core supply pad feeds the pad ring's rail, and straps join the rail to the core ring at the
# pad pitch. The feed points are the straps of the pad's net that land on the rail next to each
# pad, the nearest on either side; the rail's own resistance between pad and strap is left out.
# The two lines below are printed by scripts/power_sources.py from the power-grid DEF.
[power]
sources.VDD = [["TopMetal2", 2334.00, 1004.00], ["TopMetal2", 2334.00, 1097.00], ["TopMetal2", 353.00, 2334.00], ["TopMetal2", 446.00, 2334.00], ["TopMetal2", 1934.00, 2334.00], ["TopMetal2", 2027.00, 2334.00], ["TopMetal2", 353.00, 291.00], ["TopMetal2", 446.00, 291.00], ["TopMetal2", 1934.00, 291.00], ["TopMetal2", 2027.00, 291.00], ["TopMetal2", 291.00, 1190.00], ["TopMetal2", 291.00, 1283.00]]
sources.VSS = [["TopMetal1", 2314.00, 383.00], ["TopMetal1", 2314.00, 1881.00], ["TopMetal1", 2314.00, 1970.50], ["TopMetal1", 951.00, 2314.00], ["TopMetal1", 1044.00, 2314.00], ["TopMetal1", 951.00, 311.00], ["TopMetal1", 1044.00, 311.00], ["TopMetal1", 311.00, 383.00], ["TopMetal1", 311.00, 486.00], ["TopMetal1", 311.00, 1881.00], ["TopMetal1", 311.00, 1970.50]]

# DECKS
# The kit's extra rules run on one core and would double the run on a die of 7 mm2; a release run
# leaves them out at this size too.
[decks]
extra_rules = false

`timescale 1ns/1ps

module jaufen_ifm_tb;

  import ifm_pkg::*;

  localparam int MAX_CYCLES = 1 << 19;
  localparam int MAX_LIST = 4096;
  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0001;
  localparam logic [15:0] ADDR_STATUS = 16'h0002;
  localparam logic [15:0] ADDR_IRQ_ENABLE = 16'h0003;
  localparam logic [15:0] ADDR_BIST_RESULT = 16'h0004;
  localparam logic [15:0] ADDR_PILOT_LO_FREQ = 16'h0006;
  localparam logic [15:0] ADDR_PILOT_HI_FREQ = 16'h0008;
  localparam logic [15:0] ADDR_PILOT_DUMP = 16'h000A;
  localparam logic [15:0] ADDR_TILT_BASE = 16'h000B;
  localparam logic [15:0] ADDR_LOSS_REF = 16'h000C;
  localparam logic [15:0] ADDR_LOSS_ALARM = 16'h000D;
  localparam logic [15:0] ADDR_AGC_BASE = 16'h000E;
  localparam logic [15:0] ADDR_AGC_SLOPE = 16'h000F;
  localparam logic [15:0] ADDR_AGC_GAIN = 16'h0010;
  localparam logic [15:0] ADDR_TLM_BIT_DIV = 16'h0014;
  localparam logic [15:0] ADDR_UART_DIV = 16'h0015;
  localparam logic [15:0] ADDR_TLM_FRAME_LEN = 16'h0016;
  localparam logic [15:0] ADDR_TLM_RX_THRESH = 16'h0017;
  localparam logic [15:0] ADDR_LOG_DIV = 16'h0018;
  localparam logic [15:0] ADDR_PILOT_LO_LEVEL = 16'h0021;
  localparam logic [15:0] ADDR_PILOT_HI_LEVEL = 16'h0022;
  localparam logic [15:0] ADDR_LOSS = 16'h0023;
  localparam logic [15:0] ADDR_AGC_GAIN_NOW = 16'h0026;
  localparam logic [15:0] ADDR_ADC_OVR_COUNT = 16'h0028;
  localparam logic [15:0] ADDR_TLM_TX_LEVEL = 16'h0029;
  localparam logic [15:0] ADDR_TLM_RX_LEVEL = 16'h002A;
  localparam logic [15:0] ADDR_CANCEL_TAPS = 16'h003F;

  localparam logic [15:0] CTRL_DP_RST = 16'h0001;
  localparam logic [15:0] CTRL_MTX_RST = 16'h0002;
  localparam logic [15:0] CTRL_LOG_EN = 16'h0008;
  localparam logic [15:0] CTRL_AGC_MANUAL = 16'h0010;
  localparam logic [15:0] CTRL_TLM_TX_EN = 16'h0020;
  localparam logic [15:0] CTRL_TLM_RX_EN = 16'h0040;
  localparam logic [15:0] CTRL_TABLE_SWAP = 16'h0100;
  localparam logic [15:0] CTRL_BIST_START = 16'h0200;

  localparam int STATUS_BIST_REFUSED = 2;
  localparam int STATUS_BIST_BUSY = 3;
  localparam int STATUS_FIFO_UNDERFLOW = 4;
  localparam int STATUS_FIFO_OVERFLOW = 5;
  localparam int STATUS_ADC_OVERRANGE = 6;
  localparam int STATUS_UART_FRAMING = 7;
  localparam int STATUS_TABLE_ACTIVE = 11;

  localparam logic [7:0] SPI_WRITE = 8'h02;
  localparam logic [7:0] SPI_READ = 8'h03;
  localparam logic [7:0] STATUS_READY = 8'h5A;
  localparam logic [7:0] STATUS_BUSY = 8'hDA;

  localparam logic [11:0] PROBE_LEVEL = 12'h7FF;   // ADC impulse sent at cycle 0
  localparam int PROBE_CYCLES = 85;
  localparam int PROBE_DUMP = 9;                   // pilot window of 512 cycles, holding the whole response
  localparam int PROBE_WINDOW = 1 << PROBE_DUMP;
  localparam int PROBE_ALARM_CYCLE = PROBE_WINDOW + 7;
  localparam logic [23:0] PROBE_LO_FREQ = 24'h3D70A4;   // 24 MHz, on the receive filter's slope
  localparam logic [23:0] PROBE_HI_FREQ = 24'h600000;   // 37.5 MHz, where bit 4 of the cosine stuck at 1 moves the level
  localparam logic [7:0] PROBE_CHARACTER = 8'hA5;
  // A small second impulse puts both pilot magnitudes of the second window below 16, where every step
  // of the magnitude is a step of the level, and no quadrature sum is 0.
  localparam int PROBE_FINE_CYCLE = 531;
  localparam logic [11:0] PROBE_FINE_LEVEL = 12'd12;
  localparam logic [15:0] IRQ_FAULTS = 16'h10B0;   // FIFO underflow and overflow, UART framing, TLM_TX_OVERFLOW

  // CHIP PINS
  logic clk_sample = 1'b0;
  logic [11:0] adc_data = 12'd0;
  logic adc_ovr = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic spi_sck = 1'b0;
  logic spi_cs_n = 1'b0;   // raised at 1 ns
  logic spi_mosi = 1'b0;
  logic [11:0] mtx_data = 12'd0;
  logic mtx_clk = 1'b0;
  logic uart_rx = 1'b1;
  wire [11:0] mrx_data;
  wire mrx_clk;
  wire [11:0] dac_data;
  wire dac_clk;
  wire spi_miso;
  wire irq;
  wire alarm_n;
  wire uart_tx;

  jaufen_ifm dut (
    .clk_sample(clk_sample),
    .adc_data(adc_data),
    .adc_ovr(adc_ovr),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .mrx_data(mrx_data),
    .mrx_clk(mrx_clk),
    .spi_sck(spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .dac_data(dac_data),
    .dac_clk(dac_clk),
    .spi_miso(spi_miso),
    .irq(irq),
    .alarm_n(alarm_n),
    .mtx_data(mtx_data),
    .mtx_clk(mtx_clk),
    .uart_rx(uart_rx),
    .uart_tx(uart_tx),
    .scan_en(scan_en)
  );

  // RUN STATE
  string test_name = "";
  string bad_expectation = "";   // plusarg that spoils one expected value, to show a check failing
  real period_ns = 10.0;
  longint period_ps = 10000;
  longint t0_ps = 0;
  bit t0_known = 1'b0;
  longint deadline_ps = 64'd20_000_000_000;
  int errors = 0;
  bit checks_on = 1'b0;
  bit tb_done = 1'b0;
  bit dp_running = 1'b0;        // datapath out of reset, mrx_clk must toggle
  bit dp_quiet = 1'b0;          // datapath held in reset, its outputs must be idle
  bit irq_quiet = 1'b0;         // no enabled sticky bit may be set
  int dp_epoch = 0;
  logic [15:0] ctrl_value = CTRL_DP_RST;
  longint last_write_effect_ps = 0;
  int cancel_taps = 0;
  int probe_checks_pending = 0;
  int chip_reset_count = 0;
  bit adc_tone_on = 1'b0;
  logic [11:0] dac_before_reset = 12'd0;   // DAC word in the cycle before a DP_RST write takes effect

  // TILT TABLE COPY
  bit table_active = 1'b0;
  logic [31:0] table_copy [2][256];
  bit table_copy_valid [2][256];
  int case_epoch = 0;

  // UART STATE
  int uart_divider = 868;
  bit uart_monitor_on = 1'b0;
  logic [7:0] uart_received [$];

  // PROBE PATH
  logic signed [15:0] probe_taps [8];
  int probe_gain = 256;

  // TRANSMIT STREAM STATE
  longint mtx_base_ps = 3700;
  longint mtx_step_ps = 10000;   // time between mtx_clk edges
  bit mtx_hold = 1'b0;           // mtx_clk held low from the next rising edge
  longint mtx_index = -1;        // last edge driven
  longint mtx_edge_time [1024];
  bit stream_check_on = 1'b0;
  bit stream_locked = 1'b0;
  bit stream_gap_allowed = 1'b1;
  longint stream_index = 0;
  longint stream_release_ps = NEVER;
  bit stream_even_lost = 1'b0;   // capture domain released with the FIFO, so the first E sample is 0
  bit stream_resync = 1'b0;      // FIFO faults on purpose, the checker only follows the stream
  int stream_starts = 0;

  // CASE FILES
  logic [31:0] params [0:15];
  logic [31:0] cfg_words [0:MAX_LIST-1];
  logic [31:0] tilt_a [0:255];
  logic [31:0] tilt_b [0:255];
  logic [15:0] stim_adc [0:MAX_CYCLES+63];
  logic [15:0] stim_mtx [0:MAX_CYCLES+63];
  logic [47:0] stim_uart [0:MAX_LIST-1];
  logic [63:0] stim_spi [0:MAX_LIST-1];
  logic [15:0] exp_mrx [0:MAX_CYCLES-1];
  logic [15:0] exp_dac [0:MAX_CYCLES-1];
  logic [7:0] exp_uart [0:MAX_LIST-1];
  logic [31:0] exp_regs [0:MAX_LIST-1];
  logic [47:0] exp_hist [0:MAX_LIST-1];

  // TIME
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  task automatic wait_until(input longint when_ps);
    longint now;
    now = now_ps();
    if (when_ps > now)
      #(real'(when_ps - now) / 1000.0);
  endtask

  task automatic wait_cycles(input longint count);
    wait_until(now_ps() + count * period_ps);
  endtask

  function automatic longint cycle_ps(input longint cycle);
    return t0_ps + cycle * period_ps;
  endfunction

  function automatic longint cycle_now();
    return (now_ps() - t0_ps) / period_ps;
  endfunction

  // REPORTING
  function automatic void fail(input string message);
    errors++;
    if (errors <= 40)
      $display("ERROR %0d ns: %s", now_ps() / 1000, message);
    if (errors == 40)
      $display("ERROR further errors are counted but not shown");
  endfunction

  task automatic finish_run();
    tb_done = 1'b1;
    $display("FIGURE cycles %0d", now_ps() / period_ps);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in run %s", errors, test_name);
    $finish;
  endtask

  // CLOCK
  task automatic run_clock();
    wait_until(period_ps);
    forever begin
      clk_sample = 1'b1;
      #(period_ns / 2.0);
      clk_sample = 1'b0;
      #(period_ns / 2.0);
    end
  endtask

  // WATCHDOG
  initial begin
    forever begin
      wait_until(deadline_ps);
      if (now_ps() >= deadline_ps && !tb_done) begin
        $display("BENCH FAIL watchdog: run %s still going at %0d ns", test_name, now_ps() / 1000);
        $finish;
      end
    end
  end

  // PORT ASSERTIONS
  a_mrx_clk_toggles: assert property (@(posedge clk_sample) disable iff (!checks_on)
      dp_running && $past(dp_running) |-> mrx_clk != $past(mrx_clk))
    else fail("mrx_clk did not toggle in a running cycle");

  a_datapath_reset_quiet: assert property (@(posedge clk_sample) disable iff (!checks_on)
      dp_quiet && rst_n |-> mrx_data == 12'd0 && !mrx_clk && dac_data == 12'd0 && uart_tx && alarm_n)
    else fail($sformatf("outputs not idle in datapath reset: mrx_data 0x%03h mrx_clk %b dac_data 0x%03h uart_tx %b alarm_n %b",
                        mrx_data, mrx_clk, dac_data, uart_tx, alarm_n));

  a_chip_reset_quiet: assert property (@(posedge clk_sample) disable iff (!checks_on)
      !rst_n |-> mrx_data == 12'd0 && !mrx_clk && dac_data == 12'd0 && !spi_miso && !irq && alarm_n && uart_tx)
    else fail("outputs not at their reset levels while rst_n is low");

  a_miso_idle: assert property (@(posedge clk_sample) disable iff (!checks_on)
      spi_cs_n && $past(spi_cs_n) |-> !spi_miso)
    else fail("spi_miso not 0 while spi_cs_n is high");

  a_irq_quiet: assert property (@(posedge clk_sample) disable iff (!checks_on)
      irq_quiet |-> !irq)
    else fail("irq raised by an enabled sticky bit that must stay clear");

  a_dac_clk_follows: assert property (@(clk_sample) disable iff (!checks_on)
      dac_clk == clk_sample)
    else fail("dac_clk does not follow clk_sample");

  // UART MONITOR
  task automatic receive_character();
    longint start;
    logic [7:0] value;
    start = now_ps();
    wait_until(start + (uart_divider / 2) * period_ps + period_ps / 2);
    if (uart_tx !== 1'b0) begin
      fail("uart_tx start bit shorter than half a bit");
      return;
    end
    for (int b = 0; b < 8; b++) begin
      wait_until(start + (uart_divider / 2 + (b + 1) * uart_divider) * period_ps + period_ps / 2);
      value[b] = uart_tx;
    end
    wait_until(start + (uart_divider / 2 + 9 * uart_divider) * period_ps + period_ps / 2);
    if (uart_tx !== 1'b1)
      fail($sformatf("uart_tx stop bit is 0 after byte 0x%02h", value));
    uart_received.push_back(value);
  endtask

  initial begin
    forever begin
      wait (uart_monitor_on && uart_tx === 1'b0);
      receive_character();
    end
  end

  task automatic uart_send(input logic [7:0] value, input bit bad_stop, input longint start);
    logic [9:0] bits;
    bits = {~bad_stop, value, 1'b0};
    for (int b = 0; b < 10; b++) begin
      wait_until(start + b * uart_divider * period_ps);
      uart_rx = bits[b];
    end
    wait_until(start + 10 * uart_divider * period_ps);
    uart_rx = 1'b1;
  endtask

  // SPI HOST
  always @(negedge rst_n)
    chip_reset_count++;

  task automatic spi_frame(input logic [7:0] command, input logic [15:0] address, input logic [15:0] data,
                           input int edges, output logic [7:0] status, output logic [15:0] read_data);
    logic [47:0] outgoing;
    logic [47:0] incoming;
    longint start;
    int resets_before;
    resets_before = chip_reset_count;
    outgoing = {command, address, 8'h00, data};
    incoming = '0;
    start = now_ps();
    spi_cs_n = 1'b0;
    spi_mosi = outgoing[47];
    // MISO is read just before SCK rises in the same time step, so the bit launched one edge earlier is taken.
    for (int i = 1; i <= edges; i++) begin
      wait_until(start + 25000 + 50000 * (i - 1));
      if (i <= 48)
        incoming = {incoming[46:0], spi_miso};
      spi_sck = 1'b1;
      wait_until(start + 50000 * i);
      spi_sck = 1'b0;
      spi_mosi = i < 48 ? outgoing[47-i] : 1'b1;
    end
    wait_until(start + 50000 * edges + 25000);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    status = incoming[23:16];
    read_data = incoming[15:0];
    if (edges >= 48 && resets_before == chip_reset_count) begin
      if ((command == SPI_WRITE || command == SPI_READ) && incoming[47:24] !== 24'd0)
        fail($sformatf("spi_miso not 0 on edges 1 to 24 of a frame to 0x%04h", address));
      if (command == SPI_WRITE && read_data !== 16'd0)
        fail($sformatf("spi_miso not 0 in the data field of a write to 0x%04h", address));
    end
    wait_until(now_ps() + 50000);
  endtask

  // Frames start 3 ns after a clk_sample edge, so the cycle in which a write lands is known exactly.
  task automatic spi_align();
    wait_until((now_ps() / period_ps + 1) * period_ps + 3000);
  endtask

  function automatic longint write_effect_ps(input longint cs_fall_ps);
    longint last_edge;
    last_edge = cs_fall_ps + 2375000;
    return (last_edge / period_ps + 3) * period_ps;
  endfunction

  task automatic spi_write_now(input logic [15:0] address, input logic [15:0] data, input logic [7:0] expected_status);
    logic [7:0] status;
    logic [15:0] unused;
    if (address[15:9] == 7'b0001000)
      table_copy_valid[!table_active][address[8:1]] = 1'b0;
    last_write_effect_ps = write_effect_ps(now_ps());
    spi_frame(SPI_WRITE, address, data, 48, status, unused);
    if (status !== expected_status)
      fail($sformatf("write 0x%04h: status byte 0x%02h, expected 0x%02h", address, status, expected_status));
  endtask

  task automatic spi_write_status(input logic [15:0] address, input logic [15:0] data, input logic [7:0] expected_status);
    spi_align();
    spi_write_now(address, data, expected_status);
  endtask

  task automatic spi_write(input logic [15:0] address, input logic [15:0] data);
    spi_write_status(address, data, STATUS_READY);
  endtask

  task automatic spi_read_status(input logic [15:0] address, input logic [7:0] expected_status, output logic [15:0] data);
    logic [7:0] status;
    spi_align();
    spi_frame(SPI_READ, address, 16'h0000, 48, status, data);
    if (status !== expected_status)
      fail($sformatf("read 0x%04h: status byte 0x%02h, expected 0x%02h", address, status, expected_status));
  endtask

  task automatic spi_read(input logic [15:0] address, output logic [15:0] data);
    spi_read_status(address, STATUS_READY, data);
  endtask

  task automatic check_read(input logic [15:0] address, input logic [15:0] expected, input logic [15:0] mask, input string what);
    logic [15:0] got;
    spi_read(address, got);
    if ((got & mask) !== (expected & mask))
      fail($sformatf("%s: read 0x%04h gave 0x%04h, expected 0x%04h under mask 0x%04h", what, address, got, expected, mask));
  endtask

  task automatic check_status_bit(input int position, input logic value, input string what);
    check_read(ADDR_STATUS, 16'(value) << position, 16'h0001 << position, what);
  endtask

  task automatic write_ctrl(input logic [15:0] value);
    ctrl_value = value & ~(CTRL_TABLE_SWAP | CTRL_BIST_START);
    spi_write(ADDR_CTRL, value);
  endtask

  // REGISTER MAP
  function automatic logic [15:0] reset_value(input logic [15:0] address);
    case (address)
      16'h0000: return 16'h4946;
      16'h0001: return 16'h0001;
      16'h0005: return 16'h0800;
      16'h0006: return 16'hCCCD;
      16'h0007: return 16'h004C;
      16'h0008: return 16'h3333;
      16'h0009: return 16'h0073;
      16'h000A: return 16'd12;
      16'h000C: return 16'd160;
      16'h000D: return 16'd96;
      16'h000E: return 16'd256;
      16'h000F: return 16'd16;
      16'h0010: return 16'd256;
      16'h0011: return 16'h3D71;
      16'h0012: return 16'h000A;
      16'h0013: return 16'd128;
      16'h0014: return 16'd1000;
      16'h0015: return 16'd868;
      16'h0016: return 16'd8;
      16'h0017: return 16'd4096;
      16'h0018: return 16'd10000;
      default: return 16'h0000;
    endcase
  endfunction

  function automatic logic [15:0] write_mask(input logic [15:0] address);
    case (address)
      16'h0003: return 16'h3FFF;
      16'h0005: return 16'h0F1F;
      16'h0006, 16'h0008, 16'h0011, 16'h0014, 16'h0015, 16'h0017, 16'h0018: return 16'hFFFF;
      16'h0007, 16'h0009, 16'h000C, 16'h000D, 16'h000F, 16'h0012, 16'h0013: return 16'h00FF;
      16'h000A: return 16'h000F;
      16'h000B: return 16'h01FF;
      16'h000E, 16'h0010: return 16'h0FFF;
      16'h0016: return 16'h003F;
      default: return 16'h0000;
    endcase
  endfunction

  function automatic logic [15:0] pattern(input logic [15:0] address, input int salt);
    return 16'((32'(address) * 32'h9E37) ^ (salt * 32'h5BD1) ^ 32'hC3A5);
  endfunction

  // CHIP RESET
  task automatic chip_reset();
    dp_running = 1'b0;
    dp_quiet = 1'b0;
    dp_epoch++;
    rst_n = 1'b0;
    wait_until(now_ps() + 5 * period_ps + 2300);
    rst_n = 1'b1;
    wait_cycles(4);
    ctrl_value = CTRL_DP_RST;
    table_active = 1'b0;
    dp_quiet = 1'b1;
    checks_on = 1'b1;
    uart_monitor_on = 1'b1;
  endtask

  // DATAPATH RESET AND RELEASE
  task automatic hold_datapath_reset();
    longint effect;
    int epoch;
    dp_running = 1'b0;
    stream_gap_allowed = 1'b1;
    stream_release_ps = NEVER;
    dp_epoch++;
    epoch = dp_epoch;
    spi_align();
    effect = write_effect_ps(now_ps());
    // DP_RST clears the datapath asynchronously in the cycle in which the write takes effect, so the
    // outputs are idle from that cycle on.
    fork
      automatic longint when = effect;
      automatic int own_epoch = epoch;
      begin
        wait_until(when - 1000);
        dac_before_reset = dac_data;
        wait_until(bad_expectation == "idle_cycle" ? when - period_ps + 1000 : when + 1000);
        if (dp_epoch == own_epoch)
          dp_quiet = 1'b1;
        wait_until(when + period_ps / 2);
        adc_data = 12'h400;
        adc_ovr = 1'b1;
      end
    join_none
    ctrl_value = ctrl_value | CTRL_DP_RST;
    spi_write_now(ADDR_CTRL, ctrl_value, STATUS_READY);
  endtask

  // Releases the datapath with a CTRL write and finds cycle 0 from mrx_clk. With a probe, an ADC impulse
  // with adc_ovr and a UART character are sent in cycle 0, and the impulse is followed to mrx_data.
  task automatic release_datapath(input logic [15:0] value, input bit probe);
    longint cs_fall;
    longint effect;
    longint predicted;
    logic [7:0] status;
    logic [15:0] unused;
    bit found;
    int epoch;
    dp_epoch++;
    epoch = dp_epoch;
    spi_align();
    cs_fall = now_ps();
    effect = write_effect_ps(cs_fall);
    predicted = effect + 3 * period_ps;
    stream_release_ps = effect;
    ctrl_value = value & ~(CTRL_TABLE_SWAP | CTRL_BIST_START);
    // The outputs stay idle up to cycle 0.
    fork
      automatic longint when = predicted;
      automatic int own_epoch = epoch;
      begin
        wait_until(when + 1000);
        if (dp_epoch == own_epoch)
          dp_quiet = 1'b0;
      end
    join_none
    if (probe) begin
      probe_checks_pending++;
      fork
        automatic longint when = predicted;
        begin
          wait_until(when - period_ps / 2);
          adc_data = PROBE_LEVEL;
          adc_ovr = 1'b1;
          wait_until(when + period_ps / 2);
          adc_data = 12'd0;
          adc_ovr = 1'b0;
          wait_until(when + PROBE_FINE_CYCLE * period_ps - period_ps / 2);
          adc_data = PROBE_FINE_LEVEL;
          wait_until(when + PROBE_FINE_CYCLE * period_ps + period_ps / 2);
          adc_data = 12'd0;
        end
        uart_send(PROBE_CHARACTER, 1'b0, when + 1000);
      join_none
    end
    found = 1'b0;
    t0_known = 1'b0;
    fork
      spi_frame(SPI_WRITE, ADDR_CTRL, value, 48, status, unused);
      begin
        for (longint edge_ps = (cs_fall / period_ps + 1) * period_ps; edge_ps < effect + 64 * period_ps && !found;
             edge_ps += period_ps) begin
          wait_until(edge_ps + 1000);
          if (mrx_clk === 1'b1) begin
            found = 1'b1;
            t0_ps = edge_ps;
            t0_known = 1'b1;
            if (probe)
              fork
                automatic longint start = edge_ps;
                check_probe_response(start);
              join_none
          end
        end
      end
    join
    if (status !== STATUS_READY)
      fail($sformatf("release write: status byte 0x%02h", status));
    if (!found) begin
      fail("mrx_clk never rose after the datapath release");
      t0_ps = predicted;
    end else if (t0_ps != predicted) begin
      fail($sformatf("cycle 0 at %0d ns, expected the third edge after the release edge at %0d ns",
                     t0_ps / 1000, predicted / 1000));
    end
    dp_running = 1'b1;
    if (probe && !found)
      probe_checks_pending--;
  endtask

  function automatic int saturate12(input int value);
    return value > 2047 ? 2047 : (value < -2048 ? -2048 : value);
  endfunction

  // The canceller is at zero after the datapath reset, so c(n) is a(n - 4) and the receive filter's taps
  // appear in rx 11 cycles after an ADC impulse.
  function automatic int impulse_rx(input int cycle, input int level);
    int tap;
    int coefficient;
    tap = cycle - 11;
    if (tap < 0 || tap > 30)
      return 0;
    coefficient = tap <= 15 ? int'(DIPLEXER_RX[tap]) : int'(DIPLEXER_RX[30-tap]);
    return saturate12((coefficient * level + 2048) >>> 12);
  endfunction

  function automatic int probe_rx(input int cycle);
    return impulse_rx(cycle, int'(PROBE_LEVEL)) + impulse_rx(cycle - PROBE_FINE_CYCLE, int'(PROBE_FINE_LEVEL));
  endfunction

  // mrx_data in cycle n is agc(n - 1), the manual gain applied to eq(n - 3).
  function automatic int probe_mrx(input int cycle);
    int sum;
    int tap;
    int equalized;
    sum = 0;
    for (int j = 0; j < 15; j++) begin
      tap = j <= 7 ? int'(probe_taps[j]) : int'(probe_taps[14-j]);
      sum += tap * probe_rx(cycle - 9 - j);
    end
    equalized = saturate12((sum + 8192) >>> 14);
    return saturate12((equalized * probe_gain + 128) >>> 8);
  endfunction

  // Level of a pilot window after a probe release, whose rx holds the two impulse responses alone.
  function automatic logic [15:0] probe_pilot_level(input logic [23:0] frequency, input int window);
    longint i_sum;
    longint q_sum;
    longint larger;
    longint smaller;
    longint magnitude;
    int index;
    int exponent;
    int fraction;
    i_sum = 0;
    q_sum = 0;
    for (int n = window * PROBE_WINDOW; n < (window + 1) * PROBE_WINDOW; n++) begin
      index = int'(((longint'(n) * longint'(frequency)) % (64'd1 << 24)) >> 18);
      i_sum += longint'(probe_rx(n)) * longint'(COS_LUT[index]);
      q_sum += longint'(probe_rx(n)) * longint'(COS_LUT[(index + 48) % 64]);
    end
    i_sum = i_sum >>> PROBE_DUMP;
    q_sum = q_sum >>> PROBE_DUMP;
    larger = i_sum < 0 ? -i_sum : i_sum;
    smaller = q_sum < 0 ? -q_sum : q_sum;
    if (smaller > larger) begin
      magnitude = larger;
      larger = smaller;
      smaller = magnitude;
    end
    magnitude = larger + (smaller >> 1);
    if (magnitude == 0)
      return 16'd0;
    exponent = 0;
    while ((magnitude >> (exponent + 1)) != 0)
      exponent++;
    fraction = exponent >= 3 ? int'((magnitude >> (exponent - 3)) & 7) : int'((magnitude << (3 - exponent)) & 7);
    return 16'(8 * exponent + fraction > 255 ? 255 : 8 * exponent + fraction);
  endfunction

  task automatic check_probe_response(input longint start_ps);
    logic [11:0] expected;
    int wrong;
    wrong = 0;
    for (int n = 0; n < PROBE_ALARM_CYCLE + 8; n++) begin
      wait_until(start_ps + (n + 1) * period_ps - 1000);
      expected = n < PROBE_CYCLES ? 12'(probe_mrx(n)) : 12'd0;
      if (n < PROBE_CYCLES && mrx_data !== expected) begin
        wrong++;
        if (wrong <= 4)
          fail($sformatf("probe: mrx_data in cycle %0d is 0x%03h, expected 0x%03h", n, mrx_data, expected));
      end
      if (alarm_n !== (n < PROBE_ALARM_CYCLE))
        fail($sformatf("probe: alarm_n in cycle %0d is %b, expected %b", n, alarm_n, n < PROBE_ALARM_CYCLE));
    end
    probe_checks_pending--;
  endtask

  task automatic wait_probe_done();
    while (probe_checks_pending != 0 && cycle_now() < PROBE_ALARM_CYCLE + 100)
      wait_cycles(4);
    if (probe_checks_pending != 0)
      fail("probe check did not finish");
  endtask

  // TRANSMIT STREAM
  function automatic logic [11:0] mtx_word(input longint index);
    return 12'((index % 4095) + 1);
  endfunction

  // Held edges keep their index, so their samples are missing from the stream and the index still matches the value.
  task automatic run_free_mtx();
    longint edge_ps;
    bit holding;
    edge_ps = mtx_base_ps;
    holding = 1'b0;
    for (longint i = 0; !tb_done; i++) begin
      wait_until(edge_ps - mtx_step_ps / 2);
      mtx_data = mtx_word(i);
      wait_until(edge_ps);
      if (!i[0])
        holding = mtx_hold;
      if (!holding) begin
        mtx_clk = ~i[0];
        mtx_edge_time[i % 1024] = edge_ps;
        mtx_index = i;
      end
      edge_ps += mtx_step_ps;
    end
  endtask

  // The FIFO writes its first word on the third rising mtx_clk edge after its reset ends, holding the samples of
  // the second rising edge and the falling edge after it. After MTX_RST the capture flops leave reset on that
  // second rising edge too, so its sample is 0 and the first non-zero DAC word is the falling-edge sample.
  task automatic check_stream_word(input logic [11:0] value, input longint sample_ps);
    longint last;
    longint index;
    longint first_index;
    if (stream_locked) begin
      if (value === mtx_word(stream_index + 1)) begin
        stream_index++;
        return;
      end
      stream_locked = 1'b0;
      if (value === 12'd0 && (stream_gap_allowed || stream_resync))
        return;
      if (!stream_resync) begin
        fail($sformatf("dac_data 0x%03h at %0d ns, expected 0x%03h (mtx edge %0d)",
                       value, sample_ps / 1000, mtx_word(stream_index + 1), stream_index + 1));
        return;
      end
    end
    if (value === 12'd0)
      return;
    if ($isunknown(value)) begin
      fail($sformatf("dac_data unknown at %0d ns", sample_ps / 1000));
      return;
    end
    last = mtx_index;
    index = last - (((last - (longint'(value) - 1)) % 4095) + 4095) % 4095;
    stream_locked = 1'b1;
    stream_index = index;
    if (stream_resync)
      return;
    stream_starts++;
    if (stream_release_ps == NEVER || mtx_edge_time[index % 1024] <= stream_release_ps) begin
      fail($sformatf("dac_data 0x%03h at %0d ns is a sample taken while the FIFO was in reset", value, sample_ps / 1000));
      return;
    end
    first_index = index;
    while (first_index > 0 && index - first_index < 1000 && mtx_edge_time[(first_index - 1) % 1024] > stream_release_ps)
      first_index--;
    if (first_index[0])
      first_index++;
    first_index += stream_even_lost ? 3 : 2;
    if (index != first_index)
      fail($sformatf("first DAC word after the FIFO start is the sample of mtx edge %0d, expected edge %0d", index, first_index));
  endtask

  task automatic run_stream_checker();
    longint sample_ps;
    sample_ps = (now_ps() / period_ps + 2) * period_ps - 1000;
    while (!tb_done) begin
      wait_until(sample_ps);
      if (stream_check_on)
        check_stream_word(dac_data, sample_ps);
      sample_ps += period_ps;
    end
  endtask

  task automatic wait_stream_restart(input int starts_before, input longint limit_ps);
    while (stream_starts == starts_before && now_ps() < limit_ps)
      wait_cycles(1);
    if (stream_starts == starts_before)
      fail("DAC stream did not restart after the FIFO reset ended");
    stream_gap_allowed = 1'b0;
  endtask

  // Samples of plus and minus 1024 at half the sample rate, which the receive filter passes at unity gain.
  task automatic drive_adc_tone();
    while (adc_tone_on) begin
      @(negedge clk_sample);
      if (adc_tone_on)
        adc_data = adc_data == 12'h400 ? 12'hC00 : 12'h400;
    end
  endtask

  // TILT TABLES
  task automatic swap_tables_in_reset();
    logic [15:0] value;
    spi_write(ADDR_CTRL, ctrl_value | CTRL_TABLE_SWAP);
    value = CTRL_TABLE_SWAP;
    for (int attempt = 0; attempt < 8 && value[8] !== 1'b0; attempt++)
      spi_read(ADDR_CTRL, value);
    if (value[8] !== 1'b0)
      fail("TABLE_SWAP still pending with the datapath in reset");
    table_active = !table_active;
  endtask

  // Words that this run already wrote to the same macro are skipped, since the macros keep their contents
  // through rst_n.
  task automatic load_shadow(input bit second);
    logic [31:0] word;
    for (int w = 0; w < 256; w++) begin
      word = second ? tilt_b[w] : tilt_a[w];
      if (table_copy_valid[!table_active][w] && table_copy[!table_active][w] === word)
        continue;
      spi_write(16'h1000 + 16'(2 * w), word[15:0]);
      spi_write(16'h1000 + 16'(2 * w + 1), word[31:16]);
      table_copy[!table_active][w] = word;
      table_copy_valid[!table_active][w] = 1'b1;
    end
  endtask

  // Only tilt index 0 is loaded, in both tables, and TILT_BASE keeps the index there.
  task automatic load_probe_tables();
    for (int pass = 0; pass < 2; pass++) begin
      for (int address = 0; address < 8; address++)
        spi_write(16'h1000 + 16'(address), probe_taps[address]);
      if (pass == 0)
        swap_tables_in_reset();
    end
  endtask

  // The shaped table and a gain of one half show the equalizer's symmetry and its saturation, the centre tap
  // alone at 1.0 with a gain of 8 shows the AGC's. A zero alarm level makes the loss alarm rise at the end of
  // the first pilot window.
  task automatic configure_probe_path(input logic [15:0] irq_enable, input bit shaped);
    if (shaped) begin
      probe_taps = '{-16'sd1200, 16'sd2500, -16'sd4000, 16'sd6000, -16'sd9000, 16'sd14000, -16'sd20000, 16'sd30000};
      probe_gain = 128;
    end else begin
      probe_taps = '{16'sd0, 16'sd0, 16'sd0, 16'sd0, 16'sd0, 16'sd0, 16'sd0, 16'sd16384};
      probe_gain = 2048;
    end
    uart_divider = 16;
    spi_write(ADDR_UART_DIV, 16'd16);
    spi_write(ADDR_AGC_GAIN, 16'(probe_gain));
    spi_write(ADDR_IRQ_ENABLE, irq_enable);
    spi_write(ADDR_PILOT_LO_FREQ, PROBE_LO_FREQ[15:0]);
    spi_write(ADDR_PILOT_LO_FREQ + 16'd1, 16'(PROBE_LO_FREQ[23:16]));
    spi_write(ADDR_PILOT_HI_FREQ, PROBE_HI_FREQ[15:0]);
    spi_write(ADDR_PILOT_HI_FREQ + 16'd1, 16'(PROBE_HI_FREQ[23:16]));
    spi_write(ADDR_PILOT_DUMP, 16'(PROBE_DUMP));
    spi_write(ADDR_TILT_BASE, 16'h00FF);
    spi_write(ADDR_LOSS_REF, 16'd255);
    spi_write(ADDR_LOSS_ALARM, 16'd0);
    write_ctrl(CTRL_DP_RST | CTRL_AGC_MANUAL);
    load_probe_tables();
  endtask

  // The levels of pilot window v hold from cycle (v + 1) * PROBE_WINDOW + 5 for one window, and a read frame
  // reaches the register about 120 cycles after it starts.
  task automatic check_after_probe();
    if (cycle_now() > PROBE_WINDOW - 120)
      fail("pilot levels of the probe window can no longer be read in time");
    wait_until(cycle_ps(PROBE_WINDOW - 100));
    check_read(ADDR_PILOT_LO_LEVEL, probe_pilot_level(PROBE_LO_FREQ, 0), 16'hFFFF, "PILOT_LO_LEVEL of the probe window");
    check_read(ADDR_PILOT_HI_LEVEL, probe_pilot_level(PROBE_HI_FREQ, 0), 16'hFFFF, "PILOT_HI_LEVEL of the probe window");
    wait_probe_done();
    wait_until(cycle_ps(2 * PROBE_WINDOW));
    check_read(ADDR_PILOT_LO_LEVEL, probe_pilot_level(PROBE_LO_FREQ, 1) + 16'(bad_expectation == "pilot_level"), 16'hFFFF,
               "PILOT_LO_LEVEL of the small probe");
    check_read(ADDR_PILOT_HI_LEVEL, probe_pilot_level(PROBE_HI_FREQ, 1), 16'hFFFF, "PILOT_HI_LEVEL of the small probe");
    wait_until(cycle_ps(3 * PROBE_WINDOW));
    check_read(ADDR_LOSS, 16'd255, 16'hFFFF, "LOSS once the pilot windows hold no signal");
    check_read(ADDR_ADC_OVR_COUNT, 16'd1, 16'hFFFF, "ADC_OVR_COUNT counts only the cycle-0 word");
    check_read(ADDR_TLM_TX_LEVEL, 16'd1, 16'hFFFF, "TLM_TX_LEVEL after the cycle-0 character");
    check_read(ADDR_STATUS, 16'h0240, 16'h02F0, "ADC_OVERRANGE and LOSS_ALARM set, FIFO and UART_FRAMING clear after the probe");
  endtask

  // CASE FILES
  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic bit load_case(input string folder);
    string names [13];
    names = '{"params", "cfg", "tilt_a", "tilt_b", "stim_adc", "stim_mtx", "stim_uart", "stim_spi",
              "exp_mrx", "exp_dac", "exp_uart", "exp_regs", "exp_hist"};
    foreach (names[i])
      if (!file_exists({folder, "/", names[i], ".hex"})) begin
        fail($sformatf("vector file %s/%s.hex is missing", folder, names[i]));
        return 1'b0;
      end
    for (int i = 0; i < 16; i++)
      params[i] = 32'd0;
    $readmemh({folder, "/params.hex"}, params);
    if (params[0] == 0 || params[0] > MAX_CYCLES || params[1] > params[0] || params[3] > MAX_LIST || params[4] > MAX_LIST
        || params[5] > MAX_LIST || params[6] > MAX_LIST || params[7] > MAX_LIST || params[8] > MAX_LIST) begin
      fail($sformatf("%s/params.hex holds sizes this testbench cannot take", folder));
      return 1'b0;
    end
    for (int i = 0; i < MAX_CYCLES + 64; i++)
      stim_mtx[i] = 16'hFFFF;
    $readmemh({folder, "/cfg.hex"}, cfg_words);
    $readmemh({folder, "/tilt_a.hex"}, tilt_a);
    $readmemh({folder, "/tilt_b.hex"}, tilt_b);
    $readmemh({folder, "/stim_adc.hex"}, stim_adc);
    $readmemh({folder, "/stim_mtx.hex"}, stim_mtx);
    if (params[5] != 0)
      $readmemh({folder, "/stim_uart.hex"}, stim_uart);
    if (params[4] != 0)
      $readmemh({folder, "/stim_spi.hex"}, stim_spi);
    $readmemh({folder, "/exp_mrx.hex"}, exp_mrx);
    $readmemh({folder, "/exp_dac.hex"}, exp_dac);
    if (params[6] != 0)
      $readmemh({folder, "/exp_uart.hex"}, exp_uart);
    if (params[7] != 0)
      $readmemh({folder, "/exp_regs.hex"}, exp_regs);
    if (params[8] != 0)
      $readmemh({folder, "/exp_hist.hex"}, exp_hist);
    return 1'b1;
  endfunction

  // BIT-EXACT CASE DRIVERS
  task automatic drive_case_adc(input longint cycles);
    for (longint k = 1; k < cycles + 64; k++) begin
      wait_until(cycle_ps(k) - period_ps / 2);
      adc_data = stim_adc[k][11:0];
      adc_ovr = stim_adc[k][12];
    end
    wait_until(cycle_ps(cycles + 64) - period_ps / 2);
    adc_data = 12'd0;
    adc_ovr = 1'b0;
  endtask

  task automatic drive_case_mtx(input longint first_edge_ps);
    longint edge_ps;
    int epoch;
    epoch = case_epoch;
    for (longint i = 0; !tb_done; i++) begin
      edge_ps = t0_ps + first_edge_ps + i * period_ps;
      wait_until(edge_ps - period_ps / 2);
      if (epoch != case_epoch)
        break;
      mtx_data = (i < MAX_CYCLES + 64 && stim_mtx[i] != 16'hFFFF) ? stim_mtx[i][11:0] : 12'd0;
      wait_until(edge_ps);
      if (epoch != case_epoch)
        break;
      mtx_clk = ~i[0];
    end
  endtask

  task automatic drive_case_uart(input int count);
    longint start;
    for (int i = 0; i < count; i++) begin
      start = cycle_ps(longint'(stim_uart[i][47:16])) + 1000;
      if (start < now_ps())
        fail($sformatf("UART stimulus %0d starts at cycle %0d, before the previous character ended", i, stim_uart[i][47:16]));
      uart_send(stim_uart[i][7:0], stim_uart[i][8], start);
    end
  endtask

  longint rx_matched = 0;
  longint tx_matched = 0;

  task automatic compare_case_outputs(input longint cycles, input longint check_from, input longint steady_from,
                                      input longint steady_length);
    int rx_wrong;
    int tx_wrong;
    logic [11:0] rx_expected;
    logic [11:0] tx_expected;
    bit steady;
    rx_wrong = 0;
    tx_wrong = 0;
    rx_matched = 0;
    tx_matched = 0;
    for (longint n = check_from; n < cycles; n++) begin
      wait_until(cycle_ps(n + 1) - 1000);
      rx_expected = exp_mrx[n][11:0];
      tx_expected = exp_dac[n][11:0];
      steady = n >= steady_from && n < steady_from + steady_length;
      if (mrx_data === rx_expected) begin
        if (steady)
          rx_matched++;
      end else begin
        rx_wrong++;
        if (rx_wrong <= 5)
          fail($sformatf("mrx_data mismatch in cycle %0d: expected 0x%03h, got 0x%03h", n, rx_expected, mrx_data));
      end
      if (dac_data === tx_expected) begin
        if (steady)
          tx_matched++;
      end else begin
        tx_wrong++;
        if (tx_wrong <= 5)
          fail($sformatf("dac_data mismatch in cycle %0d: expected 0x%03h, got 0x%03h", n, tx_expected, dac_data));
      end
    end
    if (rx_wrong + tx_wrong > 0)
      $display("MISMATCH totals: mrx_data %0d cycles, dac_data %0d cycles", rx_wrong, tx_wrong);
  endtask

  // BIT-EXACT RUN
  task automatic run_case(input string name);
    string folder;
    longint cycles;
    longint check_from;
    longint mtx_start_ps;
    longint steady_from;
    longint steady_length;
    int cfg_count;
    int uart_count;
    int spi_count;
    logic [15:0] address;
    logic [15:0] data;
    logic [15:0] got;
    bit framing_expected;
    int expected_bytes;
    longint limit_ps;
    int errors_before;
    errors_before = errors;
    folder = {"tests/cases/", name};
    if (!load_case(folder))
      return;
    case_epoch++;
    uart_received.delete();
    cycles = longint'(params[0]);
    check_from = longint'(params[1]);
    mtx_start_ps = longint'(params[2]);
    cfg_count = int'(params[3]);
    spi_count = int'(params[4]);
    uart_count = int'(params[5]);
    expected_bytes = int'(params[6]);
    steady_from = longint'(params[9]);
    steady_length = longint'(params[10]);
    deadline_ps = now_ps() + (cycles + 600000) * period_ps;
    if (cfg_count == 0 || cfg_words[cfg_count-1][31:16] != ADDR_CTRL || cfg_words[cfg_count-1][0] != 1'b0) begin
      fail("cfg.hex must end with the CTRL write that clears DP_RST");
      return;
    end

    uart_divider = 868;
    for (int i = 0; i < cfg_count; i++)
      if (cfg_words[i][31:16] == ADDR_UART_DIV)
        uart_divider = int'(cfg_words[i][15:0]) < 8 ? 8 : int'(cfg_words[i][15:0]);
    framing_expected = 1'b0;
    for (int i = 0; i < uart_count; i++)
      framing_expected |= stim_uart[i][8];

    chip_reset();
    load_shadow(1'b0);
    swap_tables_in_reset();
    load_shadow(1'b1);
    for (int i = 0; i < cfg_count - 1; i++) begin
      address = cfg_words[i][31:16];
      data = cfg_words[i][15:0];
      if (address == ADDR_CTRL)
        ctrl_value = data;
      spi_write(address, data);
    end
    for (int i = 0; i < spi_count; i++)
      if (stim_spi[i][63:32] < 5) begin
        fail("runtime SPI writes must start in cycle 5 or later, after the release frame");
        return;
      end

    // Stimulus and comparison start at the edge where cycle 0 is found, before the release frame has ended.
    t0_known = 1'b0;
    fork
      release_datapath(cfg_words[cfg_count-1][15:0], 1'b0);
      begin
        wait (t0_known);
        fork
          drive_case_mtx(mtx_start_ps);
        join_none
        fork
          drive_case_adc(cycles);
          drive_case_uart(uart_count);
          compare_case_outputs(cycles, check_from, steady_from, steady_length);
          begin
            for (int i = 0; i < spi_count; i++) begin
              wait_until(cycle_ps(longint'(stim_spi[i][63:32])) + 3000);
              if (now_ps() != cycle_ps(longint'(stim_spi[i][63:32])) + 3000)
                fail($sformatf("runtime SPI write %0d could not start in cycle %0d", i, stim_spi[i][63:32]));
              if (stim_spi[i][31:16] == ADDR_CTRL && stim_spi[i][0])
                dp_running = 1'b0;
              if (stim_spi[i][31:16] == ADDR_CTRL && stim_spi[i][8])
                table_active = !table_active;
              spi_write_now(stim_spi[i][31:16], stim_spi[i][15:0], STATUS_READY);
            end
          end
        join
      end
    join

    if (name == "workload") begin
      if (steady_length <= 0)
        fail("workload has no steady-state window");
      else begin
        $display("FIGURE rx_samples_per_kcycle %0d", rx_matched * 1000 / steady_length);
        $display("FIGURE tx_samples_per_kcycle %0d", tx_matched * 1000 / steady_length);
      end
    end

    // Bytes still on their way out of uart_tx are awaited, then the line must stay idle for two characters.
    limit_ps = now_ps() + (longint'(expected_bytes) * 10 + 40) * uart_divider * period_ps;
    while (uart_received.size() < expected_bytes && now_ps() < limit_ps)
      wait_cycles(uart_divider);
    wait_cycles(20 * uart_divider);
    if (uart_received.size() != expected_bytes)
      fail($sformatf("uart_tx sent %0d bytes, expected %0d", uart_received.size(), expected_bytes));
    for (int i = 0; i < expected_bytes && i < uart_received.size(); i++)
      if (uart_received[i] !== exp_uart[i])
        fail($sformatf("uart_tx byte %0d is 0x%02h, expected 0x%02h", i, uart_received[i], exp_uart[i]));

    for (int i = 0; i < int'(params[7]); i++) begin
      address = exp_regs[i][31:16];
      spi_read(address, got);
      if (got !== exp_regs[i][15:0])
        fail($sformatf("register 0x%04h reads 0x%04h, expected 0x%04h", address, got, exp_regs[i][15:0]));
    end
    if (framing_expected)
      check_status_bit(STATUS_UART_FRAMING, 1'b1, "UART_FRAMING after a character with a 0 stop bit");

    for (int i = 0; i < int'(params[8]); i++) begin
      address = 16'h4000 | {exp_hist[i][41:32], exp_hist[i][19:16]};
      spi_read(address, got);
      if (got !== exp_hist[i][15:0])
        fail($sformatf("history entry %0d word %0d reads 0x%04h, expected 0x%04h",
                       exp_hist[i][41:32], exp_hist[i][19:16], got, exp_hist[i][15:0]));
    end

    case_epoch++;
    dp_running = 1'b0;
    mtx_clk = 1'b0;
    mtx_data = 12'd0;
    $display("case %s: %0d errors", name, errors - errors_before);
  endtask

  // TELEMETRY LOOP RUN
  // The DAC is looped back to the ADC, so an outbound frame returns through the inbound demodulator and
  // leaves on uart_tx. A character takes longer than an inbound byte, so the inbound buffer backs up.
  localparam int LOOP_UART_DIV = 40;
  localparam int LOOP_BIT_DIV = 32;
  localparam int LOOP_PAYLOAD = 32;
  localparam int LOOP_BYTES = LOOP_PAYLOAD + 1;
  localparam int LOOP_CHARACTER_CYCLES = 10 * LOOP_UART_DIV + 4;
  localparam int LOOP_FRAME_CYCLES = (16 + 8 * LOOP_PAYLOAD) * LOOP_BIT_DIV;
  localparam logic [15:0] LOOP_FRAME_LEN = 16'd40;     // acts as 32
  localparam logic [15:0] LOOP_THRESHOLD = 16'd1280;   // about half the envelope of the carrier at its reset amplitude
  localparam logic [15:0] LOOP_SPARE_ENTRY = 16'h20C0;

  bit loop_on = 1'b0;

  task automatic run_coax_loop();
    while (loop_on) begin
      @(negedge clk_sample);
      if (loop_on)
        adc_data = dac_data;
    end
  endtask

  function automatic logic [7:0] loop_byte(input int index);
    return 8'(8'h3B + index * 8'h4D);
  endfunction

  // Carrier of the outbound frame whose first bit starts in cycle first, with the reset TLM_TX_FREQ and
  // TLM_TX_AMP, as the plan's outbound telemetry section gives it.
  function automatic int loop_carrier(input longint cycle, input longint first);
    longint elapsed;
    int bit_index;
    bit value;
    int index;
    elapsed = cycle - first;
    if (elapsed < 0 || elapsed >= longint'(LOOP_FRAME_CYCLES))
      return 0;
    bit_index = int'(elapsed / LOOP_BIT_DIV);
    if (bit_index < 8)
      value = !bit_index[0];
    else if (bit_index < 16)
      value = 8'h7E >> (bit_index - 8);
    else
      value = loop_byte((bit_index - 16) / 8) >> ((bit_index - 16) % 8);
    if (!value)
      return 0;
    index = int'(((elapsed * 64'h0A3D71) % (64'd1 << 24)) >> 18);
    return (int'(COS_LUT[index]) * 128) >>> 8;
  endfunction

  // With MTX_RST held the DAC word of cycle n is the carrier of cycle n - 1, compared in every cycle while
  // the loop runs.
  task automatic check_loop_carrier(input longint first);
    logic [11:0] expected;
    int wrong;
    wrong = 0;
    for (longint n = cycle_now() + 1; loop_on; n++) begin
      wait_until(cycle_ps(n + 1) - 1000);
      expected = 12'(loop_carrier(n - 1, first));
      if (dac_data !== expected) begin
        wrong++;
        if (wrong <= 5)
          fail($sformatf("looped carrier: dac_data in cycle %0d is 0x%03h, expected 0x%03h", n, dac_data, expected));
      end
    end
    if (wrong > 0)
      $display("MISMATCH totals: looped carrier %0d cycles", wrong);
  endtask

  task automatic run_telemetry_loop();
    logic [15:0] got;
    longint first_cycle;
    longint first_start_ps;
    longint last_start_ps;
    longint frame_first;
    longint carrier_ps;
    longint frame_end_ps;
    longint limit_ps;
    int errors_before;
    errors_before = errors;
    deadline_ps = now_ps() + 64'd2_000_000_000;
    chip_reset();
    uart_divider = LOOP_UART_DIV;
    spi_write(ADDR_UART_DIV, 16'(LOOP_UART_DIV));
    spi_write(ADDR_TLM_BIT_DIV, 16'(LOOP_BIT_DIV));
    spi_write(ADDR_TLM_FRAME_LEN, LOOP_FRAME_LEN);
    spi_write(ADDR_TLM_RX_THRESH, LOOP_THRESHOLD);
    spi_write(LOOP_SPARE_ENTRY, 16'(loop_byte(LOOP_BYTES)));
    release_datapath(CTRL_MTX_RST | CTRL_TLM_TX_EN | CTRL_TLM_RX_EN, 1'b0);
    uart_received.delete();

    // OUTBOUND CHARACTERS
    // Start bits begin 1 ns after an edge, so the 32nd byte's start bit is first seen in cycle c + 2
    // and its stop bit sampled in cycle c + 382. The frame then starts in cycle c + 383, and its
    // first bit in cycle c + 387.
    first_cycle = cycle_now() + 20;
    first_start_ps = cycle_ps(first_cycle) + 1000;
    last_start_ps = first_start_ps + longint'(LOOP_PAYLOAD - 1) * LOOP_CHARACTER_CYCLES * period_ps;
    frame_first = first_cycle + longint'(LOOP_PAYLOAD - 1) * LOOP_CHARACTER_CYCLES + 2 + LOOP_UART_DIV / 2
                  + 9 * LOOP_UART_DIV + 5;
    if (bad_expectation == "loop_carrier")
      frame_first++;
    loop_on = 1'b1;
    fork
      run_coax_loop();
      check_loop_carrier(frame_first);
    join_none
    fork
      automatic longint start = first_start_ps;
      for (int i = 0; i < LOOP_BYTES; i++)
        uart_send(loop_byte(i), 1'b0, start + longint'(i) * LOOP_CHARACTER_CYCLES * period_ps);
    join_none

    // FRAME START
    // The frame waits for the 32nd byte, which is stored at the middle of its stop bit.
    carrier_ps = NEVER;
    while (carrier_ps == NEVER && now_ps() < last_start_ps + 11 * LOOP_UART_DIV * period_ps) begin
      wait_cycles(1);
      if (dac_data !== 12'd0)
        carrier_ps = now_ps();
    end
    if (carrier_ps == NEVER)
      fail("no outbound frame once 32 bytes waited with TLM_FRAME_LEN at 40");
    else if (carrier_ps < last_start_ps + 9 * LOOP_UART_DIV * period_ps)
      fail($sformatf("outbound frame started at %0d ns, before the 32nd byte was stored", carrier_ps / 1000));
    else
      $display("outbound frame started %0d cycles after the start bit of the 32nd byte",
               (carrier_ps - last_start_ps) / period_ps);

    // HOST READS DURING THE FRAME
    // A host read of the outbound buffer passes through the macro's output register, which also feeds the
    // framer's next byte. A read must leave the frame unchanged.
    frame_end_ps = carrier_ps == NEVER ? now_ps() : carrier_ps + longint'(LOOP_FRAME_CYCLES) * period_ps;
    while (now_ps() < frame_end_ps - 300 * period_ps)
      check_read(LOOP_SPARE_ENTRY, 16'(loop_byte(LOOP_BYTES)), 16'hFFFF, "outbound buffer read during a frame");
    spi_read(ADDR_TLM_RX_LEVEL, got);
    if (got < 16'd4)
      fail($sformatf("TLM_RX_LEVEL is %0d at the end of the frame, so no backlog built up for uart_tx", got));

    // INBOUND CHARACTERS
    limit_ps = frame_end_ps + longint'(LOOP_PAYLOAD + 4) * LOOP_CHARACTER_CYCLES * period_ps;
    while (uart_received.size() < LOOP_PAYLOAD && now_ps() < limit_ps)
      wait_cycles(LOOP_UART_DIV);
    wait_cycles(20 * LOOP_UART_DIV);
    if (uart_received.size() != LOOP_PAYLOAD)
      fail($sformatf("uart_tx sent %0d bytes of the looped frame, expected %0d", uart_received.size(), LOOP_PAYLOAD));
    for (int i = 0; i < LOOP_PAYLOAD && i < uart_received.size(); i++)
      if (uart_received[i] !== loop_byte(i))
        fail($sformatf("looped byte %0d is 0x%02h on uart_tx, expected 0x%02h", i, uart_received[i], loop_byte(i)));
    check_read(ADDR_TLM_TX_LEVEL, 16'd1, 16'hFFFF, "TLM_TX_LEVEL keeps the byte beyond the frame");
    check_read(ADDR_TLM_RX_LEVEL, 16'd0, 16'hFFFF, "TLM_RX_LEVEL once uart_tx has sent the frame");
    check_read(ADDR_STATUS, 16'h0100, 16'h3180, "TLM_RX_FRAME set, UART_FRAMING and buffer overflows clear");
    loop_on = 1'b0;
    dp_running = 1'b0;
    $display("telemetry loop: %0d errors", errors - errors_before);
  endtask

  // SPI RUN
  task automatic check_reset_values();
    logic [15:0] got;
    for (int address = 0; address < 64; address++) begin
      spi_read(16'(address), got);
      if (address == 16'h003F) begin
        cancel_taps = int'(got);
        if (got < 16'd6 || got > 16'd10)
          fail($sformatf("CANCEL_TAPS reads %0d, outside 6 to 10", got));
      end else if (got !== reset_value(16'(address)))
        fail($sformatf("register 0x%04h after reset reads 0x%04h, expected 0x%04h", address, got, reset_value(16'(address))));
    end
  endtask

  task automatic check_register_access();
    logic [15:0] written [64];
    logic [15:0] got;
    for (int pass = 0; pass < 3; pass++) begin
      for (int address = 3; address <= 16'h18; address++) begin
        if (address == 4)
          continue;
        written[address] = pass == 0 ? 16'hFFFF : pattern(16'(address), pass);
        spi_write(16'(address), written[address]);
      end
      for (int address = 3; address <= 16'h18; address++) begin
        if (address == 4)
          continue;
        check_read(16'(address), written[address] & write_mask(16'(address)), 16'hFFFF, "register write and read back");
      end
    end
    if (irq !== 1'b0)
      fail("irq set with every enable on and no sticky status bit");

    // READ-ONLY REGISTERS
    for (int address = 16'h20; address <= 16'h2A; address++)
      spi_write(16'(address), 16'hFFFF);
    spi_write(ADDR_ID, 16'h0000);
    spi_write(ADDR_BIST_RESULT, 16'h00FF);
    spi_write(16'h0030, 16'h1234);
    spi_write(ADDR_CANCEL_TAPS, 16'h0000);
    spi_write(ADDR_STATUS, 16'hFFFF);
    check_read(ADDR_ID, 16'h4946, 16'hFFFF, "ID is read only");
    check_read(ADDR_BIST_RESULT, 16'h0000, 16'hFFFF, "BIST_RESULT is read only");
    check_read(ADDR_STATUS, 16'h0000, 16'hFFFF, "STATUS after writing ones with nothing set");
    check_read(16'h0030, 16'h0000, 16'hFFFF, "CANCEL_COEF is read only");
    check_read(ADDR_CANCEL_TAPS, 16'(cancel_taps), 16'hFFFF, "CANCEL_TAPS is read only");
    for (int address = 16'h20; address <= 16'h2A; address++)
      check_read(16'(address), 16'h0000, 16'hFFFF, "result register in datapath reset");

    // CTRL
    spi_write(ADDR_CTRL, 16'h00FF);
    check_read(ADDR_CTRL, 16'h007F, 16'hFFFF, "CTRL fields");
    spi_write(ADDR_CTRL, CTRL_DP_RST);
    check_read(ADDR_CTRL, CTRL_DP_RST, 16'hFFFF, "CTRL back to reset");

    for (int address = 3; address <= 16'h18; address++)
      if (address != 4)
        spi_write(16'(address), reset_value(16'(address)));
  endtask

  task automatic check_windows_idle();
    logic [15:0] tilt_addresses [14];
    logic [15:0] buffer_addresses [10];
    logic [15:0] history_addresses [17];
    logic [15:0] got;
    tilt_addresses = '{16'h1000, 16'h1001, 16'h1002, 16'h1004, 16'h1008, 16'h1010, 16'h1020, 16'h1040,
                       16'h1080, 16'h1100, 16'h11FF, 16'h11FE, 16'h1155, 16'h10AA};
    buffer_addresses = '{16'h2000, 16'h2001, 16'h2002, 16'h2004, 16'h2008, 16'h2010, 16'h2020, 16'h2040,
                         16'h2080, 16'h20FF};
    history_addresses[0] = 16'h4000;
    for (int k = 0; k < 14; k++)
      history_addresses[k + 1] = 16'h4000 | 16'(1 << k);
    history_addresses[15] = 16'h7FFF;
    history_addresses[16] = 16'h5A5A;

    // SHADOW TABLE, BOTH MACROS
    foreach (tilt_addresses[i])
      spi_write(tilt_addresses[i], pattern(tilt_addresses[i], 1));
    foreach (tilt_addresses[i])
      check_read(tilt_addresses[i], pattern(tilt_addresses[i], 1), 16'hFFFF, "shadow tilt table");
    swap_tables_in_reset();
    check_status_bit(STATUS_TABLE_ACTIVE, 1'b1, "TABLE_ACTIVE after a swap");
    foreach (tilt_addresses[i])
      spi_write(tilt_addresses[i], pattern(tilt_addresses[i], 2));
    foreach (tilt_addresses[i])
      check_read(tilt_addresses[i], pattern(tilt_addresses[i], 2), 16'hFFFF, "second shadow tilt table");
    swap_tables_in_reset();
    check_status_bit(STATUS_TABLE_ACTIVE, 1'b0, "TABLE_ACTIVE after a second swap");
    foreach (tilt_addresses[i])
      check_read(tilt_addresses[i], pattern(tilt_addresses[i], 1), 16'hFFFF, "first table kept through two swaps");

    // TELEMETRY BUFFERS
    foreach (buffer_addresses[i]) begin
      spi_write(buffer_addresses[i], pattern(buffer_addresses[i], 3) | 16'hA500);
      spi_write(buffer_addresses[i] | 16'h0100, pattern(buffer_addresses[i], 4) | 16'h5A00);
    end
    foreach (buffer_addresses[i]) begin
      check_read(buffer_addresses[i], pattern(buffer_addresses[i], 3) & 16'h00FF, 16'hFFFF, "outbound telemetry buffer");
      check_read(buffer_addresses[i] | 16'h0100, pattern(buffer_addresses[i], 4) & 16'h00FF, 16'hFFFF, "inbound telemetry buffer");
    end

    // HISTORY RING
    foreach (history_addresses[i])
      spi_write(history_addresses[i], pattern(history_addresses[i], 5));
    foreach (history_addresses[i])
      check_read(history_addresses[i], pattern(history_addresses[i], 5), 16'hFFFF, "history ring");
  endtask

  task automatic check_unmapped();
    logic [15:0] unmapped [22];
    unmapped = '{16'h0019, 16'h001F, 16'h002B, 16'h002F, 16'h003A, 16'h003E, 16'h0040, 16'h0041, 16'h0043, 16'h00FF,
                 16'h0100, 16'h0FFF, 16'h1200, 16'h1FFF, 16'h2200, 16'h2FFF, 16'h3000, 16'h3FFF, 16'h8000, 16'h9001,
                 16'hC000, 16'hFFFF};
    spi_write(ADDR_IRQ_ENABLE, 16'h0000);
    foreach (unmapped[i])
      spi_write(unmapped[i], unmapped[i] == 16'h0041 ? 16'h0011 : 16'h6E6E);
    foreach (unmapped[i])
      check_read(unmapped[i], 16'h0000, 16'hFFFF, "unmapped address");
    check_read(ADDR_ID, 16'h4946, 16'hFFFF, "ID after unmapped writes");
    check_read(ADDR_CTRL, CTRL_DP_RST, 16'hFFFF, "CTRL after unmapped writes");
    check_read(ADDR_IRQ_ENABLE, 16'h0000, 16'hFFFF, "IRQ_ENABLE after unmapped writes");
    check_read(16'h1000, pattern(16'h1000, 1), 16'hFFFF, "shadow table after unmapped writes");
    check_read(16'h11FF, pattern(16'h11FF, 1), 16'hFFFF, "shadow table after unmapped writes");
    check_read(16'h2000, pattern(16'h2000, 3) & 16'h00FF, 16'hFFFF, "outbound buffer after unmapped writes");
    check_read(16'h2100, pattern(16'h2000, 4) & 16'h00FF, 16'hFFFF, "inbound buffer after unmapped writes");
    check_read(16'h4000, pattern(16'h4000, 5), 16'hFFFF, "history after unmapped writes");
    check_read(16'h4001, pattern(16'h4001, 5), 16'hFFFF, "history after unmapped writes");
  endtask

  // Each aborted write is followed at the minimum spi_cs_n high time by a complete read of the same register.
  task automatic check_aborted_frames();
    localparam logic [15:0] KEPT = 16'h1357;
    logic [7:0] status;
    logic [15:0] got;
    logic [7:0] other_commands [6];
    int aborted_reads [5];
    spi_write(ADDR_TLM_RX_THRESH, KEPT);
    spi_align();
    for (int edges = 0; edges < 48; edges++) begin
      spi_frame(SPI_WRITE, ADDR_TLM_RX_THRESH, ~KEPT ^ 16'(edges), edges, status, got);
      spi_frame(SPI_READ, ADDR_TLM_RX_THRESH, 16'h0000, 48, status, got);
      if (status !== STATUS_READY || got !== KEPT)
        fail($sformatf("write aborted after %0d edges: next read gives status 0x%02h data 0x%04h", edges, status, got));
    end
    aborted_reads = '{8, 24, 28, 33, 40};
    foreach (aborted_reads[i]) begin
      spi_frame(SPI_READ, ADDR_ID, 16'h0000, aborted_reads[i], status, got);
      spi_frame(SPI_READ, ADDR_TLM_RX_THRESH, 16'h0000, 48, status, got);
      if (status !== STATUS_READY || got !== KEPT)
        fail($sformatf("read aborted after %0d edges: next read gives status 0x%02h data 0x%04h", aborted_reads[i], status, got));
    end
    other_commands = '{8'h00, 8'h01, 8'h04, 8'h12, 8'h82, 8'hFF};
    foreach (other_commands[i]) begin
      spi_frame(other_commands[i], ADDR_TLM_RX_THRESH, ~KEPT, 48, status, got);
      spi_frame(SPI_READ, ADDR_TLM_RX_THRESH, 16'h0000, 48, status, got);
      if (got !== KEPT)
        fail($sformatf("command 0x%02h changed TLM_RX_THRESH to 0x%04h", other_commands[i], got));
    end
  endtask

  task automatic check_back_to_back();
    logic [7:0] status;
    logic [15:0] got;
    logic [15:0] value;
    spi_align();
    for (int i = 0; i < 12; i++) begin
      value = pattern(16'(i), 7);
      spi_frame(SPI_WRITE, ADDR_TLM_RX_THRESH, value, 48, status, got);
      spi_frame(SPI_WRITE, ADDR_LOG_DIV, ~value, 48, status, got);
      spi_frame(SPI_READ, ADDR_TLM_RX_THRESH, 16'h0000, 48, status, got);
      if (status !== STATUS_READY || got !== value)
        fail($sformatf("back-to-back: TLM_RX_THRESH reads 0x%04h status 0x%02h, expected 0x%04h", got, status, value));
      spi_frame(SPI_READ, ADDR_LOG_DIV, 16'h0000, 48, status, got);
      if (status !== STATUS_READY || got !== ~value)
        fail($sformatf("back-to-back: LOG_DIV reads 0x%04h status 0x%02h, expected 0x%04h", got, status, ~value));
      spi_frame(SPI_READ, ADDR_ID, 16'h0000, 48, status, got);
      if (got !== 16'h4946)
        fail($sformatf("back-to-back: ID reads 0x%04h", got));
    end

    // FRAMES LONGER THAN 48 EDGES
    spi_frame(SPI_WRITE, ADDR_TLM_RX_THRESH, 16'h2468, 56, status, got);
    spi_frame(SPI_READ, ADDR_TLM_RX_THRESH, 16'h0000, 53, status, got);
    if (status !== STATUS_READY || got !== 16'h2468)
      fail($sformatf("frames of 56 and 53 edges: TLM_RX_THRESH reads 0x%04h status 0x%02h, expected 0x2468", got, status));
    spi_write(ADDR_TLM_RX_THRESH, reset_value(ADDR_TLM_RX_THRESH));
  endtask

  // A read frame starting in cycle c has its address after SPI edge 24, in cycle c + 118. Reads are swept over
  // the snapshot times of entries in the second lap of the ring, so one of them meets the logger's write.
  // Each must return the entry's new timestamp or the one from the lap before, with a single step between the two.
  task automatic check_history_collision();
    localparam int LOG_PERIOD = 16;
    localparam int SWEEP_FIRST = -8;
    localparam int SWEEP_LAST = 44;
    logic [7:0] status;
    logic [15:0] got;
    logic [1:0] outcome [SWEEP_LAST - SWEEP_FIRST + 1];
    int entry_of [SWEEP_LAST - SWEEP_FIRST + 1];
    logic [15:0] newest [SWEEP_LAST - SWEEP_FIRST + 1];
    longint snapshot;
    longint start_cycle;
    longint first_old;
    int step;
    wait_until(cycle_ps(1024 * LOG_PERIOD + 300));

    for (int delta = SWEEP_FIRST; delta <= SWEEP_LAST; delta++) begin
      step = delta - SWEEP_FIRST;
      snapshot = ((cycle_now() + 130 + delta) / LOG_PERIOD + 1) * LOG_PERIOD - 1;
      start_cycle = snapshot - 118 - delta;
      entry_of[step] = int'(((snapshot + 1) / LOG_PERIOD - 1) % 1024);
      wait_until(cycle_ps(start_cycle) + 3000);
      newest[step] = 16'(snapshot);
      spi_frame(SPI_READ, 16'h4000 | 16'(entry_of[step] << 4), 16'h0000, 48, status, got);
      if (status !== STATUS_READY)
        fail($sformatf("history read during logging: status byte 0x%02h", status));
      if (got === 16'(snapshot))
        outcome[step] = 2'd2;
      else if (got === 16'(snapshot - 1024 * LOG_PERIOD))
        outcome[step] = 2'd1;
      else begin
        outcome[step] = 2'd0;
        fail($sformatf("history read of entry %0d %0d cycles before its snapshot gave 0x%04h, expected 0x%04h or 0x%04h",
                       entry_of[step], delta, got, 16'(snapshot), 16'(snapshot - 1024 * LOG_PERIOD)));
      end
    end

    first_old = -1;
    for (int i = 0; i <= SWEEP_LAST - SWEEP_FIRST; i++) begin
      if (outcome[i] == 2'd1 && first_old < 0)
        first_old = i;
      if (outcome[i] == 2'd2 && first_old >= 0)
        fail($sformatf("history read %0d cycles before a snapshot returned new data after an earlier read returned old",
                       i + SWEEP_FIRST));
    end
    if (first_old <= 0)
      fail("history read sweep never moved from the written data to the old data, so no read met a logger write");
    else begin
      $display("history reads turn from new to old data %0d cycles before the snapshot", first_old + SWEEP_FIRST);
      for (int i = first_old - 3; i <= first_old + 1; i++)
        if (i >= 0 && i <= SWEEP_LAST - SWEEP_FIRST)
          check_read(16'h4000 | 16'(entry_of[i] << 4), newest[i], 16'hFFFF, "history entry after a read met its write");
    end
  endtask

  // The UART receiver stores a character about STORE_DELAY cycles after its start bit begins. Host reads and
  // writes of the outbound buffer are swept across that cycle, the reads against entries preset to 0.
  localparam int BUFFER_READS = 51;
  localparam int BUFFER_WRITES = 31;
  localparam int STORE_DELAY = 155;

  task automatic preset_buffer_entries();
    for (int k = 0; k < BUFFER_READS; k++)
      spi_write(16'h2000 + 16'(k), 16'h0000);
  endtask

  task automatic check_buffer_collision();
    logic [7:0] status;
    logic [15:0] got;
    logic [1:0] outcome [BUFFER_READS];
    longint start_cycle;
    longint frame_cycle;
    int first_old;
    start_cycle = cycle_now() + 20;
    for (int k = 0; k < BUFFER_READS; k++) begin
      fork
        automatic longint start = cycle_ps(start_cycle) + 1000;
        automatic logic [7:0] value = 8'h80 | 8'(k);
        uart_send(value, 1'b0, start);
      join_none
      frame_cycle = start_cycle + STORE_DELAY - 118 - (k - 20);
      wait_until(cycle_ps(frame_cycle) + 3000);
      spi_frame(SPI_READ, 16'h2000 + 16'(k), 16'h0000, 48, status, got);
      if (status !== STATUS_READY)
        fail($sformatf("outbound buffer read during a UART store: status byte 0x%02h", status));
      if (got === 16'h0080 + 16'(k))
        outcome[k] = 2'd2;
      else if (got === 16'h0000)
        outcome[k] = 2'd1;
      else begin
        outcome[k] = 2'd0;
        fail($sformatf("outbound buffer entry %0d read %0d cycles before its UART store gave 0x%04h", k, k - 20, got));
      end
      start_cycle += 320;
    end
    first_old = -1;
    for (int k = 0; k < BUFFER_READS; k++) begin
      if (outcome[k] == 2'd1 && first_old < 0)
        first_old = k;
      if (outcome[k] == 2'd2 && first_old >= 0)
        fail($sformatf("outbound buffer read %0d cycles before a store returned new data after an earlier read returned old", k - 20));
    end
    if (first_old <= 0)
      fail("outbound buffer read sweep never moved from the stored byte to the old entry, so no read met a UART store");
    else
      $display("outbound buffer reads turn from new to old data %0d cycles before the store", first_old - 20);

    for (int k = 0; k < BUFFER_WRITES; k++) begin
      fork
        automatic longint start = cycle_ps(start_cycle) + 1000;
        automatic logic [7:0] value = 8'h80 | 8'(BUFFER_READS + k);
        uart_send(value, 1'b0, start);
      join_none
      frame_cycle = start_cycle + STORE_DELAY - 238 - (k - 10);
      wait_until(cycle_ps(frame_cycle) + 3000);
      spi_write_now(16'h2080 + 16'(k), 16'h0040 + 16'(k), STATUS_READY);
      start_cycle += 320;
    end
    wait_until(cycle_ps(start_cycle));
    check_read(ADDR_TLM_TX_LEVEL, 16'(BUFFER_READS + BUFFER_WRITES), 16'hFFFF, "TLM_TX_LEVEL after the buffer sweeps");
    for (int k = 0; k < BUFFER_READS + BUFFER_WRITES; k++)
      check_read(16'h2000 + 16'(k), 16'h0080 + 16'(k), 16'hFFFF, "UART byte stored while the host used the buffer");
    for (int k = 0; k < BUFFER_WRITES; k++)
      check_read(16'h2080 + 16'(k), 16'h0040 + 16'(k), 16'hFFFF, "host write that met a UART store");
  endtask

  task automatic run_spi();
    deadline_ps = 64'd8_000_000_000;
    chip_reset();
    check_reset_values();
    check_register_access();
    check_windows_idle();
    check_unmapped();
    check_aborted_frames();
    check_back_to_back();
    preset_buffer_entries();
    uart_divider = 16;
    spi_write(ADDR_UART_DIV, 16'd16);
    spi_write(ADDR_LOG_DIV, 16'd16);
    release_datapath(CTRL_LOG_EN, 1'b0);
    check_buffer_collision();
    check_history_collision();
  endtask

  // RESET RUN
  task automatic check_abort_then_access(input int edges);
    logic [7:0] status;
    logic [15:0] got;
    spi_align();
    spi_frame(SPI_WRITE, ADDR_IRQ_ENABLE, 16'h3FFF, edges, status, got);
    spi_frame(SPI_READ, ADDR_IRQ_ENABLE, 16'h0000, 48, status, got);
    if (status !== STATUS_READY || got !== IRQ_FAULTS)
      fail($sformatf("frame after an abort at edge %0d: status 0x%02h, IRQ_ENABLE 0x%04h", edges, status, got));
  endtask

  // In test mode every reset follows rst_n without a synchronizer, so a pulse between two clock edges must
  // clear every flop by its reset alone. An overflow seen just before it must not come back as a new
  // FIFO_OVERFLOW once the pulse is over.
  task automatic check_test_mode_pulse(input int burst_cycles, input bit restart);
    int starts;
    if (restart) begin
      configure_probe_path(IRQ_FAULTS, 1'b1);
      irq_quiet = 1'b1;
      starts = stream_starts;
      release_datapath(ctrl_value & ~CTRL_DP_RST, 1'b1);
      wait_stream_restart(starts, t0_ps + 80 * period_ps);
      check_after_probe();
    end
    irq_quiet = 1'b0;
    stream_resync = 1'b1;
    mtx_step_ps = period_ps * 4 / 5;
    wait_cycles(burst_cycles);
    mtx_step_ps = period_ps;
    mtx_hold = 1'b1;
    wait_cycles(8);
    mtx_hold = 1'b0;
    wait_cycles(60);
    check_status_bit(STATUS_FIFO_OVERFLOW, 1'b1, "FIFO_OVERFLOW before the test-mode pulse");

    dp_running = 1'b0;
    dp_quiet = 1'b0;
    dp_epoch++;
    stream_gap_allowed = 1'b1;
    stream_release_ps = NEVER;
    wait_until((now_ps() / period_ps + 1) * period_ps + 1000);
    test_mode = 1'b1;
    rst_n = 1'b0;
    wait_until(now_ps() + 2000);
    rst_n = 1'b1;
    wait_cycles(4);
    test_mode = 1'b0;
    ctrl_value = CTRL_DP_RST;
    uart_divider = 868;
    stream_resync = 1'b0;
    wait_cycles(4);
    dp_quiet = 1'b1;
    check_read(ADDR_CTRL, CTRL_DP_RST, 16'hFFFF, "CTRL after a short rst_n pulse in test mode");
    check_read(ADDR_IRQ_ENABLE, 16'h0000, 16'hFFFF, "IRQ_ENABLE after a short rst_n pulse in test mode");
    check_status_bit(STATUS_FIFO_OVERFLOW, 1'b0, "FIFO_OVERFLOW after a short rst_n pulse in test mode");
  endtask

  task automatic run_resets();
    logic [7:0] status;
    logic [15:0] got;
    longint release_ps;
    int starts;
    int cut_edges [6];
    int burst_lengths [4] = '{200, 208, 216, 224};
    deadline_ps = 64'd6_000_000_000;
    fork
      run_free_mtx();
      run_stream_checker();
    join_none
    chip_reset();
    adc_data = 12'h400;
    adc_ovr = 1'b1;
    configure_probe_path(IRQ_FAULTS, 1'b1);
    irq_quiet = 1'b1;
    stream_check_on = 1'b1;

    // FIRST RELEASE
    starts = stream_starts;
    release_datapath(ctrl_value & ~CTRL_DP_RST, 1'b1);
    wait_stream_restart(starts, t0_ps + 80 * period_ps);
    check_after_probe();
    uart_send(8'h3C, 1'b0, now_ps());
    wait_cycles(20);
    check_read(ADDR_TLM_TX_LEVEL, 16'd2, 16'hFFFF, "TLM_TX_LEVEL after a second character");

    // AGC LIMIT
    spi_write(ADDR_AGC_BASE, 16'd4000);
    spi_write(ADDR_AGC_SLOPE, 16'd255);
    write_ctrl(ctrl_value & ~CTRL_AGC_MANUAL);
    check_read(ADDR_AGC_GAIN_NOW, 16'd4095, 16'hFFFF, "AGC gain limited to 4095");
    write_ctrl(ctrl_value | CTRL_AGC_MANUAL);
    check_read(ADDR_AGC_GAIN_NOW, 16'(probe_gain), 16'hFFFF, "AGC gain back to manual");
    spi_write(ADDR_AGC_BASE, 16'd256);
    spi_write(ADDR_AGC_SLOPE, 16'd16);

    // FIFO UNDERFLOW AND OVERFLOW
    irq_quiet = 1'b0;
    stream_resync = 1'b1;
    mtx_hold = 1'b1;
    wait_cycles(60);
    mtx_hold = 1'b0;
    wait_cycles(60);
    check_read(ADDR_STATUS, 16'h0010, 16'h0030, "FIFO_UNDERFLOW after mtx_clk stopped");
    if (irq !== 1'b1)
      fail("irq low with FIFO_UNDERFLOW set and enabled");
    spi_write(ADDR_STATUS, 16'h0010);
    check_read(ADDR_STATUS, 16'h0000, 16'h0030, "FIFO_UNDERFLOW cleared by writing 1");
    if (irq !== 1'b0)
      fail("irq still set after clearing FIFO_UNDERFLOW");
    mtx_step_ps = period_ps * 4 / 5;
    wait_cycles(200);
    mtx_step_ps = period_ps;
    mtx_hold = 1'b1;
    wait_cycles(8);
    mtx_hold = 1'b0;
    wait_cycles(60);
    check_read(ADDR_STATUS, 16'h0020, 16'h0030, "FIFO_OVERFLOW after a fast mtx_clk burst");
    if (irq !== 1'b1)
      fail("irq low with FIFO_OVERFLOW set and enabled");
    spi_write(ADDR_STATUS, 16'h0030);
    stream_resync = 1'b0;
    check_read(ADDR_STATUS, 16'h0000, 16'h0030, "FIFO flags cleared, and stay clear at the nominal rate");
    if (irq !== 1'b0)
      fail("irq still set after clearing the FIFO flags");
    irq_quiet = 1'b1;

    // DATAPATH RESET IN MID-TRAFFIC
    hold_datapath_reset();
    if (dac_before_reset === 12'd0)
      fail("dac_data was 0 in the cycle before DP_RST took effect, so the first idle cycle is not shown");
    fork
      automatic longint start = last_write_effect_ps + 10 * period_ps;
      uart_send(8'h66, 1'b0, start);
    join_none
    for (int address = 16'h20; address <= 16'h2A; address++)
      check_read(16'(address), 16'h0000, 16'hFFFF, "result register while DP_RST is 1");
    check_read(ADDR_CTRL, CTRL_DP_RST | CTRL_AGC_MANUAL, 16'hFFFF, "CTRL in datapath reset");
    check_read(ADDR_UART_DIV, 16'd16, 16'hFFFF, "UART_DIV kept through DP_RST");
    check_read(ADDR_IRQ_ENABLE, IRQ_FAULTS, 16'hFFFF, "IRQ_ENABLE kept through DP_RST");
    check_read(ADDR_AGC_GAIN, 16'(probe_gain), 16'hFFFF, "AGC_GAIN kept through DP_RST");
    check_read(16'h1007, probe_taps[7], 16'hFFFF, "shadow table kept through DP_RST");
    starts = stream_starts;
    release_datapath(ctrl_value & ~CTRL_DP_RST, 1'b1);
    wait_stream_restart(starts, t0_ps + 80 * period_ps);
    check_after_probe();

    // TRANSMIT DOMAIN RESET IN MID-TRAFFIC
    wait_cycles(200);
    stream_gap_allowed = 1'b1;
    stream_release_ps = NEVER;
    write_ctrl(ctrl_value | CTRL_MTX_RST);
    wait_until(last_write_effect_ps + 40 * period_ps);
    if (stream_locked)
      fail("DAC still carries transmit samples 40 cycles into MTX_RST");
    check_read(ADDR_CTRL, CTRL_MTX_RST | CTRL_AGC_MANUAL, 16'hFFFF, "CTRL with MTX_RST");
    starts = stream_starts;
    spi_align();
    stream_release_ps = write_effect_ps(now_ps());
    stream_even_lost = 1'b1;
    ctrl_value = ctrl_value & ~CTRL_MTX_RST;
    spi_write_now(ADDR_CTRL, ctrl_value, STATUS_READY);
    wait_stream_restart(starts, stream_release_ps + 80 * period_ps);
    stream_even_lost = 1'b0;

    // FRAMES CUT BY SPI_CS_N
    cut_edges = '{1, 12, 24, 31, 40, 47};
    foreach (cut_edges[i])
      check_abort_then_access(cut_edges[i]);
    spi_frame(SPI_WRITE, ADDR_LOG_DIV, 16'd500, 21, status, got);
    spi_frame(SPI_WRITE, ADDR_LOG_DIV, 16'd700, 48, status, got);
    check_read(ADDR_LOG_DIV, 16'd700, 16'hFFFF, "write right after an aborted frame");
    check_status_bit(STATUS_FIFO_UNDERFLOW, 1'b0, "FIFO_UNDERFLOW after the transmit resets");
    check_status_bit(STATUS_FIFO_OVERFLOW, 1'b0, "FIFO_OVERFLOW after the transmit resets");

    // CHIP RESET DURING A FRAME
    // Receive and transmit samples run into the reset, and both buses must be 0 before the next clock edge.
    adc_tone_on = 1'b1;
    fork
      drive_adc_tone();
    join_none
    dp_running = 1'b0;
    stream_gap_allowed = 1'b1;
    stream_release_ps = NEVER;
    irq_quiet = 1'b0;
    spi_align();
    fork
      spi_frame(SPI_WRITE, ADDR_IRQ_ENABLE, 16'h3FFF, 48, status, got);
      begin
        wait_until(now_ps() + 800300);
        if (mrx_data === 12'd0 || dac_data === 12'd0)
          fail($sformatf("no traffic as rst_n falls: mrx_data 0x%03h dac_data 0x%03h", mrx_data, dac_data));
        dp_epoch++;
        rst_n = 1'b0;
        adc_tone_on = 1'b0;
        dp_quiet = 1'b0;
        wait_until(now_ps() + 4700);
        if (mrx_data !== 12'd0 || dac_data !== 12'd0)
          fail($sformatf("mrx_data 0x%03h and dac_data 0x%03h in the cycle in which rst_n fell, expected 0", mrx_data, dac_data));
        wait_until(now_ps() + 145300);
        rst_n = 1'b1;
        ctrl_value = CTRL_DP_RST;
        dp_quiet = 1'b1;
        adc_data = 12'h400;
        adc_ovr = 1'b1;
      end
    join
    uart_divider = 868;
    check_read(ADDR_IRQ_ENABLE, 16'h0000, 16'hFFFF, "frame spanning rst_n has no effect");
    check_read(ADDR_CTRL, CTRL_DP_RST, 16'hFFFF, "CTRL after rst_n");
    check_read(ADDR_STATUS, 16'h0000, 16'hFFFF, "STATUS after rst_n");
    check_read(ADDR_UART_DIV, 16'd868, 16'hFFFF, "UART_DIV after rst_n");
    check_read(ADDR_AGC_GAIN, 16'd256, 16'hFFFF, "AGC_GAIN after rst_n");

    // FRAMES AROUND THE RELEASE OF RST_N
    // The register side leaves reset two edges after rst_n rises and samples the SPI idle flag
    // from the third edge on. A frame whose first spi_sck edge comes before that edge must be
    // dropped; one whose first edge comes after it is taken whole.
    wait_until(now_ps() + 1700);
    rst_n = 1'b0;
    release_ps = now_ps() + 100000;
    fork
      begin
        wait_until(release_ps);
        rst_n = 1'b1;
      end
      begin
        wait_until(release_ps - 10000);
        spi_frame(SPI_WRITE, ADDR_UART_DIV, 16'd32, 48, status, got);
      end
    join
    check_read(ADDR_UART_DIV, 16'd868, 16'hFFFF, "frame whose first edge comes before the register side samples");
    wait_until(now_ps() + 1700);
    rst_n = 1'b0;
    wait_until(now_ps() + 100000);
    rst_n = 1'b1;
    spi_align();
    wait_cycles(1);
    spi_frame(SPI_WRITE, ADDR_UART_DIV, 16'd24, 48, status, got);
    check_read(ADDR_UART_DIV, 16'd24, 16'hFFFF, "frame starting in the register side's reset, first edge after");
    wait_until(now_ps() + 1700);
    rst_n = 1'b0;
    wait_until(now_ps() + 100000);
    rst_n = 1'b1;
    spi_align();
    wait_cycles(2);
    spi_frame(SPI_WRITE, ADDR_UART_DIV, 16'd16, 48, status, got);
    check_read(ADDR_UART_DIV, 16'd16, 16'hFFFF, "write in the first cycle after rst_n");

    configure_probe_path(IRQ_FAULTS, 1'b1);
    irq_quiet = 1'b1;
    starts = stream_starts;
    release_datapath(ctrl_value & ~CTRL_DP_RST, 1'b1);
    wait_stream_restart(starts, t0_ps + 80 * period_ps);
    check_after_probe();
    wait_cycles(100);

    // SHORT RST_N PULSE IN TEST MODE
    // The parity of the overflow count after a burst is not known from the pins, so bursts of four
    // lengths are tried to leave the overflow detector set before the pulse at least once.
    foreach (burst_lengths[i])
      check_test_mode_pulse(burst_lengths[i], i > 0);
  endtask

  // SELF-TEST RUN
  task automatic run_bist();
    localparam int MARCH_CYCLES = 2 * 10 * 1024;   // two backgrounds, ten operations a word
    logic [15:0] windows [7];
    logic [15:0] got;
    logic [15:0] dropped_addresses [4];
    logic [15:0] dropped_data [4];
    longint started_ps;
    longint done_ps;
    longint busy_cycles;
    int starts;
    deadline_ps = 64'd4_000_000_000;
    fork
      run_free_mtx();
      run_stream_checker();
    join_none
    chip_reset();
    adc_data = 12'h400;
    adc_ovr = 1'b1;
    configure_probe_path(16'h0001, 1'b0);
    stream_check_on = 1'b1;

    // REFUSED ON A LIVE DATAPATH
    starts = stream_starts;
    release_datapath(ctrl_value & ~CTRL_DP_RST, 1'b1);
    wait_stream_restart(starts, t0_ps + 80 * period_ps);
    wait_probe_done();
    spi_write(ADDR_CTRL, ctrl_value | CTRL_BIST_START);
    check_read(ADDR_CTRL, ctrl_value, 16'hFFFF, "CTRL after a refused self-test start");
    check_read(ADDR_STATUS, 16'h0004, 16'h000F, "STATUS after a start with DP_RST = 0");
    if (irq !== 1'b0)
      fail("irq set by BIST_REFUSED, which is not enabled");
    spi_write(ADDR_STATUS, 16'h0004);
    check_status_bit(STATUS_BIST_REFUSED, 1'b0, "BIST_REFUSED cleared by writing 1");

    // SELF-TEST
    hold_datapath_reset();
    spi_write(ADDR_STATUS, 16'hFFFF);
    check_read(ADDR_STATUS, 16'h0000, 16'hF7FF, "STATUS cleared before the self-test");
    irq_quiet = 1'b1;
    spi_write(ADDR_CTRL, ctrl_value | CTRL_BIST_START);
    started_ps = last_write_effect_ps;
    foreach (table_copy_valid[macro, w])
      table_copy_valid[macro][w] = 1'b0;
    done_ps = NEVER;
    fork
      begin
        while (irq !== 1'b1 && now_ps() < started_ps + (MARCH_CYCLES + 4000) * period_ps)
          @(posedge clk_sample);
        if (irq === 1'b1)
          done_ps = now_ps();
      end
    join_none
    check_status_bit(STATUS_BIST_BUSY, 1'b1, "BIST_BUSY during the self-test");

    windows = '{16'h1000, 16'h11FF, 16'h2000, 16'h20FF, 16'h2100, 16'h4000, 16'h7FFF};
    foreach (windows[i]) begin
      spi_read_status(windows[i], STATUS_BUSY, got);
      if (got !== 16'h0000)
        fail($sformatf("window read of 0x%04h during the self-test gave data 0x%04h", windows[i], got));
    end
    dropped_addresses = '{16'h1003, 16'h2005, 16'h2105, 16'h4010};
    dropped_data = '{16'h1234, 16'h00C3, 16'h003C, 16'hBEEF};
    foreach (dropped_addresses[i])
      spi_write_status(dropped_addresses[i], dropped_data[i], STATUS_BUSY);
    spi_write(ADDR_CTRL, (ctrl_value & ~CTRL_DP_RST) | CTRL_LOG_EN);
    check_read(ADDR_CTRL, ctrl_value | CTRL_LOG_EN, 16'hFFFF, "CTRL after a refused reset release");
    ctrl_value = ctrl_value | CTRL_LOG_EN;
    check_read(ADDR_STATUS, 16'h0408, 16'h040F, "RST_REFUSED and BIST_BUSY during the self-test");
    spi_write(ADDR_CTRL, ctrl_value | CTRL_BIST_START);
    check_read(ADDR_STATUS, 16'h000C, 16'h000F, "a second start during the self-test is refused");
    check_read(ADDR_IRQ_ENABLE, 16'h0001, 16'hFFFF, "register read during the self-test");
    irq_quiet = 1'b0;

    wait_until(started_ps + (MARCH_CYCLES + 4100) * period_ps);
    if (done_ps == NEVER)
      fail("irq never rose for BIST_DONE");
    else begin
      busy_cycles = (done_ps - started_ps) / period_ps;
      $display("self-test: irq %0d cycles after the start", busy_cycles);
      if (busy_cycles < MARCH_CYCLES || busy_cycles > MARCH_CYCLES + 120)
        fail($sformatf("self-test took %0d cycles, expected about %0d", busy_cycles, MARCH_CYCLES));
    end
    check_read(ADDR_STATUS, 16'h0405, 16'h040F, "STATUS after the self-test");
    check_read(ADDR_BIST_RESULT, 16'h0000, 16'hFFFF, "BIST_RESULT after the self-test");
    check_read(ADDR_CTRL, ctrl_value, 16'hFFFF, "CTRL after the self-test");
    if (irq !== 1'b1)
      fail("irq low with BIST_DONE set and enabled");
    foreach (dropped_addresses[i]) begin
      spi_read(dropped_addresses[i], got);
      if (got === (dropped_data[i] & (dropped_addresses[i][13] ? 16'h00FF : 16'hFFFF)))
        fail($sformatf("window write to 0x%04h during the self-test was not dropped", dropped_addresses[i]));
    end
    spi_write(ADDR_STATUS, 16'hFFFF);
    check_read(ADDR_STATUS, 16'h0000, 16'hF7FF, "STATUS cleared after the self-test");
    if (irq !== 1'b0)
      fail("irq still set after clearing BIST_DONE");

    // RELOAD AND RUN
    spi_write(16'h2005, 16'h0077);
    spi_write(16'h2105, 16'h0088);
    spi_write(16'h4010, 16'h1234);
    check_read(16'h2005, 16'h0077, 16'hFFFF, "outbound buffer after the self-test");
    check_read(16'h2105, 16'h0088, 16'hFFFF, "inbound buffer after the self-test");
    check_read(16'h4010, 16'h1234, 16'hFFFF, "history after the self-test");
    spi_write(ADDR_LOG_DIV, 16'd16);
    load_probe_tables();
    starts = stream_starts;
    release_datapath(ctrl_value & ~CTRL_DP_RST, 1'b1);
    wait_stream_restart(starts, t0_ps + 80 * period_ps);
    check_after_probe();
    for (int entry = 0; entry < 3; entry++) begin
      check_read(16'h4000 | 16'(entry << 4), 16'((entry + 1) * 16 - 1), 16'hFFFF, "history timestamp after the self-test");
      check_read(16'h4001 | 16'(entry << 4), 16'h0000, 16'hFFFF, "history timestamp after the self-test");
    end
  endtask

  // SELF-TEST WITH PLANTED FAULTS
  // Faults are planted in the macro models through their control package. Two passes with complementary
  // fault sets show every macro failing once and passing once.
  localparam int FAULT_DATA_BIT = 5;
  localparam int FAULT_ADDRESS_LINE = 2;

  typedef enum int {NO_FAULT, DATA_AT_0, DATA_AT_1, ADDRESS_AT_0, ADDRESS_AT_1} macro_fault_t;

  task automatic plant_faults(input macro_fault_t faults [8]);
    foreach (faults[m]) begin
      sram_fault_pkg::data_stuck_0[m] = '0;
      sram_fault_pkg::data_stuck_1[m] = '0;
      sram_fault_pkg::address_stuck_0[m] = '0;
      sram_fault_pkg::address_stuck_1[m] = '0;
      case (faults[m])
        DATA_AT_0: sram_fault_pkg::data_stuck_0[m][FAULT_DATA_BIT] = 1'b1;
        DATA_AT_1: sram_fault_pkg::data_stuck_1[m][FAULT_DATA_BIT] = 1'b1;
        ADDRESS_AT_0: sram_fault_pkg::address_stuck_0[m][FAULT_ADDRESS_LINE] = 1'b1;
        ADDRESS_AT_1: sram_fault_pkg::address_stuck_1[m][FAULT_ADDRESS_LINE] = 1'b1;
        default: ;
      endcase
    end
  endtask

  task automatic run_bist_faults();
    localparam int MARCH_CYCLES = 2 * 10 * 1024;
    macro_fault_t fault_sets [2][8];
    macro_fault_t none [8];
    logic [7:0] expected;
    longint started_ps;
    int omitted;
    deadline_ps = 64'd1_000_000_000;
    omitted = bad_expectation == "planted_fault" ? 0 : -1;
    chip_reset();
    spi_write(ADDR_IRQ_ENABLE, 16'h0000);
    if (sram_fault_pkg::unknown_models != 0)
      fail($sformatf("%0d macro models sit at an unknown place", sram_fault_pkg::unknown_models));
    foreach (sram_fault_pkg::models[m])
      if (sram_fault_pkg::models[m] != 1)
        fail($sformatf("macro %0d has %0d models, expected 1", m, sram_fault_pkg::models[m]));

    fault_sets = '{'{DATA_AT_0, DATA_AT_1, NO_FAULT, NO_FAULT, ADDRESS_AT_1, NO_FAULT, DATA_AT_1, NO_FAULT},
                   '{NO_FAULT, NO_FAULT, DATA_AT_1, ADDRESS_AT_0, NO_FAULT, DATA_AT_0, NO_FAULT, ADDRESS_AT_1}};
    foreach (fault_sets[pass]) begin
      expected = '0;
      foreach (fault_sets[pass][m])
        expected[m] = fault_sets[pass][m] != NO_FAULT && m != omitted;
      plant_faults(fault_sets[pass]);
      spi_write(ADDR_STATUS, 16'hFFFF);
      spi_write(ADDR_CTRL, ctrl_value | CTRL_BIST_START);
      started_ps = last_write_effect_ps;
      check_status_bit(STATUS_BIST_BUSY, 1'b1, "BIST_BUSY during a self-test with planted faults");
      wait_until(started_ps + (MARCH_CYCLES + 200) * period_ps);
      check_read(ADDR_STATUS, {14'd0, expected != 8'd0, 1'b1}, 16'h000F,
                 $sformatf("STATUS after self-test pass %0d with planted faults", pass));
      check_read(ADDR_BIST_RESULT, 16'(expected), 16'hFFFF,
                 $sformatf("BIST_RESULT after self-test pass %0d with planted faults", pass));
      $display("self-test pass %0d: BIST_RESULT expected 0x%02h", pass, expected);
    end

    none = '{default: NO_FAULT};
    plant_faults(none);
  endtask

  // MAIN
  initial begin
    foreach (table_copy_valid[macro, w])
      table_copy_valid[macro][w] = 1'b0;
    foreach (mtx_edge_time[i])
      mtx_edge_time[i] = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 10.0;
    period_ps = longint'(period_ns * 1000.0);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (!$value$plusargs("bad_expectation=%s", bad_expectation))
      bad_expectation = "";
    // Chip select rises once after time zero, as the host's pull-up does at power-up: a two-state
    // simulator sets the SPI idle flag only on that edge, where the silicon follows the level.
    wait_until(1000);
    spi_cs_n = 1'b1;
    fork
      run_clock();
    join_none
    wait_cycles(3);
    checks_on = 1'b1;
    case (test_name)
      "workload", "echo", "fifo_phase_a", "fifo_phase_b", "fifo_phase_c": run_case(test_name);
      "telemetry": begin
        run_case("telemetry");
        run_telemetry_loop();
      end
      "fifo_phase": begin
        run_case("fifo_phase_a");
        run_case("fifo_phase_b");
        run_case("fifo_phase_c");
      end
      "resets": run_resets();
      "spi": run_spi();
      "bist": run_bist();
      "bist_faults": run_bist_faults();
      default: fail($sformatf("unknown run '%s'", test_name));
    endcase
    finish_run();
  end

endmodule

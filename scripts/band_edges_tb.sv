`timescale 1ns/1ps

// Receive-band saturation test. The host loads tilt index 0 of both tables with the centre tap alone
// at 1.0, sets a manual AGC gain of 1.0 and releases the datapath with the canceller at rest; the ADC
// words of tests/band_edges then put the receive filter's rounded sum on each side of both 12-bit
// limits, and mrx_data is compared in every cycle with the reference model's words. CORE_TAPS = 0
// drives the chip's pins; another value drives the ports of ifm_core built with that many canceller
// taps.
module band_edges_tb #(
  parameter int CORE_TAPS = 0
);

  localparam longint PERIOD_PS = 10000;
  localparam int MAX_CYCLES = 4096;
  localparam int MAX_MARKS = 64;
  localparam logic [15:0] ADDR_CTRL = 16'h0001;
  localparam logic [15:0] ADDR_SHADOW = 16'h1000;
  localparam logic [15:0] CTRL_DP_RST = 16'h0001;
  localparam logic [15:0] CTRL_TABLE_SWAP = 16'h0100;
  localparam logic [7:0] SPI_WRITE = 8'h02;
  localparam logic [7:0] SPI_READ = 8'h03;
  localparam logic [7:0] STATUS_READY = 8'h5A;

  // PINS
  logic clk_sample = 1'b0;
  logic [11:0] adc_data = 12'd0;
  logic adc_ovr = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic spi_sck = 1'b0;
  logic spi_cs_n = 1'b0;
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

  if (CORE_TAPS == 0) begin : g_chip
    jaufen_ifm dut (
      .clk_sample(clk_sample), .adc_data(adc_data), .adc_ovr(adc_ovr), .rst_n(rst_n), .test_mode(test_mode),
      .mrx_data(mrx_data), .mrx_clk(mrx_clk), .spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi),
      .dac_data(dac_data), .dac_clk(dac_clk), .spi_miso(spi_miso), .irq(irq), .alarm_n(alarm_n),
      .mtx_data(mtx_data), .mtx_clk(mtx_clk), .uart_rx(uart_rx), .uart_tx(uart_tx), .scan_en(scan_en)
    );
  end else begin : g_core
    ifm_core #(.CANCEL_TAPS(CORE_TAPS)) dut (
      .clk_sample(clk_sample), .adc_data(adc_data), .adc_ovr(adc_ovr), .rst_n(rst_n), .test_mode(test_mode),
      .mrx_data(mrx_data), .mrx_clk(mrx_clk), .spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi),
      .dac_data(dac_data), .dac_clk(dac_clk), .spi_miso(spi_miso), .irq(irq), .alarm_n(alarm_n),
      .mtx_data(mtx_data), .mtx_clk(mtx_clk), .uart_rx(uart_rx), .uart_tx(uart_tx), .scan_en(scan_en)
    );
  end

  // VECTORS
  logic [31:0] params [0:2];
  logic [31:0] cfg_words [0:15];
  logic [31:0] table_words [0:3];
  logic [11:0] stim_adc [0:MAX_CYCLES+63];
  logic [11:0] exp_mrx [0:MAX_CYCLES-1];
  logic [47:0] marks [0:MAX_MARKS-1];

  string label = "";
  string folder = "tests/band_edges";   // +folder= names another copy of the vectors
  int errors = 0;
  longint t0_ps = 0;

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

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %0d ns: %s", now_ps() / 1000, message);
  endfunction

  // Rising clk_sample edges at whole multiples of the period, from 10 ns.
  initial begin
    #(PERIOD_PS / 1000.0);
    forever begin
      clk_sample = 1'b1;
      #(PERIOD_PS / 2000.0);
      clk_sample = 1'b0;
      #(PERIOD_PS / 2000.0);
    end
  end

  // Watchdog: the whole run takes about 0.2 ms of simulated time.
  initial begin
    #5_000_000;
    $error("FAIL band-edges %s: watchdog at 5 ms", label);
    $finish;
  end

  // SPI HOST
  // A frame is 48 bits at 20 MHz: command, address, a status byte returned by the chip, data.
  task automatic spi_frame(input logic [7:0] command, input logic [15:0] address, input logic [15:0] data,
                           output logic [7:0] status, output logic [15:0] read_data);
    logic [47:0] outgoing;
    logic [47:0] incoming;
    longint start;
    outgoing = {command, address, 8'h00, data};
    incoming = '0;
    start = now_ps();
    spi_cs_n = 1'b0;
    spi_mosi = outgoing[47];
    for (int i = 1; i <= 48; i++) begin
      wait_until(start + 25000 + 50000 * (i - 1));
      incoming = {incoming[46:0], spi_miso};
      spi_sck = 1'b1;
      wait_until(start + 50000 * i);
      spi_sck = 1'b0;
      spi_mosi = i < 48 ? outgoing[47-i] : 1'b1;
    end
    wait_until(start + 50000 * 48 + 25000);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    status = incoming[23:16];
    read_data = incoming[15:0];
    wait_until(now_ps() + 50000);
  endtask

  // Frames start 3 ns after a clk_sample edge.
  task automatic spi_align();
    wait_until((now_ps() / PERIOD_PS + 1) * PERIOD_PS + 3000);
  endtask

  task automatic spi_write(input logic [15:0] address, input logic [15:0] data);
    logic [7:0] status;
    logic [15:0] unused;
    spi_align();
    spi_frame(SPI_WRITE, address, data, status, unused);
    if (status !== STATUS_READY)
      fail($sformatf("write 0x%04h: status byte 0x%02h", address, status));
  endtask

  task automatic spi_read(input logic [15:0] address, output logic [15:0] data);
    logic [7:0] status;
    spi_align();
    spi_frame(SPI_READ, address, 16'h0000, status, data);
    if (status !== STATUS_READY)
      fail($sformatf("read 0x%04h: status byte 0x%02h", address, status));
  endtask

  // Tilt index 0 of the shadow table, words 0 to 3, low half first.
  task automatic load_shadow_index0();
    for (int w = 0; w < 4; w++) begin
      spi_write(ADDR_SHADOW + 16'(2 * w), table_words[w][15:0]);
      spi_write(ADDR_SHADOW + 16'(2 * w + 1), table_words[w][31:16]);
    end
  endtask

  task automatic swap_tables_in_reset();
    logic [15:0] value;
    spi_write(ADDR_CTRL, CTRL_DP_RST | CTRL_TABLE_SWAP);
    value = CTRL_TABLE_SWAP;
    for (int attempt = 0; attempt < 8 && value[8] !== 1'b0; attempt++)
      spi_read(ADDR_CTRL, value);
    if (value[8] !== 1'b0)
      fail("TABLE_SWAP still pending with the datapath in reset");
  endtask

  // Releases the datapath and finds cycle 0, the third clk_sample edge after the write takes effect,
  // from the first rising mrx_clk.
  task automatic release_datapath(input logic [15:0] value);
    logic [7:0] status;
    logic [15:0] unused;
    longint cs_fall;
    longint predicted;
    bit found;
    spi_align();
    cs_fall = now_ps();
    predicted = ((cs_fall + 2375000) / PERIOD_PS + 3) * PERIOD_PS + 3 * PERIOD_PS;
    found = 1'b0;
    fork
      spi_frame(SPI_WRITE, ADDR_CTRL, value, status, unused);
      begin
        for (longint edge_ps = (cs_fall / PERIOD_PS + 1) * PERIOD_PS; edge_ps < predicted + 64 * PERIOD_PS && !found;
             edge_ps += PERIOD_PS) begin
          wait_until(edge_ps + 1000);
          if (mrx_clk === 1'b1) begin
            found = 1'b1;
            t0_ps = edge_ps;
          end
        end
      end
    join
    if (!found)
      fail("mrx_clk never rose after the datapath release");
    else if (t0_ps != predicted)
      fail($sformatf("cycle 0 at %0d ns, expected %0d ns", t0_ps / 1000, predicted / 1000));
    if (!found)
      t0_ps = predicted;
  endtask

  function automatic longint cycle_ps(input longint cycle);
    return t0_ps + cycle * PERIOD_PS;
  endfunction

  task automatic drive_adc(input longint cycles);
    for (longint k = 1; k < cycles + 64; k++) begin
      wait_until(cycle_ps(k) - PERIOD_PS / 2);
      adc_data = stim_adc[k];
    end
  endtask

  task automatic compare_mrx(input longint cycles);
    int wrong;
    int mark;
    logic signed [15:0] scaled;
    wrong = 0;
    mark = 0;
    for (longint n = 0; n < cycles; n++) begin
      wait_until(cycle_ps(n + 1) - 1000);
      if (mrx_data !== exp_mrx[n]) begin
        wrong++;
        fail($sformatf("mrx_data in cycle %0d is 0x%03h, expected 0x%03h", n, mrx_data, exp_mrx[n]));
      end
      if (mark < int'(params[2]) && longint'(marks[mark][47:32]) == n) begin
        scaled = marks[mark][31:16];
        $display("%s rounded receive sum %0d: mrx_data 0x%03h in cycle %0d, expected 0x%03h",
                 mrx_data === marks[mark][11:0] ? "ok   " : "WRONG", scaled, mrx_data, n, marks[mark][11:0]);
        if (exp_mrx[n] !== marks[mark][11:0])
          fail($sformatf("marks.hex and exp_mrx.hex disagree in cycle %0d", n));
        mark++;
      end
    end
    if (mark != int'(params[2]))
      fail($sformatf("%0d of %0d marked cycles were reached", mark, params[2]));
    $display("mrx_data: %0d of %0d cycles differ", wrong, cycles);
  endtask

  initial begin
    longint cycles;
    void'($value$plusargs("label=%s", label));
    void'($value$plusargs("folder=%s", folder));
    $readmemh({folder, "/params.hex"}, params);
    $readmemh({folder, "/cfg.hex"}, cfg_words);
    $readmemh({folder, "/table.hex"}, table_words);
    $readmemh({folder, "/stim_adc.hex"}, stim_adc);
    $readmemh({folder, "/exp_mrx.hex"}, exp_mrx);
    $readmemh({folder, "/marks.hex"}, marks);
    cycles = longint'(params[0]);
    if ($isunknown(params[0]) || $isunknown(params[2]) || cycles == 0 || cycles > MAX_CYCLES
        || params[1] == 0 || params[1] > 16 || params[2] == 0 || params[2] > MAX_MARKS) begin
      $error("FAIL band-edges %s: %s/params.hex is missing or holds sizes this bench cannot take", label, folder);
      $finish;
    end

    // Chip select rises once after time zero, as the host's pull-up does at power-up.
    #1 spi_cs_n = 1'b1;
    wait_until(5 * PERIOD_PS + 2300);
    rst_n = 1'b1;
    wait_until(now_ps() + 4 * PERIOD_PS);

    // With DP_RST still set: configuration, then tilt index 0 in both tables.
    for (int i = 0; i < int'(params[1]) - 1; i++)
      spi_write(cfg_words[i][31:16], cfg_words[i][15:0] | (cfg_words[i][31:16] == ADDR_CTRL ? CTRL_DP_RST : 16'h0));
    load_shadow_index0();
    swap_tables_in_reset();
    load_shadow_index0();
    if (cfg_words[params[1] - 1][31:16] != ADDR_CTRL || cfg_words[params[1] - 1][0] != 1'b0)
      fail("cfg.hex must end with the CTRL write that clears DP_RST");

    fork
      release_datapath(cfg_words[params[1] - 1][15:0]);
      begin
        wait (t0_ps != 0);
        fork
          drive_adc(cycles);
          compare_mrx(cycles);
        join
      end
    join

    if (errors == 0)
      $display("PASS band-edges %s: mrx_data matches the model in all %0d cycles, %0d marked sums at the limits",
               label, cycles, params[2]);
    else
      $error("FAIL band-edges %s: %0d errors", label, errors);
    $finish;
  end

endmodule

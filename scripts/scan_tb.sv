`timescale 1ns/1ps

module scan_tb;

  `include "scan_chains.svh"

  localparam int RESET_CYCLES = 4;
  localparam int MARKER_BITS = 6;
  localparam logic [MARKER_BITS-1:0] MARKER = 6'b111010;   // first bit on the left
  localparam int PATTERN_BITS = MARKER_BITS + 64;

  // CHIP PINS
  logic clk_sample = 1'b0;
  logic [11:0] adc_data = 12'd0;
  logic adc_ovr = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b0;
  logic spi_sck = 1'b0;
  logic spi_cs_n = 1'b1;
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

  // PATTERN
  logic pattern [PATTERN_BITS];

  function automatic logic scan_in(int cycle);
    if (cycle < 0 || cycle >= PATTERN_BITS) return 1'b0;
    return pattern[cycle];
  endfunction

  // MACRO ENABLES
  // Test mode holds A_MEN, A_BIST_MEN and A_BIST_EN of every macro low, so that shift never moves
  // A_BIST_EN around an access.
  int enable_faults = 0;
  bit enable_reported [MACRO_COUNT][3];

  task automatic check_enables();
    for (int m = 0; m < MACRO_COUNT; m++) begin
      for (int j = 0; j < 3; j++) begin
        logic value = macro_enables[3 * MACRO_COUNT - 1 - (3 * m + j)];
        if (value !== 1'b0) begin
          enable_faults++;
          if (!enable_reported[m][j]) begin
            enable_reported[m][j] = 1'b1;
            $display("%t: %s %s is %b in test mode", $realtime, MACRO_NAMES[m], MACRO_PINS[j], value);
          end
        end
      end
    end
  endtask

  always @(macro_enables) check_enables();

  // SHIFT
  int max_shifts = 0;
  int cycles;
  logic captured [CHAIN_COUNT][$];

  task automatic shift_cycle(int cycle);
    clk_sample = 1'b1;
    #(INPUT_DELAY_NS);
    for (int k = 0; k < CHAIN_COUNT; k++) adc_data[k] = scan_in(cycle);
    #(SHIFT_PERIOD_NS / 2 - INPUT_DELAY_NS);
    clk_sample = 1'b0;
    #(SHIFT_PERIOD_NS / 2 - SAMPLE_ADVANCE_NS);
    for (int k = 0; k < CHAIN_COUNT; k++) captured[k].push_back(dac_data[k]);
    check_enables();
    #(SAMPLE_ADVANCE_NS);
  endtask

  // CHECK ONE CHAIN
  // The pattern must leave after exactly the traced number of shifts, behind reset zeros only.
  function automatic int arrival(int k);
    for (int shift = 0; shift + PATTERN_BITS <= cycles; shift++) begin
      bit match = 1'b1;
      for (int i = 0; i < PATTERN_BITS && match; i++) begin
        match = (captured[k][shift + i] === (pattern[i] ^ logic'(CHAIN_INVERTED[k])));
      end
      if (match) return shift;
    end
    return -1;
  endfunction

  function automatic bit check_chain(int k);
    int expected = CHAIN_SHIFTS[k];
    int seen = arrival(k);
    int unknown = 0;
    for (int c = 0; c < cycles; c++) unknown += $isunknown(captured[k][c]);
    if (expected < 0 && seen < 0) begin
      $display("chain %0d: broken in the netlist, and the pattern never came out whole", k);
      return 1'b0;
    end
    if (expected < 0) begin
      $display("chain %0d: broken in the netlist, yet the pattern came out after %0d shifts", k, seen);
      return 1'b0;
    end
    if (seen < 0) begin
      $display("chain %0d: the pattern never came out whole on dac_data[%0d] in %0d shifts (%0d unknown samples)",
               k, k, cycles, unknown);
      return 1'b0;
    end
    if (seen != expected) begin
      $display("chain %0d: the pattern came out after %0d shifts, the netlist gives %0d (%0d flops)",
               k, seen, expected, CHAIN_FLOPS[k]);
      return 1'b0;
    end
    for (int c = 0; c < seen; c++) begin
      if (captured[k][c] !== logic'(CHAIN_INVERTED[k])) begin
        $display("chain %0d: shift %0d before the pattern gave %b, not the reset value", k, c, captured[k][c]);
        return 1'b0;
      end
    end
    $display("chain %0d: %0d flops, pattern out intact after %0d shifts", k, CHAIN_FLOPS[k], seen);
    return 1'b1;
  endfunction

  // RUN
  // Reset first, so that every flop holds 0 and anything read ahead of the pattern is known.
  initial begin
    automatic int failed = 0;
    $timeformat(-9, 1, " ns", 0);
    for (int i = 0; i < PATTERN_BITS; i++) begin
      pattern[i] = (i < MARKER_BITS) ? MARKER[MARKER_BITS - 1 - i] : (((i - MARKER_BITS) % 4) >= 2);
    end
    // Shift for twice the traced length, so that a chain longer than its trace still shows its pattern.
    foreach (CHAIN_SHIFTS[k]) max_shifts = (CHAIN_SHIFTS[k] > max_shifts) ? CHAIN_SHIFTS[k] : max_shifts;
    foreach (CHAIN_FLOPS[k]) max_shifts = (2 * CHAIN_FLOPS[k] > max_shifts) ? 2 * CHAIN_FLOPS[k] : max_shifts;
    cycles = max_shifts + PATTERN_BITS + 8;

    repeat (RESET_CYCLES) begin
      #(SHIFT_PERIOD_NS / 2) clk_sample = 1'b1;
      #(SHIFT_PERIOD_NS / 2) clk_sample = 1'b0;
    end
    rst_n = 1'b1;
    scan_en = 1'b1;
    #(SHIFT_PERIOD_NS / 2);

    for (int c = 0; c < cycles; c++) shift_cycle(c);

    for (int k = 0; k < CHAIN_COUNT; k++) begin
      if (!check_chain(k)) failed++;
    end
    if (enable_faults == 0) begin
      $display("macro enables: low on all %0d macros throughout", MACRO_COUNT);
    end
    if (failed != 0 || enable_faults != 0) begin
      $error("FAIL scan-shift: %0d of %0d chains failed, %0d samples of macro enables not low",
             failed, CHAIN_COUNT, enable_faults);
    end else begin
      $display("PASS scan-shift: %0d chains shift a %0d-bit pattern intact in %0d cycles",
               CHAIN_COUNT, PATTERN_BITS, cycles);
    end
    $finish;
  end

endmodule

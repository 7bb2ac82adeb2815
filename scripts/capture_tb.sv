`timescale 1ns/1ps

module capture_tb;

  `include "capture_flops.svh"

  localparam real PERIOD_NS = 50.0;
  localparam int REPORT_LIMIT = 20;

  // CHIP PINS, SHARED BY BOTH NETLISTS
  logic clk_sample = 1'b0;
  logic [11:0] adc_data = 12'd0;
  logic adc_ovr = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic spi_sck = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic [11:0] mtx_data = 12'd0;
  logic mtx_clk = 1'b0;
  logic uart_rx = 1'b1;

  wire [11:0] base_mrx_data, eco_mrx_data;
  wire [11:0] base_dac_data, eco_dac_data;
  wire base_mrx_clk, eco_mrx_clk;
  wire base_dac_clk, eco_dac_clk;
  wire base_spi_miso, eco_spi_miso;
  wire base_irq, eco_irq;
  wire base_alarm_n, eco_alarm_n;
  wire base_uart_tx, eco_uart_tx;

  jaufen_ifm base (
    .clk_sample(clk_sample),
    .adc_data(adc_data),
    .adc_ovr(adc_ovr),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .mrx_data(base_mrx_data),
    .mrx_clk(base_mrx_clk),
    .spi_sck(spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .dac_data(base_dac_data),
    .dac_clk(base_dac_clk),
    .spi_miso(base_spi_miso),
    .irq(base_irq),
    .alarm_n(base_alarm_n),
    .mtx_data(mtx_data),
    .mtx_clk(mtx_clk),
    .uart_rx(uart_rx),
    .uart_tx(base_uart_tx),
    .scan_en(scan_en)
  );

  jaufen_ifm_eco eco (
    .clk_sample(clk_sample),
    .adc_data(adc_data),
    .adc_ovr(adc_ovr),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .mrx_data(eco_mrx_data),
    .mrx_clk(eco_mrx_clk),
    .spi_sck(spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .dac_data(eco_dac_data),
    .dac_clk(eco_dac_clk),
    .spi_miso(eco_spi_miso),
    .irq(eco_irq),
    .alarm_n(eco_alarm_n),
    .mtx_data(mtx_data),
    .mtx_clk(mtx_clk),
    .uart_rx(uart_rx),
    .uart_tx(eco_uart_tx),
    .scan_en(scan_en)
  );

  // RANDOM STATE
  // A generator of its own (xorshift64), so that a seed gives the same state in every simulator.
  // The seed is spread over all 64 bits first (splitmix64), because xorshift keeps seeds that
  // differ in a few low bits alike for many draws.
  longint unsigned random_state;

  function automatic longint unsigned spread_seed(int seed);
    longint unsigned z = longint'(seed) + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic bit random_bit();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[32];
  endfunction

  task automatic clock_pulse();
    #(PERIOD_NS / 2) clk_sample = 1'b1;
    #(PERIOD_NS / 2) clk_sample = 1'b0;
  endtask

  // CLOCK PULSES SEEN BY THE READ REGISTER
  int base_read_pulses = 0;
  int eco_read_pulses = 0;
  always @(posedge base_read_clock) base_read_pulses++;
  always @(posedge eco_read_clock) eco_read_pulses++;

  // SEEDS
  // Deposit: every scan flop's data input is forced to the drawn value for one clock pulse with
  // scan_en high, which opens every clock gate. Capture: scan_en low and one more pulse.
  int failures = 0;
  int compared = 0;
  int unknown;
  int differing;
  int not_deposited;
  logic [READ_BITS-1:0] base_value;
  logic [READ_BITS-1:0] eco_value;

  initial begin
    int first_seed = 1;
    int rounds = 8;
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("first_seed=%d", first_seed));
    void'($value$plusargs("rounds=%d", rounds));

    for (int seed = first_seed; seed < first_seed + rounds; seed++) begin
      unknown = 0;
      differing = 0;
      not_deposited = 0;

      // Draw the state and the data pins
      random_state = spread_seed(seed);
      for (int i = 0; i < FLOP_COUNT; i++) deposit_value[i] = random_bit();
      for (int i = 0; i < FIXED_COUNT; i++) deposit_value[FIXED_INDEX[i]] = FIXED_VALUE[i];
      for (int m = 0; m < MACRO_COUNT; m++) begin
        macro_value[m] = '0;
        for (int i = 0; i < MACRO_WIDTH[m]; i++) macro_value[m][i] = random_bit();
      end
      for (int i = 0; i < 12; i++) adc_data[i] = random_bit();
      for (int i = 0; i < 12; i++) mtx_data[i] = random_bit();
      adc_ovr = random_bit();
      spi_cs_n = random_bit();
      spi_mosi = random_bit();
      uart_rx = random_bit();

      // Deposit
      scan_en = 1'b1;
      force_macros();
      force_state();
      clock_pulse();
      #1;
      release_state();
      for (int i = 0; i < FLOP_COUNT; i++) begin
        if (base_q[i] !== deposit_value[i] || eco_q[i] !== deposit_value[i]) begin
          if (not_deposited < REPORT_LIMIT) begin
            $display("seed %0d: %s holds %b in the release and %b in revision B, not the deposited %b",
                     seed, FLOP_NAMES[i], base_q[i], eco_q[i], deposit_value[i]);
          end
          not_deposited++;
        end
      end
      for (int i = 0; i < NEW_FLOP_COUNT; i++) begin
        if (new_q[i] !== 1'b1) begin
          $display("seed %0d: new flop %s holds %b, not 1", seed, NEW_FLOP_NAMES[i], new_q[i]);
          not_deposited++;
        end
      end

      // Capture
      #(PERIOD_NS / 2 - 1);
      scan_en = 1'b0;
      base_read_pulses = 0;
      eco_read_pulses = 0;
      clock_pulse();
      #(PERIOD_NS / 2);

      // Compare
      for (int i = 0; i < FLOP_COUNT; i++) begin
        unknown += $isunknown(base_q[i]);
        if (base_q[i] !== eco_q[i]) begin
          if (differing < REPORT_LIMIT) begin
            $display("seed %0d: %s captured %b in the release and %b in revision B", seed, FLOP_NAMES[i],
                     base_q[i], eco_q[i]);
          end
          differing++;
        end
      end
      base_value = base_read;
      eco_value = eco_read;
      release_macros();
      compared += FLOP_COUNT;
      $display("seed %0d: %0d scan flops compared, %0d differ, %0d unknown in the release; %s loaded %0d and %0d times, %h and %h",
               seed, FLOP_COUNT, differing, unknown, READ_REGISTER, base_read_pulses, eco_read_pulses,
               base_value, eco_value);
      if (not_deposited != 0) begin
        $display("seed %0d: the state was not deposited in %0d flops", seed, not_deposited);
      end
      if (base_read_pulses != 1 || eco_read_pulses != 1) begin
        $display("seed %0d: the capture did not load %s exactly once in each netlist", seed, READ_REGISTER);
      end
      if (differing != 0 || not_deposited != 0 || base_read_pulses != 1 || eco_read_pulses != 1) failures++;
    end

    if (failures != 0) begin
      $error("FAIL capture: %0d of %0d seeds differ or did not run as set, %0d scan flops a seed", failures, rounds,
             FLOP_COUNT);
    end else begin
      $display("PASS capture: %0d scan flops capture the same value in both netlists in each of %0d seeds (%0d compared)",
               FLOP_COUNT, rounds, compared);
    end
    $finish;
  end

endmodule

// Receive, telemetry and leakage band filters on the cancelled stream, with the leakage power meter.
module diplexer (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic signed [11:0] cancel_out,
  output logic signed [11:0] rx_band,
  output logic signed [11:0] tlm_band,
  output logic [15:0] leak_power
);

  // SIZES
  localparam int UNIQUE = ifm_pkg::DIPLEXER_UNIQUE;
  localparam int CENTRE = UNIQUE - 1;
  localparam int SHIFT = ifm_pkg::DIPLEXER_SHIFT;
  localparam int SUM_WIDTH = 25;                     // 2048 times the largest sum of |h|, 6648, plus rounding
  localparam int LEAD = 3;                           // line taps ahead of the first filter tap
  localparam int LINE_DEPTH = LEAD + ifm_pkg::DIPLEXER_TAPS;
  localparam logic [9:0] WINDOW_CLOSE = 10'd2;

  function automatic logic signed [SUM_WIDTH-1:0] band_sum(
    input logic signed [11:0] coefs [UNIQUE],
    input logic signed [12:0] folded [UNIQUE]
  );
    logic signed [SUM_WIDTH-1:0] sum;
    sum = SUM_WIDTH'(1) <<< (SHIFT - 1);
    for (int j = 0; j < UNIQUE; j++) begin
      sum = sum + SUM_WIDTH'(coefs[j]) * SUM_WIDTH'(folded[j]);
    end
    return sum;
  endfunction

  function automatic logic signed [11:0] saturate(input logic signed [SUM_WIDTH-1:0] sum);
    logic signed [SUM_WIDTH-SHIFT-1:0] scaled;
    scaled = (SUM_WIDTH - SHIFT)'(sum >>> SHIFT);
    if (scaled > 2047) begin
      return 12'sd2047;
    end else if (scaled < -2048) begin
      return -12'sd2048;
    end
    return scaled[11:0];
  endfunction

  // DELAY LINE AND FOLDING
  logic signed [11:0] line [LINE_DEPTH];
  logic signed [12:0] folded_q [UNIQUE];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < LINE_DEPTH; i++) begin
        line[i] <= '0;
      end
      for (int j = 0; j < UNIQUE; j++) begin
        folded_q[j] <= '0;
      end
    end else begin
      line[0] <= cancel_out;
      for (int i = 1; i < LINE_DEPTH; i++) begin
        line[i] <= line[i - 1];
      end
      for (int j = 0; j < CENTRE; j++) begin
        folded_q[j] <= 13'(line[LEAD + j]) + 13'(line[LINE_DEPTH - 1 - j]);
      end
      folded_q[CENTRE] <= 13'(line[LEAD + CENTRE]);
    end
  end

  // BAND SUMS
  logic signed [SUM_WIDTH-1:0] rx_sum_q;
  logic signed [SUM_WIDTH-1:0] tlm_sum_q;
  logic signed [SUM_WIDTH-1:0] leak_sum_q;
  logic signed [11:0] leak_band;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_sum_q <= '0;
      tlm_sum_q <= '0;
      leak_sum_q <= '0;
      rx_band <= '0;
      tlm_band <= '0;
      leak_band <= '0;
    end else begin
      rx_sum_q <= band_sum(ifm_pkg::DIPLEXER_RX, folded_q);
      tlm_sum_q <= band_sum(ifm_pkg::DIPLEXER_TLM, folded_q);
      leak_sum_q <= band_sum(ifm_pkg::DIPLEXER_LEAK, folded_q);
      rx_band <= saturate(rx_sum_q);
      tlm_band <= saturate(tlm_sum_q);
      leak_band <= saturate(leak_sum_q);
    end
  end

  // LEAKAGE POWER
  logic [22:0] leak_square;
  logic [22:0] leak_square_q;
  logic [32:0] leak_energy_q;
  logic [9:0] window_count_q;
  logic window_close;
  logic power_clk;

  assign leak_square = 23'(leak_band) * 23'(leak_band);

  // The count runs one ahead of the cycle number and the squares lag leak by one, so the
  // energy of window v is complete, and the next window starts, when the count reads 2.
  assign window_close = window_count_q == WINDOW_CLOSE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      leak_square_q <= '0;
      leak_energy_q <= '0;
      window_count_q <= '0;
    end else begin
      leak_square_q <= leak_square;
      if (window_close) begin
        leak_energy_q <= 33'(leak_square_q);
      end else begin
        leak_energy_q <= leak_energy_q + 33'(leak_square_q);
      end
      window_count_q <= window_count_q + 10'd1;
    end
  end

  cell_clock_gate u_power_gate (
    .clk_in(clk),
    .enable(window_close | ~rst_n),
    .test_enable(scan_en),
    .clk_out(power_clk)
  );

  always_ff @(posedge power_clk or negedge rst_n) begin
    if (!rst_n) begin
      leak_power <= '0;
    end else if (leak_energy_q[32]) begin
      leak_power <= 16'hffff;
    end else begin
      leak_power <= leak_energy_q[31:16];
    end
  end

endmodule

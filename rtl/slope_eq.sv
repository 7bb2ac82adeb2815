// Symmetric 15-tap cable slope equalizer on the receive band.
module slope_eq (
  input  logic clk,
  input  logic rst_n,
  input  logic signed [11:0] rx_band,
  input  logic [127:0] eq_coef_flat,
  output logic signed [11:0] eq_out
);

  // SIZES
  localparam int UNIQUE = 8;
  localparam int PAIRS = UNIQUE / 2;
  localparam int CENTRE = UNIQUE - 1;
  localparam int LINE_DEPTH = 2 * UNIQUE - 1;
  localparam int SHIFT = 14;
  localparam int PAIR_WIDTH = 30;                    // 2 * 4096 * 32768 = 2^28
  localparam int SUM_WIDTH = 31;                     // 7 * 4096 * 32768 + 2048 * 32768 < 2^30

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
      line[0] <= rx_band;
      for (int i = 1; i < LINE_DEPTH; i++) begin
        line[i] <= line[i - 1];
      end
      for (int j = 0; j < CENTRE; j++) begin
        folded_q[j] <= 13'(line[j]) + 13'(line[LINE_DEPTH - 1 - j]);
      end
      folded_q[CENTRE] <= 13'(line[CENTRE]);
    end
  end

  // PRODUCT PAIRS
  // The coefficients are read straight from the table register in the cycle they apply to.
  logic signed [15:0] coef [UNIQUE];
  logic signed [PAIR_WIDTH-1:0] pair_q [PAIRS];

  always_comb begin
    for (int j = 0; j < UNIQUE; j++) begin
      coef[j] = eq_coef_flat[16 * j +: 16];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < PAIRS; p++) begin
        pair_q[p] <= '0;
      end
    end else begin
      for (int p = 0; p < PAIRS; p++) begin
        pair_q[p] <= PAIR_WIDTH'(folded_q[2 * p]) * PAIR_WIDTH'(coef[2 * p]) + PAIR_WIDTH'(folded_q[2 * p + 1]) * PAIR_WIDTH'(coef[2 * p + 1]);
      end
    end
  end

  // SUM, SATURATION AND ALIGNMENT
  // The last stage only delays the result, so that eq(n) uses the coefficients of cycle n-4.
  logic signed [SUM_WIDTH-1:0] sum;
  logic signed [SUM_WIDTH-1:0] sum_q;
  logic signed [SUM_WIDTH-SHIFT-1:0] scaled;
  logic signed [11:0] limited_q;

  always_comb begin
    sum = SUM_WIDTH'(1) <<< (SHIFT - 1);
    for (int p = 0; p < PAIRS; p++) begin
      sum = sum + SUM_WIDTH'(pair_q[p]);
    end
  end

  assign scaled = (SUM_WIDTH - SHIFT)'(sum_q >>> SHIFT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_q <= '0;
      limited_q <= '0;
      eq_out <= '0;
    end else begin
      sum_q <= sum;
      if (scaled > 2047) begin
        limited_q <= 12'sd2047;
      end else if (scaled < -2048) begin
        limited_q <= -12'sd2048;
      end else begin
        limited_q <= scaled[11:0];
      end
      eq_out <= limited_q;
    end
  end

endmodule

// Pilot tone level in eighths of a bit, from an integrate-and-dump quadrature mixer.
module pilot_detector (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic signed [11:0] rx_band,
  input  logic [23:0] freq,
  input  logic [3:0] dump_log2,
  output logic [7:0] level,
  output logic level_valid
);

  // SIZES
  localparam int PRODUCT_WIDTH = 21;                 // |rx * cos| <= 2048 * 511
  localparam int SUM_WIDTH = 35;                     // up to 2^14 products
  localparam int MAGNITUDE_WIDTH = 20;               // |I| and |Q| stay below 2^20
  localparam int LEVEL_INPUT_WIDTH = 21;             // max + min / 2

  // Reset to -2 so that the count equals the sample number while its product is added.
  localparam logic [13:0] COUNT_START = 14'h3ffe;

  // NCO
  logic [23:0] phase_q;
  logic signed [9:0] cos_q;
  logic signed [9:0] sin_q;

  // The phase register holds p(n+1) in cycle n, so the table registers hold cos(n) and sin(n).
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= '0;
      cos_q <= '0;
      sin_q <= '0;
    end else begin
      phase_q <= phase_q + freq;
      cos_q <= ifm_pkg::COS_LUT[phase_q[23:18]];
      sin_q <= ifm_pkg::COS_LUT[phase_q[23:18] - 6'd16];
    end
  end

  // MIXER AND INTEGRATOR
  logic [3:0] dump;
  logic [13:0] window_mask;
  logic [13:0] count_q;
  logic window_start;
  logic window_seen_q;
  logic signed [PRODUCT_WIDTH-1:0] i_product_q;
  logic signed [PRODUCT_WIDTH-1:0] q_product_q;
  logic signed [SUM_WIDTH-1:0] i_sum_q;
  logic signed [SUM_WIDTH-1:0] q_sum_q;

  always_comb begin
    if (dump_log2 < 4'd4) begin
      dump = 4'd4;
    end else if (dump_log2 > 4'd14) begin
      dump = 4'd14;
    end else begin
      dump = dump_log2;
    end
  end

  assign window_mask = ~(14'h3fff << dump);
  assign window_start = (count_q & window_mask) == '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= COUNT_START;
      window_seen_q <= 1'b0;
      i_product_q <= '0;
      q_product_q <= '0;
      i_sum_q <= '0;
      q_sum_q <= '0;
    end else begin
      count_q <= count_q + 14'd1;
      window_seen_q <= window_seen_q | window_start;
      i_product_q <= PRODUCT_WIDTH'(rx_band * cos_q);
      q_product_q <= PRODUCT_WIDTH'(rx_band * sin_q);
      if (window_start) begin
        i_sum_q <= SUM_WIDTH'(i_product_q);
        q_sum_q <= SUM_WIDTH'(q_product_q);
      end else begin
        i_sum_q <= i_sum_q + SUM_WIDTH'(i_product_q);
        q_sum_q <= q_sum_q + SUM_WIDTH'(q_product_q);
      end
    end
  end

  // RESULT PIPELINE
  // The first window start closes no window, so it is held back by window_seen_q.
  logic dump_valid;
  logic magnitude_valid_q;
  logic order_valid_q;
  logic sum_valid_q;
  logic dump_clk;
  logic order_clk;
  logic sum_clk;
  logic level_clk;
  logic signed [SUM_WIDTH-1:0] i_scaled;
  logic signed [SUM_WIDTH-1:0] q_scaled;
  logic [MAGNITUDE_WIDTH-1:0] i_magnitude_q;
  logic [MAGNITUDE_WIDTH-1:0] q_magnitude_q;
  logic [MAGNITUDE_WIDTH-1:0] larger_q;
  logic [MAGNITUDE_WIDTH-1:0] smaller_q;
  logic [LEVEL_INPUT_WIDTH-1:0] magnitude_q;

  assign dump_valid = window_start & window_seen_q;
  assign i_scaled = i_sum_q >>> dump;
  assign q_scaled = q_sum_q >>> dump;

  cell_clock_gate u_dump_gate (
    .clk_in(clk),
    .enable(dump_valid | ~rst_n),
    .test_enable(scan_en),
    .clk_out(dump_clk)
  );

  cell_clock_gate u_order_gate (
    .clk_in(clk),
    .enable(magnitude_valid_q | ~rst_n),
    .test_enable(scan_en),
    .clk_out(order_clk)
  );

  cell_clock_gate u_sum_gate (
    .clk_in(clk),
    .enable(order_valid_q | ~rst_n),
    .test_enable(scan_en),
    .clk_out(sum_clk)
  );

  cell_clock_gate u_level_gate (
    .clk_in(clk),
    .enable(sum_valid_q | ~rst_n),
    .test_enable(scan_en),
    .clk_out(level_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_valid_q <= 1'b0;
      order_valid_q <= 1'b0;
      sum_valid_q <= 1'b0;
      level_valid <= 1'b0;
    end else begin
      magnitude_valid_q <= dump_valid;
      order_valid_q <= magnitude_valid_q;
      sum_valid_q <= order_valid_q;
      level_valid <= sum_valid_q;
    end
  end

  always_ff @(posedge dump_clk or negedge rst_n) begin
    if (!rst_n) begin
      i_magnitude_q <= '0;
      q_magnitude_q <= '0;
    end else begin
      i_magnitude_q <= i_scaled[SUM_WIDTH-1] ? MAGNITUDE_WIDTH'(-i_scaled) : MAGNITUDE_WIDTH'(i_scaled);
      q_magnitude_q <= q_scaled[SUM_WIDTH-1] ? MAGNITUDE_WIDTH'(-q_scaled) : MAGNITUDE_WIDTH'(q_scaled);
    end
  end

  always_ff @(posedge order_clk or negedge rst_n) begin
    if (!rst_n) begin
      larger_q <= '0;
      smaller_q <= '0;
    end else if (i_magnitude_q > q_magnitude_q) begin
      larger_q <= i_magnitude_q;
      smaller_q <= q_magnitude_q;
    end else begin
      larger_q <= q_magnitude_q;
      smaller_q <= i_magnitude_q;
    end
  end

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_q <= '0;
    end else begin
      magnitude_q <= LEVEL_INPUT_WIDTH'(larger_q) + LEVEL_INPUT_WIDTH'(smaller_q >> 1);
    end
  end

  // LOG2 IN EIGHTHS
  // The magnitude stays below 2^21, so the level stays below 168 and never reaches the limit of 255.
  logic [4:0] exponent;
  logic [2:0] fraction;

  always_comb begin
    exponent = '0;
    for (int b = 1; b < LEVEL_INPUT_WIDTH; b++) begin
      if (magnitude_q[b]) begin
        exponent = 5'(b);
      end
    end
  end

  assign fraction = 3'({magnitude_q, 3'b000} >> exponent);

  always_ff @(posedge level_clk or negedge rst_n) begin
    if (!rst_n) begin
      level <= '0;
    end else if (magnitude_q == '0) begin
      level <= '0;
    end else begin
      level <= {exponent, fraction};
    end
  end

endmodule

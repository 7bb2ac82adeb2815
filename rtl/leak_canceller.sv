// Sign-error LMS canceller that removes our own transmit leakage from the captured ADC stream.
module leak_canceller #(
  parameter int TAPS = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic signed [11:0] adc_sample,
  input  logic signed [11:0] dac_word,
  input  logic [4:0] bulk_delay,
  input  logic [3:0] mu_shift,
  input  logic adapt_en,
  output logic signed [11:0] cancel_out,
  output logic [10*16-1:0] coef_flat
);

  // Rows left after some levels of 3:2 compression
  function automatic int compressed_rows(int rows, int levels);
    int count;
    count = rows;
    for (int l = 0; l < levels; l++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int compressor_levels(int rows);
    int levels;
    levels = 0;
    while (compressed_rows(rows, levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  // SIZES
  localparam int LINE_DEPTH = 32;
  localparam int REFERENCE_TAPS = TAPS + 3;
  localparam int PRODUCT_WIDTH = 28;
  localparam int ERROR_WIDTH = 31;                   // exact for up to 15 taps
  localparam int ERROR_ROWS = TAPS + 2;
  localparam int ERROR_LEVELS = compressor_levels(ERROR_ROWS);
  localparam int ROUND_BIT = 14;
  localparam int HIGH_WIDTH = ERROR_WIDTH - ROUND_BIT;
  localparam int SIGN_COPIES = 2 * TAPS;

  // The tree adds only positive rows. The desired sample is offset by 2^11 and each product by
  // 2^27 and then inverted, which subtracts it, and ERROR_OFFSET takes all offsets out again.
  localparam logic [ERROR_WIDTH-1:0] ERROR_OFFSET = ERROR_WIDTH'(longint'(TAPS) * (1 - 2**27) - 2**26);

  // REFERENCE LINE
  logic signed [11:0] bulk_line [LINE_DEPTH];
  logic signed [11:0] tap [REFERENCE_TAPS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < LINE_DEPTH; i++) begin
        bulk_line[i] <= '0;
      end
      for (int k = 0; k < REFERENCE_TAPS; k++) begin
        tap[k] <= '0;
      end
    end else begin
      bulk_line[0] <= dac_word;
      for (int i = 1; i < LINE_DEPTH; i++) begin
        bulk_line[i] <= bulk_line[i - 1];
      end
      tap[0] <= bulk_line[bulk_delay];
      for (int k = 1; k < REFERENCE_TAPS; k++) begin
        tap[k] <= tap[k - 1];
      end
    end
  end

  // STAGE 1: TAP PRODUCTS
  logic signed [15:0] coef [TAPS];
  logic signed [PRODUCT_WIDTH-1:0] product_q [TAPS];
  logic signed [11:0] desired_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < TAPS; k++) begin
        product_q[k] <= '0;
      end
      desired_q <= '0;
    end else begin
      for (int k = 0; k < TAPS; k++) begin
        product_q[k] <= coef[k] * tap[k];
      end
      desired_q <= adc_sample;
    end
  end

  // STAGE 2: ERROR AS ONE CARRY-SAVE PAIR
  logic [ROUND_BIT:0] error_low;
  logic [ERROR_WIDTH-1:ROUND_BIT] error_sum_q;
  logic [ERROR_WIDTH-1:ROUND_BIT] error_carry_q;
  logic error_low_carry_q;

  // Wallace tree, rows past the live count stay zero
  for (genvar l = 0; l <= ERROR_LEVELS; l++) begin : g_error_level
    logic [ERROR_WIDTH-1:0] rows [ERROR_ROWS];
    if (l == 0) begin : g_inputs
      assign rows[0] = ERROR_WIDTH'({~desired_q[11], desired_q[10:0]}) << 15;
      for (genvar k = 0; k < TAPS; k++) begin : g_tap
        assign rows[k + 1] = ERROR_WIDTH'({product_q[k][27], ~product_q[k][26:0]});
      end
      assign rows[ERROR_ROWS - 1] = ERROR_OFFSET;
    end else begin : g_compress
      localparam int GROUPS = compressed_rows(ERROR_ROWS, l - 1) / 3;
      for (genvar g = 0; g < GROUPS; g++) begin : g_adder
        logic [ERROR_WIDTH-1:0] a;
        logic [ERROR_WIDTH-1:0] b;
        logic [ERROR_WIDTH-1:0] c;
        assign a = g_error_level[l - 1].rows[3 * g];
        assign b = g_error_level[l - 1].rows[3 * g + 1];
        assign c = g_error_level[l - 1].rows[3 * g + 2];
        assign rows[2 * g] = a ^ b ^ c;
        assign rows[2 * g + 1] = ((a & b) | (a & c) | (b & c)) << 1;
      end
      for (genvar r = 3 * GROUPS; r < ERROR_ROWS; r++) begin : g_pass
        assign rows[r - GROUPS] = g_error_level[l - 1].rows[r];
      end
      for (genvar r = ERROR_ROWS - GROUPS; r < ERROR_ROWS; r++) begin : g_idle
        assign rows[r] = '0;
      end
    end
  end

  // Only e >>> 14 is needed downstream, so the low bits are resolved here to a single carry.
  assign error_low = (ROUND_BIT + 1)'(g_error_level[ERROR_LEVELS].rows[0][ROUND_BIT-1:0]) + (ROUND_BIT + 1)'(g_error_level[ERROR_LEVELS].rows[1][ROUND_BIT-1:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_sum_q <= '0;
      error_carry_q <= '0;
      error_low_carry_q <= 1'b0;
    end else begin
      error_sum_q <= g_error_level[ERROR_LEVELS].rows[0][ERROR_WIDTH-1:ROUND_BIT];
      error_carry_q <= g_error_level[ERROR_LEVELS].rows[1][ERROR_WIDTH-1:ROUND_BIT];
      error_low_carry_q <= error_low[ROUND_BIT];
    end
  end

  // STAGE 3: ERROR AND SIGN
  logic [HIGH_WIDTH-1:0] error_high;
  logic signed [HIGH_WIDTH-1:0] error_high_q;

  assign error_high = error_sum_q + error_carry_q + HIGH_WIDTH'(error_low_carry_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_high_q <= '0;
    end else begin
      error_high_q <= error_high;
    end
  end

  // The sign reaches 13 update bits per tap, so each tap reads two copies of at most 7 loads.
  for (genvar i = 0; i < SIGN_COPIES; i++) begin : g_sign
    (* keep *) logic negative_q;
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        negative_q <= 1'b0;
      end else begin
        negative_q <= error_high[HIGH_WIDTH-1];
      end
    end
  end

  // STAGE 4: COEFFICIENT UPDATE
  logic coef_clk;

  cell_clock_gate u_coef_gate (
    .clk_in(clk),
    .enable(adapt_en | ~rst_n),
    .test_enable(scan_en),
    .clk_out(coef_clk)
  );

  for (genvar k = 0; k < TAPS; k++) begin : g_update
    logic signed [11:0] step;
    logic [11:0] step_signed;
    logic [16:0] coef_sum;
    logic signed [15:0] coef_next;

    assign step = tap[k + 3] >>> mu_shift;
    assign step_signed[5:0] = step[5:0] ^ {6{g_sign[2 * k].negative_q}};
    assign step_signed[11:6] = step[11:6] ^ {6{g_sign[2 * k + 1].negative_q}};
    assign coef_sum = {coef[k][15], coef[k]} + {{5{step_signed[11]}}, step_signed} + 17'(g_sign[2 * k + 1].negative_q);

    always_comb begin
      if (coef_sum[16] != coef_sum[15]) begin
        coef_next = coef_sum[16] ? 16'sh8000 : 16'sh7fff;
      end else begin
        coef_next = coef_sum[15:0];
      end
    end

    always_ff @(posedge coef_clk or negedge rst_n) begin
      if (!rst_n) begin
        coef[k] <= '0;
      end else begin
        coef[k] <= coef_next;
      end
    end
  end

  for (genvar k = 0; k < 10; k++) begin : g_coef_out
    if (k < TAPS) begin : g_used
      assign coef_flat[16 * k +: 16] = coef[k];
    end else begin : g_unused
      assign coef_flat[16 * k +: 16] = '0;
    end
  end

  // OUTPUT
  logic signed [HIGH_WIDTH:0] error_half_up;
  logic signed [HIGH_WIDTH-1:0] error_rounded;

  assign error_half_up = (HIGH_WIDTH + 1)'(error_high_q) + 1;
  assign error_rounded = HIGH_WIDTH'(error_half_up >>> 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cancel_out <= '0;
    end else if (error_rounded > 2047) begin
      cancel_out <= 12'sd2047;
    end else if (error_rounded < -2048) begin
      cancel_out <= -12'sd2048;
    end else begin
      cancel_out <= error_rounded[11:0];
    end
  end

endmodule

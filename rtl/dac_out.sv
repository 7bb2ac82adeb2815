// DAC word from the transmit sample and the telemetry carrier, with the forwarded DAC clock.
module dac_out (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [11:0] tx_sample,
  input  logic signed [11:0] carrier,
  output logic signed [11:0] dac_word,
  output logic        [11:0] dac_data,
  output logic               dac_clk
);

  localparam logic signed [12:0] SAMPLE_MAX = 13'sd2047;
  localparam logic signed [12:0] SAMPLE_MIN = -13'sd2048;

  logic signed [12:0] sum;
  logic signed [11:0] sum_limited;

  // SUM AND SATURATE
  assign sum = 13'(tx_sample) + 13'(carrier);

  always_comb begin
    if (sum > SAMPLE_MAX) begin
      sum_limited = 12'(SAMPLE_MAX);
    end else if (sum < SAMPLE_MIN) begin
      sum_limited = 12'(SAMPLE_MIN);
    end else begin
      sum_limited = sum[11:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dac_word <= '0;
    end else begin
      dac_word <= sum_limited;
    end
  end

  // PORT DELAY
  for (genvar i = 0; i < 12; i++) begin : g_data_delay
    cell_delay #(
      .STAGES (3)
    ) u_data_delay (
      .d (dac_word[i]),
      .q (dac_data[i])
    );
  end

  // FORWARDED CLOCK
  cell_clock_mux u_dac_clk_fwd (
    .clk0    (1'b0),
    .clk1    (1'b1),
    .sel     (clk),
    .clk_out (dac_clk)
  );

endmodule

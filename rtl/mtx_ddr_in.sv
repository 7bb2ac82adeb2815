// Double-data-rate capture of the modem transmit bus on both edges of mtx_clk.
module mtx_ddr_in (
  input  logic               clk,
  input  logic               rst_n,
  input  logic        [11:0] mtx_data,
  output logic signed [11:0] sample_even,
  output logic signed [11:0] sample_odd
);

  // RISING EDGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_even <= '0;
    end else begin
      sample_even <= mtx_data;
    end
  end

  // FALLING EDGE
  always_ff @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_odd <= '0;
    end else begin
      sample_odd <= mtx_data;
    end
  end

endmodule

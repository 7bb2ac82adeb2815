// Receive samples to the modem with the forwarded half-rate clock.
module mrx_ddr_out (
  input  logic clk,
  input  logic rst_n,
  input  logic signed [11:0] agc_out,
  output logic [11:0] mrx_data,
  output logic mrx_clk
);

  // OUTPUT REGISTERS
  logic [11:0] mrx_data_q;
  logic mrx_clk_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mrx_data_q <= '0;
      mrx_clk_q <= 1'b0;
    end else begin
      mrx_data_q <= agc_out;
      mrx_clk_q <= ~mrx_clk_q;
    end
  end

  // PINS
  for (genvar b = 0; b < 12; b++) begin : g_data
    cell_delay #(
      .STAGES(3)
    ) u_data_delay (
      .d(mrx_data_q[b]),
      .q(mrx_data[b])
    );
  end

  cell_clock_buf u_mrx_clk_buf (
    .clk_in(mrx_clk_q),
    .clk_out(mrx_clk)
  );

endmodule

// Receive gain from the cable loss or the manual setting, applied with rounding and saturation.
module agc (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic signed [11:0] eq_out,
  input  logic [7:0] loss,
  input  logic agc_manual,
  input  logic [11:0] agc_base,
  input  logic [7:0] agc_slope,
  input  logic [11:0] agc_gain,
  output logic signed [11:0] agc_out,
  output logic [11:0] gain_now
);

  // GAIN
  logic [11:0] loss_step;
  logic [12:0] gain_sum;
  logic [11:0] gain_next;
  logic gain_enable;
  logic gain_clk;

  assign loss_step = 12'(16'(loss * agc_slope) >> 4);
  assign gain_sum = 13'(agc_base) + 13'(loss_step);

  always_comb begin
    if (agc_manual) begin
      gain_next = agc_gain;
    end else if (gain_sum[12]) begin
      gain_next = 12'hfff;
    end else begin
      gain_next = gain_sum[11:0];
    end
  end

  // The gain register is clocked only when its value changes.
  assign gain_enable = gain_next != gain_now;

  cell_clock_gate u_gain_gate (
    .clk_in(clk),
    .enable(gain_enable | ~rst_n),
    .test_enable(scan_en),
    .clk_out(gain_clk)
  );

  always_ff @(posedge gain_clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_now <= '0;
    end else begin
      gain_now <= gain_next;
    end
  end

  // SCALING
  logic signed [12:0] gain_signed;
  logic signed [24:0] product_q;
  logic signed [16:0] scaled;

  assign gain_signed = {1'b0, gain_now};

  assign scaled = 17'((product_q + 25'sd128) >>> 8);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_q <= '0;
      agc_out <= '0;
    end else begin
      product_q <= eq_out * gain_signed;
      if (scaled > 2047) begin
        agc_out <= 12'sd2047;
      end else if (scaled < -2048) begin
        agc_out <= -12'sd2048;
      end else begin
        agc_out <= scaled[11:0];
      end
    end
  end

endmodule

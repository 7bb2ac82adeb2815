// Input registers for the ADC word and its over-range flag.
module adc_capture (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [11:0] adc_data,
  input  logic adc_ovr,
  output logic signed [11:0] adc_sample,
  output logic ovr_pulse,
  output logic [15:0] ovr_count
);

  // CAPTURE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adc_sample <= '0;
      ovr_pulse <= 1'b0;
    end else begin
      adc_sample <= adc_data;
      ovr_pulse <= adc_ovr;
    end
  end

  // OVER-RANGE COUNT
  logic count_enable;
  logic count_clk;

  assign count_enable = ovr_pulse & ~&ovr_count;

  cell_clock_gate u_count_gate (
    .clk_in(clk),
    .enable(count_enable | ~rst_n),
    .test_enable(scan_en),
    .clk_out(count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      ovr_count <= '0;
    end else begin
      ovr_count <= ovr_count + 16'd1;
    end
  end

endmodule

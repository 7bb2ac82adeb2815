// Cable loss, tilt and equalizer table index from the two pilot levels.
module cable_monitor (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [7:0] level_lo,
  input  logic [7:0] level_hi,
  input  logic level_valid,
  input  logic [7:0] loss_ref,
  input  logic [7:0] loss_alarm,
  input  logic signed [8:0] tilt_base,
  output logic [7:0] loss,
  output logic signed [8:0] tilt,
  output logic [5:0] tilt_index,
  output logic index_change,
  output logic alarm
);

  // LOSS AND TILT
  // Both levels are 0 to 255, so their difference already lies within -256 to 255.
  logic signed [8:0] loss_raw;
  logic level_clk;
  logic update_q;

  assign loss_raw = 9'(loss_ref) - 9'(level_hi);

  cell_clock_gate u_level_gate (
    .clk_in(clk),
    .enable(level_valid | ~rst_n),
    .test_enable(scan_en),
    .clk_out(level_clk)
  );

  always_ff @(posedge level_clk or negedge rst_n) begin
    if (!rst_n) begin
      loss <= '0;
      tilt <= '0;
    end else begin
      loss <= loss_raw[8] ? 8'd0 : loss_raw[7:0];
      tilt <= 9'(level_lo) - 9'(level_hi);
    end
  end

  // INDEX WITH HYSTERESIS
  logic signed [9:0] offset_tilt;
  logic [5:0] index_raw;
  logic index_move;
  logic index_clk;

  assign offset_tilt = 10'(tilt) - 10'(tilt_base);

  always_comb begin
    if (offset_tilt < 0) begin
      index_raw = '0;
    end else if (offset_tilt > 63) begin
      index_raw = 6'd63;
    end else begin
      index_raw = offset_tilt[5:0];
    end
  end

  assign index_move = update_q & ((7'(index_raw) > 7'(tilt_index) + 7'd1) | (7'(tilt_index) > 7'(index_raw) + 7'd1));

  cell_clock_gate u_index_gate (
    .clk_in(clk),
    .enable(index_move | ~rst_n),
    .test_enable(scan_en),
    .clk_out(index_clk)
  );

  always_ff @(posedge index_clk or negedge rst_n) begin
    if (!rst_n) begin
      tilt_index <= '0;
    end else begin
      tilt_index <= index_raw;
    end
  end

  // STROBES AND ALARM
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_q <= 1'b0;
      index_change <= 1'b0;
      alarm <= 1'b0;
    end else begin
      update_q <= level_valid;
      index_change <= index_move;
      if (update_q) begin
        alarm <= loss > loss_alarm;
      end
    end
  end

endmodule

// Per-macro BIST collar that applies the March commands and compares the registered read data.
module mbist_collar #(
  parameter int WIDTH     = 64,
  parameter int ADDR_BITS = 10
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 cmd_run,
  input  logic                 cmd_clear,
  input  logic                 cmd_en,
  input  logic                 cmd_valid,
  input  logic                 cmd_write,
  input  logic                 cmd_value,
  input  logic                 cmd_background,
  input  logic [9:0]           cmd_addr,
  input  logic [WIDTH-1:0]     dout,
  output logic                 bist_en,
  output logic                 bist_men,
  output logic                 bist_wen,
  output logic                 bist_ren,
  output logic [ADDR_BITS-1:0] bist_addr,
  output logic [WIDTH-1:0]     bist_din,
  output logic [WIDTH-1:0]     bist_bm,
  output logic                 fail
);

  logic             collar_clk;
  logic             in_range;
  logic             even_q;      // data on even bit positions
  logic             odd_q;       // data on odd bit positions
  logic             check_d1_q;
  logic             check_d2_q;
  logic             even_d1_q;
  logic             even_d2_q;
  logic             odd_d1_q;
  logic             odd_d2_q;
  logic [WIDTH-1:0] expected;

  // Smaller macros sit out the addresses above their depth.
  assign in_range = ((cmd_addr >> ADDR_BITS) == 10'd0);

  // The gate is open in reset so that its flops also take their reset in simulators that act on reset edges only.
  cell_clock_gate u_clock_gate (
    .clk_in(clk),
    .enable(cmd_run | ~rst_n),
    .test_enable(scan_en),
    .clk_out(collar_clk)
  );

  // MACRO PORT
  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en <= 1'b0;
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= '0;
      even_q <= 1'b0;
      odd_q <= 1'b0;
    end else begin
      bist_en <= cmd_en;
      bist_men <= cmd_valid & in_range;
      bist_wen <= cmd_valid & in_range & cmd_write;
      bist_ren <= cmd_valid & in_range & ~cmd_write;
      bist_addr <= cmd_addr[ADDR_BITS-1:0];
      even_q <= cmd_value ^ cmd_background;
      odd_q <= cmd_value;
    end
  end

  for (genvar i = 0; i < WIDTH; i++) begin : g_data
    assign bist_din[i] = (i % 2 == 0) ? even_q : odd_q;
    assign expected[i] = (i % 2 == 0) ? even_d2_q : odd_d2_q;
  end

  assign bist_bm = '1;

  // COMPARE
  // Read data reaches dout two cycles after the read, so the expected value follows it through two stages.
  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      check_d1_q <= 1'b0;
      check_d2_q <= 1'b0;
      even_d1_q <= 1'b0;
      even_d2_q <= 1'b0;
      odd_d1_q <= 1'b0;
      odd_d2_q <= 1'b0;
      fail <= 1'b0;
    end else begin
      check_d1_q <= bist_ren;
      check_d2_q <= check_d1_q;
      even_d1_q <= even_q;
      even_d2_q <= even_d1_q;
      odd_d1_q <= odd_q;
      odd_d2_q <= odd_d1_q;
      if (cmd_clear) begin
        fail <= 1'b0;
      end else if (check_d2_q && (dout != expected)) begin
        fail <= 1'b1;
      end
    end
  end

endmodule

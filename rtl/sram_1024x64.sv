// 1024-word by 64-bit single-port SRAM with its BIST port, clock gate and output register.
module sram_1024x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [9:0]  addr,
  input  logic [63:0] din,
  input  logic [63:0] bm,
  output logic [63:0] dout,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [9:0]  bist_addr,
  input  logic [63:0] bist_din,
  input  logic [63:0] bist_bm
);

  logic macro_clk;
  logic read_clk;
  logic macro_men;
  logic macro_bist_men;
  logic macro_bist_en;
  logic read_q;
  logic [63:0] macro_dout;

  // TEST MODE FORCING
  // Scan shift must never move A_BIST_EN around an access, so all three are held low.
  assign macro_men = men & ~test_mode;
  assign macro_bist_men = bist_men & ~test_mode;
  assign macro_bist_en = bist_en & ~test_mode;

  // MACRO CLOCK
  // One gate serves both clock pins because the macro times A_DOUT from A_CLK alone.
  cell_clock_gate u_clock_gate (
    .clk_in(clk),
    .enable(men | bist_men),
    .test_enable(scan_en),
    .clk_out(macro_clk)
  );

  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
    .A_CLK(macro_clk),
    .A_MEN(macro_men),
    .A_WEN(wen),
    .A_REN(ren),
    .A_ADDR(addr),
    .A_DIN(din),
    .A_DLY(1'b1),
    .A_DOUT(macro_dout),
    .A_BM(bm),
    .A_BIST_CLK(macro_clk),
    .A_BIST_EN(macro_bist_en),
    .A_BIST_MEN(macro_bist_men),
    .A_BIST_WEN(bist_wen),
    .A_BIST_REN(bist_ren),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN(bist_din),
    .A_BIST_BM(bist_bm)
  );

  // READ CAPTURE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= (macro_men & ren) | (macro_bist_men & bist_ren);
    end
  end

  // The output register is loaded through its own gate so that nothing sits between A_DOUT and the flops.
  // That gate is also open in reset, so that the flops take their reset in simulators that act on reset edges only.
  cell_clock_gate u_read_gate (
    .clk_in(clk),
    .enable(read_q | ~rst_n),
    .test_enable(scan_en),
    .clk_out(read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      dout <= '0;
    end else begin
      dout <= macro_dout;
    end
  end

endmodule

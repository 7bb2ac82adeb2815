// SRAM macro models: the kit's behavioural core behind pins at which the testbench can plant faults.

// FAULT CONTROLS
// Written by the testbench. A set bit of a stuck mask holds that read-data pin or address line at
// its level. Address faults act behind the macro's own BIST multiplexer, as a stuck row or column
// line would.
package sram_fault_pkg;

  localparam int MACROS = 8;

  logic [63:0] data_stuck_0 [MACROS] = '{default: '0};
  logic [63:0] data_stuck_1 [MACROS] = '{default: '0};
  logic [9:0] address_stuck_0 [MACROS] = '{default: '0};
  logic [9:0] address_stuck_1 [MACROS] = '{default: '0};
  int models [MACROS] = '{default: 0};
  int unknown_models = 0;

  // Macro number as in BIST_RESULT, from the model's own instance path.
  function automatic int macro_of(input string path);
    string names [MACROS];
    names = '{"u_hist_bank_0", "u_hist_bank_1", "u_hist_bank_2", "u_hist_bank_3",
              "u_tilt_table_0", "u_tilt_table_1", "u_tlm_buf_0", "u_tlm_buf_1"};
    for (int m = 0; m < MACROS; m++)
      for (int i = 0; i + names[m].len() <= path.len(); i++)
        if (path.substr(i, i + names[m].len() - 1) == names[m])
          return m;
    return -1;
  endfunction

endpackage

module sram_fault_core #(
  parameter int WIDTH = 64,
  parameter int ADDR_BITS = 10
) (
  input  wire                 A_CLK,
  input  wire                 A_MEN,
  input  wire                 A_WEN,
  input  wire                 A_REN,
  input  wire [ADDR_BITS-1:0] A_ADDR,
  input  wire [WIDTH-1:0]     A_DIN,
  input  wire                 A_DLY,
  output wire [WIDTH-1:0]     A_DOUT,
  input  wire [WIDTH-1:0]     A_BM,
  input  wire                 A_BIST_CLK,
  input  wire                 A_BIST_EN,
  input  wire                 A_BIST_MEN,
  input  wire                 A_BIST_WEN,
  input  wire                 A_BIST_REN,
  input  wire [ADDR_BITS-1:0] A_BIST_ADDR,
  input  wire [WIDTH-1:0]     A_BIST_DIN,
  input  wire [WIDTH-1:0]     A_BIST_BM
);

  int index = -1;
  logic [WIDTH-1:0] data_0;
  logic [WIDTH-1:0] data_1;
  logic [ADDR_BITS-1:0] address_0;
  logic [ADDR_BITS-1:0] address_1;
  wire [WIDTH-1:0] core_dout;

  initial begin
    index = sram_fault_pkg::macro_of($sformatf("%m"));
    if (index < 0)
      sram_fault_pkg::unknown_models++;
    else
      sram_fault_pkg::models[index]++;
  end

  always_comb begin
    data_0 = '0;
    data_1 = '0;
    address_0 = '0;
    address_1 = '0;
    if (index >= 0) begin
      data_0 = WIDTH'(sram_fault_pkg::data_stuck_0[index]);
      data_1 = WIDTH'(sram_fault_pkg::data_stuck_1[index]);
      address_0 = ADDR_BITS'(sram_fault_pkg::address_stuck_0[index]);
      address_1 = ADDR_BITS'(sram_fault_pkg::address_stuck_1[index]);
    end
  end

  assign A_DOUT = (core_dout & ~data_0) | data_1;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH(WIDTH),
    .P_ADDR_WIDTH(ADDR_BITS)
  ) i_SRAM_1P_behavioral_bm_bist (
    .A_CLK(A_CLK),
    .A_MEN(A_MEN),
    .A_WEN(A_WEN),
    .A_REN(A_REN),
    .A_ADDR((A_ADDR & ~address_0) | address_1),
    .A_DLY(A_DLY),
    .A_DIN(A_DIN),
    .A_DOUT(core_dout),
    .A_BM(A_BM),
    .A_BIST_CLK(A_BIST_CLK),
    .A_BIST_EN(A_BIST_EN),
    .A_BIST_MEN(A_BIST_MEN),
    .A_BIST_WEN(A_BIST_WEN),
    .A_BIST_REN(A_BIST_REN),
    .A_BIST_ADDR((A_BIST_ADDR & ~address_0) | address_1),
    .A_BIST_DIN(A_BIST_DIN),
    .A_BIST_BM(A_BIST_BM)
  );

endmodule

module RM_IHPSG13_1P_1024x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [9:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [9:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  sram_fault_core #(.WIDTH(64), .ADDR_BITS(10)) u_model (.*);

endmodule

module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM
);

  sram_fault_core #(.WIDTH(32), .ADDR_BITS(8)) u_model (.*);

endmodule

module RM_IHPSG13_1P_256x16_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [15:0] A_DIN,
  input  wire        A_DLY,
  output wire [15:0] A_DOUT,
  input  wire [15:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [15:0] A_BIST_DIN,
  input  wire [15:0] A_BIST_BM
);

  sram_fault_core #(.WIDTH(16), .ADDR_BITS(8)) u_model (.*);

endmodule

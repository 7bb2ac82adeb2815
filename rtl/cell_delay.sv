// Chain of kit delay cells that sets a designed output lag.
module cell_delay #(
  parameter int STAGES = 3
) (
  input  logic d,
  output logic q
);

  logic [STAGES:0] chain;

  assign chain[0] = d;

  for (genvar i = 0; i < STAGES; i++) begin : g_stage
    sg13g2_dlygate4sd3_1 u_cell (
      .A(chain[i]),
      .X(chain[i+1])
    );
  end

  assign q = chain[STAGES];

endmodule

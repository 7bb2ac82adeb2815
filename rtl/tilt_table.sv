// Active and shadow tilt tables with the equalizer coefficient fetch and the table swap.
module tilt_table (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         dp_rst_n,
  input  logic         scan_en,
  input  logic [5:0]   tilt_index,
  input  logic         index_change,
  input  logic         swap_req,
  output logic         swap_done,
  output logic         table_active,
  output logic [127:0] eq_coef_flat,
  input  logic         win_req,
  input  logic         win_we,
  input  logic [8:0]   win_addr,
  input  logic [15:0]  win_wdata,
  output logic         win_ack,
  output logic [15:0]  win_rdata,
  output logic         mem0_men,
  output logic         mem0_wen,
  output logic         mem0_ren,
  output logic [7:0]   mem0_addr,
  output logic [31:0]  mem0_din,
  output logic [31:0]  mem0_bm,
  input  logic [31:0]  mem0_dout,
  output logic         mem1_men,
  output logic         mem1_wen,
  output logic         mem1_ren,
  output logic [7:0]   mem1_addr,
  output logic [31:0]  mem1_din,
  output logic [31:0]  mem1_bm,
  input  logic [31:0]  mem1_dout
);

  // Fetch engine, datapath reset
  logic        live_q;
  logic        started_q;
  logic [2:0]  step_q;         // 0 idle, 1 to 6 busy after the trigger cycle
  logic        held_q;         // trigger waiting for the engine
  logic        flip_owed_q;    // fetch owed to a swap made at the last edge
  logic        fetch_table_q;
  logic        fetch_rd_q;
  logic [7:0]  fetch_addr_q;
  logic [31:0] stage0_q;
  logic [31:0] stage1_q;
  logic [31:0] stage2_q;

  // Host window, register reset
  logic        host_acc_q;
  logic        host_we_q;
  logic [7:0]  host_addr_q;
  logic        host_half_q;
  logic [15:0] host_wdata_q;
  logic        host_table_q;
  logic        host_rd_d1_q;
  logic        host_rd_d2_q;

  logic        trigger;
  logic        idle;
  logic        start_fetch;
  logic        table_next;
  logic [31:0] fetch_dout;
  logic [31:0] host_dout;
  logic        fetch_on_0;
  logic        fetch_on_1;
  logic        host_on_0;
  logic        host_on_1;
  logic        stage_clk;
  logic        coef_clk;
  logic        host_clk;

  // TRIGGERS AND SWAP
  // A swap goes ahead of waiting triggers, because the fetch that follows the flip serves them too.
  assign trigger = (live_q & ~started_q) | index_change | held_q;
  assign idle = (step_q == 3'd0) & ~flip_owed_q;
  assign swap_done = swap_req & (~live_q | idle);
  assign start_fetch = live_q & (step_q == 3'd0) & (flip_owed_q | (trigger & ~swap_req));
  assign table_next = table_active ^ swap_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_active <= 1'b0;
    end else begin
      table_active <= table_next;
    end
  end

  // FETCH SEQUENCE
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      live_q <= 1'b0;
      started_q <= 1'b0;
      step_q <= '0;
      held_q <= 1'b0;
      flip_owed_q <= 1'b0;
      fetch_table_q <= 1'b0;
      fetch_rd_q <= 1'b0;
      fetch_addr_q <= '0;
    end else begin
      live_q <= 1'b1;
      started_q <= live_q;
      held_q <= trigger & ~start_fetch;
      flip_owed_q <= swap_done & live_q;
      if (start_fetch) begin
        step_q <= 3'd1;
        fetch_table_q <= table_active;
        fetch_rd_q <= 1'b1;
        fetch_addr_q <= {tilt_index, 2'd0};
      end else if (step_q != 3'd0) begin
        step_q <= (step_q == 3'd6) ? 3'd0 : step_q + 3'd1;
        fetch_rd_q <= (step_q < 3'd4);
        fetch_addr_q[1:0] <= fetch_addr_q[1:0] + 2'd1;
      end
    end
  end

  // COEFFICIENT CAPTURE
  assign fetch_dout = fetch_table_q ? mem1_dout : mem0_dout;

  // The gate is open in reset so that its flops also take their reset in simulators that act on reset edges only.
  cell_clock_gate u_stage_gate (
    .clk_in(clk),
    .enable(((step_q >= 3'd3) & (step_q <= 3'd5)) | ~dp_rst_n),
    .test_enable(scan_en),
    .clk_out(stage_clk)
  );

  always_ff @(posedge stage_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      stage0_q <= '0;
      stage1_q <= '0;
      stage2_q <= '0;
    end else begin
      if (step_q == 3'd3) begin
        stage0_q <= fetch_dout;
      end
      if (step_q == 3'd4) begin
        stage1_q <= fetch_dout;
      end
      if (step_q == 3'd5) begin
        stage2_q <= fetch_dout;
      end
    end
  end

  // All eight coefficients change on one edge so the equalizer never mixes two sets.
  cell_clock_gate u_coef_gate (
    .clk_in(clk),
    .enable((step_q == 3'd6) | ~dp_rst_n),
    .test_enable(scan_en),
    .clk_out(coef_clk)
  );

  always_ff @(posedge coef_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      eq_coef_flat <= '0;
    end else begin
      eq_coef_flat <= {fetch_dout, stage2_q, stage1_q, stage0_q};
    end
  end

  // HOST WINDOW
  cell_clock_gate u_host_gate (
    .clk_in(clk),
    .enable(win_req | ~rst_n),
    .test_enable(scan_en),
    .clk_out(host_clk)
  );

  always_ff @(posedge host_clk or negedge rst_n) begin
    if (!rst_n) begin
      host_we_q <= 1'b0;
      host_addr_q <= '0;
      host_half_q <= 1'b0;
      host_wdata_q <= '0;
      host_table_q <= 1'b0;
    end else begin
      host_we_q <= win_we;
      host_addr_q <= win_addr[8:1];
      host_half_q <= win_addr[0];
      host_wdata_q <= win_wdata;
      host_table_q <= ~table_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_acc_q <= 1'b0;
      host_rd_d1_q <= 1'b0;
      host_rd_d2_q <= 1'b0;
    end else begin
      host_acc_q <= win_req;
      host_rd_d1_q <= host_acc_q & ~host_we_q;
      host_rd_d2_q <= host_rd_d1_q;
    end
  end

  assign host_dout = host_table_q ? mem1_dout : mem0_dout;
  assign win_ack = (host_acc_q & host_we_q) | host_rd_d2_q;
  assign win_rdata = host_half_q ? host_dout[31:16] : host_dout[15:0];

  // MACRO PORTS
  assign fetch_on_0 = fetch_rd_q & ~fetch_table_q;
  assign fetch_on_1 = fetch_rd_q & fetch_table_q;
  assign host_on_0 = host_acc_q & ~host_table_q;
  assign host_on_1 = host_acc_q & host_table_q;

  assign mem0_men = fetch_on_0 | host_on_0;
  assign mem0_wen = host_on_0 & host_we_q;
  assign mem0_ren = fetch_on_0 | (host_on_0 & ~host_we_q);
  assign mem0_addr = fetch_on_0 ? fetch_addr_q : host_addr_q;
  assign mem0_din = {host_wdata_q, host_wdata_q};
  assign mem0_bm = host_half_q ? 32'hFFFF_0000 : 32'h0000_FFFF;

  assign mem1_men = fetch_on_1 | host_on_1;
  assign mem1_wen = host_on_1 & host_we_q;
  assign mem1_ren = fetch_on_1 | (host_on_1 & ~host_we_q);
  assign mem1_addr = fetch_on_1 ? fetch_addr_q : host_addr_q;
  assign mem1_din = {host_wdata_q, host_wdata_q};
  assign mem1_bm = host_half_q ? 32'hFFFF_0000 : 32'h0000_FFFF;

endmodule

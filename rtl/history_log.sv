// Snapshot logger that writes a 256-bit entry across four banks and serves the host window.
module history_log (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         dp_rst_n,
  input  logic         scan_en,
  input  logic         log_en,
  input  logic [15:0]  log_div,
  input  logic [7:0]   level_lo,
  input  logic [7:0]   level_hi,
  input  logic [7:0]   loss,
  input  logic [8:0]   tilt,
  input  logic [11:0]  gain_now,
  input  logic [15:0]  leak_power,
  input  logic [5:0]   tilt_index,
  input  logic         alarm,
  input  logic         table_active,
  input  logic         adapt_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [159:0] coef_flat,      // the four low bits of each tap are cut
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [9:0]   log_ptr,
  input  logic         win_req,
  input  logic         win_we,
  input  logic [13:0]  win_addr,
  input  logic [15:0]  win_wdata,
  output logic         win_ack,
  output logic [15:0]  win_rdata,
  output logic         bank0_men,
  output logic         bank0_wen,
  output logic         bank0_ren,
  output logic [9:0]   bank0_addr,
  output logic [63:0]  bank0_din,
  output logic [63:0]  bank0_bm,
  input  logic [63:0]  bank0_dout,
  output logic         bank1_men,
  output logic         bank1_wen,
  output logic         bank1_ren,
  output logic [9:0]   bank1_addr,
  output logic [63:0]  bank1_din,
  output logic [63:0]  bank1_bm,
  input  logic [63:0]  bank1_dout,
  output logic         bank2_men,
  output logic         bank2_wen,
  output logic         bank2_ren,
  output logic [9:0]   bank2_addr,
  output logic [63:0]  bank2_din,
  output logic [63:0]  bank2_bm,
  input  logic [63:0]  bank2_dout,
  output logic         bank3_men,
  output logic         bank3_wen,
  output logic         bank3_ren,
  output logic [9:0]   bank3_addr,
  output logic [63:0]  bank3_din,
  output logic [63:0]  bank3_bm,
  input  logic [63:0]  bank3_dout
);

  // Logger, datapath reset
  logic [15:0]  cycle_low_q;    // timestamp, the number of the current cycle
  logic [15:0]  cycle_high_q;
  logic         low_wrap_q;     // cycle_low_q wraps at the next edge
  logic [15:0]  div_count_q;    // position in the logging period, 1 to LOG_DIV
  logic         write_q;        // snapshot goes to the banks in this cycle
  logic [220:0] entry_q;        // non-zero fields of the entry

  // Host window, register reset
  logic         host_pending_q;
  logic         host_we_q;
  logic [9:0]   host_entry_q;
  logic [1:0]   host_bank_q;
  logic [1:0]   host_quarter_q;
  logic [15:0]  host_wdata_q;
  logic         host_rd_d1_q;
  logic         host_rd_d2_q;
  logic [3:0]   bank_mask_q [4]; // write mask by quarter, one copy per bank

  logic [15:0]  div_period;
  logic         sample_now;
  logic signed [8:0] tilt_signed;
  logic [7:0]   tilt_limited;
  logic [119:0] coef_cut;
  logic [255:0] entry;
  logic         host_go;
  logic [63:0]  host_din;
  logic [3:0]   mask_next;
  logic [63:0]  host_dout;
  logic [3:0]   host_bank_sel;
  logic         entry_clk;
  logic         host_clk;

  // SAMPLING CYCLES
  // Both counters start one step behind, because the first edge out of reset is already cycle 0.
  // The timestamp is split with a registered carry to keep a 32-bit increment out of one cycle.
  assign div_period = (log_div < 16'd16) ? 16'd16 : log_div;
  assign sample_now = (div_count_q >= div_period);

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      cycle_low_q <= '1;
      cycle_high_q <= '1;
      low_wrap_q <= 1'b1;
      div_count_q <= '0;
      write_q <= 1'b0;
      log_ptr <= '0;
    end else begin
      cycle_low_q <= cycle_low_q + 16'd1;
      low_wrap_q <= (cycle_low_q == 16'hFFFE);
      if (low_wrap_q) begin
        cycle_high_q <= cycle_high_q + 16'd1;
      end
      div_count_q <= sample_now ? 16'd1 : div_count_q + 16'd1;
      write_q <= sample_now & log_en;
      if (write_q) begin
        log_ptr <= log_ptr + 10'd1;
      end
    end
  end

  // SNAPSHOT
  assign tilt_signed = tilt;
  assign tilt_limited = (tilt_signed > 9'sd127) ? 8'h7F : ((tilt_signed < -9'sd128) ? 8'h80 : tilt[7:0]);

  for (genvar k = 0; k < 10; k++) begin : g_coef
    assign coef_cut[12*k +: 12] = coef_flat[16*k+4 +: 12];
  end

  // The gate is open in reset so that its flops also take their reset in simulators that act on reset edges only.
  cell_clock_gate u_entry_gate (
    .clk_in(clk),
    .enable((sample_now & log_en) | ~dp_rst_n),
    .test_enable(scan_en),
    .clk_out(entry_clk)
  );

  always_ff @(posedge entry_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      entry_q <= '0;
    end else begin
      entry_q <= {coef_cut, adapt_en, table_active, alarm, tilt_index, leak_power, gain_now, tilt_limited, loss, level_hi, level_lo, cycle_high_q, cycle_low_q};
    end
  end

  // ENTRY LAYOUT
  assign entry = {8'h00, entry_q[220:101], 23'h0, entry_q[100:92], entry_q[91:76], 4'h0, entry_q[75:0]};

  // HOST WINDOW
  // The logger owns all four banks in its write cycle, and a host access that meets it goes one cycle later.
  cell_clock_gate u_host_gate (
    .clk_in(clk),
    .enable(win_req | ~rst_n),
    .test_enable(scan_en),
    .clk_out(host_clk)
  );

  always_ff @(posedge host_clk or negedge rst_n) begin
    if (!rst_n) begin
      host_we_q <= 1'b0;
      host_entry_q <= '0;
      host_bank_q <= '0;
      host_quarter_q <= '0;
      host_wdata_q <= '0;
    end else begin
      host_we_q <= win_we;
      host_entry_q <= win_addr[13:4];
      host_bank_q <= win_addr[3:2];
      host_quarter_q <= win_addr[1:0];
      host_wdata_q <= win_wdata;
    end
  end

  assign host_go = host_pending_q & ~write_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_pending_q <= 1'b0;
      host_rd_d1_q <= 1'b0;
      host_rd_d2_q <= 1'b0;
    end else begin
      host_pending_q <= win_req | (host_pending_q & write_q);
      host_rd_d1_q <= host_go & ~host_we_q;
      host_rd_d2_q <= host_rd_d1_q;
    end
  end

  assign host_din = {4{host_wdata_q}};

  // BANK MASKS
  // A_BM has a long setup time, so the mask comes straight from flops, one copy beside each bank.
  // It is worked out a cycle ahead from the coming logger write or the host quarter.
  assign mask_next = (sample_now & log_en) ? 4'b1111 : (4'b0001 << (win_req ? win_addr[1:0] : host_quarter_q));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 4; b++) begin
        bank_mask_q[b] <= '0;
      end
    end else begin
      for (int b = 0; b < 4; b++) begin
        bank_mask_q[b] <= mask_next;
      end
    end
  end
  assign host_bank_sel = 4'b0001 << host_bank_q;

  always_comb begin
    case (host_bank_q)
      2'd0: host_dout = bank0_dout;
      2'd1: host_dout = bank1_dout;
      2'd2: host_dout = bank2_dout;
      default: host_dout = bank3_dout;
    endcase
  end

  assign win_ack = (host_go & host_we_q) | host_rd_d2_q;
  assign win_rdata = host_dout[16*host_quarter_q +: 16];

  // BANK PORTS
  assign bank0_men = write_q | (host_go & host_bank_sel[0]);
  assign bank0_wen = write_q | (host_go & host_bank_sel[0] & host_we_q);
  assign bank0_ren = host_go & host_bank_sel[0] & ~host_we_q;
  assign bank0_addr = write_q ? log_ptr : host_entry_q;
  assign bank0_din = write_q ? entry[63:0] : host_din;
  assign bank0_bm = {{16{bank_mask_q[0][3]}}, {16{bank_mask_q[0][2]}}, {16{bank_mask_q[0][1]}}, {16{bank_mask_q[0][0]}}};

  assign bank1_men = write_q | (host_go & host_bank_sel[1]);
  assign bank1_wen = write_q | (host_go & host_bank_sel[1] & host_we_q);
  assign bank1_ren = host_go & host_bank_sel[1] & ~host_we_q;
  assign bank1_addr = write_q ? log_ptr : host_entry_q;
  assign bank1_din = write_q ? entry[127:64] : host_din;
  assign bank1_bm = {{16{bank_mask_q[1][3]}}, {16{bank_mask_q[1][2]}}, {16{bank_mask_q[1][1]}}, {16{bank_mask_q[1][0]}}};

  assign bank2_men = write_q | (host_go & host_bank_sel[2]);
  assign bank2_wen = write_q | (host_go & host_bank_sel[2] & host_we_q);
  assign bank2_ren = host_go & host_bank_sel[2] & ~host_we_q;
  assign bank2_addr = write_q ? log_ptr : host_entry_q;
  assign bank2_din = write_q ? entry[191:128] : host_din;
  assign bank2_bm = {{16{bank_mask_q[2][3]}}, {16{bank_mask_q[2][2]}}, {16{bank_mask_q[2][1]}}, {16{bank_mask_q[2][0]}}};

  assign bank3_men = write_q | (host_go & host_bank_sel[3]);
  assign bank3_wen = write_q | (host_go & host_bank_sel[3] & host_we_q);
  assign bank3_ren = host_go & host_bank_sel[3] & ~host_we_q;
  assign bank3_addr = write_q ? log_ptr : host_entry_q;
  assign bank3_din = write_q ? entry[255:192] : host_din;
  assign bank3_bm = {{16{bank_mask_q[3][3]}}, {16{bank_mask_q[3][2]}}, {16{bank_mask_q[3][1]}}, {16{bank_mask_q[3][0]}}};

endmodule

// Register file, host windows and status collection on the sample clock.
module host_regs #(
  parameter int TAPS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         spi_idle,
  input  logic         wr_toggle,
  input  logic         rd_toggle,
  input  logic [15:0]  req_addr,
  input  logic [15:0]  req_wdata,
  output logic [15:0]  rdata,
  output logic         busy,
  output logic         irq,
  output logic         dp_rst_req,
  output logic         mtx_rst_req,
  output logic         adapt_en,
  output logic         log_en,
  output logic         agc_manual,
  output logic         tlm_tx_en,
  output logic         tlm_rx_en,
  output logic         swap_req,
  input  logic         swap_done,
  output logic         bist_start,
  input  logic         bist_busy,
  input  logic         bist_done,
  input  logic         bist_refused,
  input  logic [7:0]   bist_fail_map,
  output logic [4:0]   bulk_delay,
  output logic [3:0]   mu_shift,
  output logic [23:0]  pilot_lo_freq,
  output logic [23:0]  pilot_hi_freq,
  output logic [3:0]   pilot_dump,
  output logic [8:0]   tilt_base,
  output logic [7:0]   loss_ref,
  output logic [7:0]   loss_alarm,
  output logic [11:0]  agc_base,
  output logic [7:0]   agc_slope,
  output logic [11:0]  agc_gain,
  output logic [23:0]  tlm_tx_freq,
  output logic [7:0]   tlm_tx_amp,
  output logic [15:0]  tlm_bit_div,
  output logic [15:0]  uart_div,
  output logic [5:0]   tlm_frame_len,
  output logic [15:0]  tlm_rx_thresh,
  output logic [15:0]  log_div,
  input  logic         fifo_underflow,
  input  logic         fifo_overflow,
  input  logic         adc_overrange,
  input  logic         uart_framing,
  input  logic         tlm_rx_frame,
  input  logic         alarm,
  input  logic         table_active,
  input  logic         tlm_tx_overflow,
  input  logic         tlm_rx_overflow,
  input  logic [9:0]   log_ptr,
  input  logic [7:0]   pilot_lo_level,
  input  logic [7:0]   pilot_hi_level,
  input  logic [7:0]   loss,
  input  logic [8:0]   tilt,
  input  logic [5:0]   tilt_index,
  input  logic [11:0]  agc_gain_now,
  input  logic [15:0]  leak_power,
  input  logic [15:0]  adc_ovr_count,
  input  logic [8:0]   tlm_tx_level,
  input  logic [8:0]   tlm_rx_level,
  input  logic [159:0] coef_flat,
  output logic         win_we,
  output logic [13:0]  win_addr,
  output logic [15:0]  win_wdata,
  output logic         tilt_win_req,
  input  logic         tilt_win_ack,
  input  logic [15:0]  tilt_win_rdata,
  output logic         tx_win_req,
  input  logic         tx_win_ack,
  input  logic [15:0]  tx_win_rdata,
  output logic         rx_win_req,
  input  logic         rx_win_ack,
  input  logic [15:0]  rx_win_rdata,
  output logic         hist_win_req,
  input  logic         hist_win_ack,
  input  logic [15:0]  hist_win_rdata
);

  localparam logic [15:0] CHIP_ID = 16'h4946;

  logic [13:0] irq_enable_q;
  logic        swap_pending_q;
  logic [2:0]  sticky_low_q;     // STATUS bits 2:0
  logic [6:0]  sticky_mid_q;     // STATUS bits 10:4
  logic [1:0]  sticky_high_q;    // STATUS bits 13:12
  logic        guard_q;          // set by reset until chip select is seen high
  logic        wr_seen_q;
  logic        rd_seen_q;
  logic        read_pending_q;
  logic [1:0]  target_q;

  logic        cs_high;
  logic        wr_sync;
  logic        rd_sync;
  logic        wr_strobe;
  logic        rd_strobe;
  logic        reg_space;
  logic        hit_tilt;
  logic        hit_tx;
  logic        hit_rx;
  logic        hit_hist;
  logic        hit_window;
  logic        reg_write;
  logic        ctrl_write;
  logic        status_write;
  logic        rst_locked;
  logic        rst_refused;
  logic        window_issue;
  logic        window_ack;
  logic [15:0] window_rdata;
  logic        rdata_load;
  logic [15:0] rdata_next;
  logic [15:0] reg_rdata;
  logic [15:0] ctrl_word;
  logic [15:0] status_word;
  logic [13:0] sticky_word;
  logic [2:0]  set_low;
  logic [6:0]  set_mid;
  logic [1:0]  set_high;
  logic [15:0] coef_word;
  logic        config_clk;
  logic        window_clk;
  logic        rdata_clk;

  // REQUEST INTAKE
  cell_sync u_cs_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(spi_idle),
    .q(cs_high)
  );

  cell_sync u_wr_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(wr_toggle),
    .q(wr_sync)
  );

  cell_sync u_rd_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(rd_toggle),
    .q(rd_sync)
  );

  // A frame cut by the chip reset can still end in a toggle built from half a frame.
  // Toggles are therefore dropped after reset until the SPI side reports chip select high with no
  // spi_sck edge since.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      guard_q <= 1'b1;
      wr_seen_q <= 1'b0;
      rd_seen_q <= 1'b0;
    end else begin
      guard_q <= guard_q & ~cs_high;
      wr_seen_q <= wr_sync;
      rd_seen_q <= rd_sync;
    end
  end

  assign wr_strobe = (wr_sync ^ wr_seen_q) & ~guard_q;
  assign rd_strobe = (rd_sync ^ rd_seen_q) & ~guard_q;

  // ADDRESS DECODE
  assign reg_space = (req_addr[15:6] == 10'd0);
  assign hit_tilt = (req_addr[15:9] == 7'b0001000);
  assign hit_tx = (req_addr[15:8] == 8'h20);
  assign hit_rx = (req_addr[15:8] == 8'h21);
  assign hit_hist = (req_addr[15:14] == 2'b01);
  assign hit_window = hit_tilt | hit_tx | hit_rx | hit_hist;

  assign reg_write = wr_strobe & reg_space;
  assign ctrl_write = reg_write & (req_addr[5:0] == 6'h01);
  assign status_write = reg_write & (req_addr[5:0] == 6'h02);

  // The datapath must stay in reset while the macros belong to the self-test.
  assign rst_locked = bist_busy | bist_start;
  assign rst_refused = ctrl_write & ~req_wdata[0] & rst_locked;

  // CONFIGURATION REGISTERS
  // The gate is open in reset so that its flops also take their reset in simulators that act on reset edges only.
  cell_clock_gate u_config_gate (
    .clk_in(clk),
    .enable(reg_write | ~rst_n),
    .test_enable(scan_en),
    .clk_out(config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      dp_rst_req <= 1'b1;
      mtx_rst_req <= 1'b0;
      adapt_en <= 1'b0;
      log_en <= 1'b0;
      agc_manual <= 1'b0;
      tlm_tx_en <= 1'b0;
      tlm_rx_en <= 1'b0;
      irq_enable_q <= '0;
      bulk_delay <= 5'd0;
      mu_shift <= 4'd8;
      pilot_lo_freq <= 24'h4CCCCD;
      pilot_hi_freq <= 24'h733333;
      pilot_dump <= 4'd12;
      tilt_base <= 9'd0;
      loss_ref <= 8'd160;
      loss_alarm <= 8'd96;
      agc_base <= 12'd256;
      agc_slope <= 8'd16;
      agc_gain <= 12'd256;
      tlm_tx_freq <= 24'h0A3D71;
      tlm_tx_amp <= 8'd128;
      tlm_bit_div <= 16'd1000;
      uart_div <= 16'd868;
      tlm_frame_len <= 6'd8;
      tlm_rx_thresh <= 16'd4096;
      log_div <= 16'd10000;
    end else begin
      case (req_addr[5:0])
        6'h01: begin
          dp_rst_req <= req_wdata[0] | rst_locked;
          mtx_rst_req <= req_wdata[1];
          adapt_en <= req_wdata[2];
          log_en <= req_wdata[3];
          agc_manual <= req_wdata[4];
          tlm_tx_en <= req_wdata[5];
          tlm_rx_en <= req_wdata[6];
        end
        6'h03: irq_enable_q <= req_wdata[13:0];
        6'h05: begin
          bulk_delay <= req_wdata[4:0];
          mu_shift <= req_wdata[11:8];
        end
        6'h06: pilot_lo_freq[15:0] <= req_wdata;
        6'h07: pilot_lo_freq[23:16] <= req_wdata[7:0];
        6'h08: pilot_hi_freq[15:0] <= req_wdata;
        6'h09: pilot_hi_freq[23:16] <= req_wdata[7:0];
        6'h0A: pilot_dump <= req_wdata[3:0];
        6'h0B: tilt_base <= req_wdata[8:0];
        6'h0C: loss_ref <= req_wdata[7:0];
        6'h0D: loss_alarm <= req_wdata[7:0];
        6'h0E: agc_base <= req_wdata[11:0];
        6'h0F: agc_slope <= req_wdata[7:0];
        6'h10: agc_gain <= req_wdata[11:0];
        6'h11: tlm_tx_freq[15:0] <= req_wdata;
        6'h12: tlm_tx_freq[23:16] <= req_wdata[7:0];
        6'h13: tlm_tx_amp <= req_wdata[7:0];
        6'h14: tlm_bit_div <= req_wdata;
        6'h15: uart_div <= req_wdata;
        6'h16: tlm_frame_len <= req_wdata[5:0];
        6'h17: tlm_rx_thresh <= req_wdata;
        6'h18: log_div <= req_wdata;
        default: begin
        end
      endcase
    end
  end

  // CONTROL PULSES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_start <= 1'b0;
      swap_pending_q <= 1'b0;
    end else begin
      bist_start <= ctrl_write & req_wdata[9];
      if (ctrl_write & req_wdata[8]) begin
        swap_pending_q <= 1'b1;
      end else if (swap_done) begin
        swap_pending_q <= 1'b0;
      end
    end
  end

  assign swap_req = swap_pending_q;

  // STATUS
  // A new event wins over a clear written in the same cycle.
  assign set_low = {bist_refused, bist_done & (bist_fail_map != 8'd0), bist_done};
  assign set_mid = {rst_refused, alarm, tlm_rx_frame, uart_framing, adc_overrange, fifo_overflow, fifo_underflow};
  assign set_high = {tlm_rx_overflow, tlm_tx_overflow};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky_low_q <= '0;
      sticky_mid_q <= '0;
      sticky_high_q <= '0;
    end else begin
      sticky_low_q <= set_low | (sticky_low_q & ~({3{status_write}} & req_wdata[2:0]));
      sticky_mid_q <= set_mid | (sticky_mid_q & ~({7{status_write}} & req_wdata[10:4]));
      sticky_high_q <= set_high | (sticky_high_q & ~({2{status_write}} & req_wdata[13:12]));
    end
  end

  assign sticky_word = {sticky_high_q, 1'b0, sticky_mid_q, 1'b0, sticky_low_q};
  assign status_word = {2'b00, sticky_high_q, table_active, sticky_mid_q, bist_busy, sticky_low_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(sticky_word & irq_enable_q);
    end
  end

  assign busy = bist_busy;

  // REGISTER READ
  assign ctrl_word = {7'd0, swap_pending_q, 1'b0, tlm_rx_en, tlm_tx_en, agc_manual, log_en, adapt_en, mtx_rst_req, dp_rst_req};

  always_comb begin
    coef_word = 16'h0000;
    for (int k = 0; k < 10; k++) begin
      if (req_addr[3:0] == 4'(k)) begin
        coef_word = coef_flat[16*k +: 16];
      end
    end
  end

  always_comb begin
    case (req_addr[5:0])
      6'h00: reg_rdata = CHIP_ID;
      6'h01: reg_rdata = ctrl_word;
      6'h02: reg_rdata = status_word;
      6'h03: reg_rdata = {2'b00, irq_enable_q};
      6'h04: reg_rdata = {8'h00, bist_fail_map};
      6'h05: reg_rdata = {4'h0, mu_shift, 3'b000, bulk_delay};
      6'h06: reg_rdata = pilot_lo_freq[15:0];
      6'h07: reg_rdata = {8'h00, pilot_lo_freq[23:16]};
      6'h08: reg_rdata = pilot_hi_freq[15:0];
      6'h09: reg_rdata = {8'h00, pilot_hi_freq[23:16]};
      6'h0A: reg_rdata = {12'h000, pilot_dump};
      6'h0B: reg_rdata = {7'd0, tilt_base};
      6'h0C: reg_rdata = {8'h00, loss_ref};
      6'h0D: reg_rdata = {8'h00, loss_alarm};
      6'h0E: reg_rdata = {4'h0, agc_base};
      6'h0F: reg_rdata = {8'h00, agc_slope};
      6'h10: reg_rdata = {4'h0, agc_gain};
      6'h11: reg_rdata = tlm_tx_freq[15:0];
      6'h12: reg_rdata = {8'h00, tlm_tx_freq[23:16]};
      6'h13: reg_rdata = {8'h00, tlm_tx_amp};
      6'h14: reg_rdata = tlm_bit_div;
      6'h15: reg_rdata = uart_div;
      6'h16: reg_rdata = {10'd0, tlm_frame_len};
      6'h17: reg_rdata = tlm_rx_thresh;
      6'h18: reg_rdata = log_div;
      6'h20: reg_rdata = {6'd0, log_ptr};
      6'h21: reg_rdata = {8'h00, pilot_lo_level};
      6'h22: reg_rdata = {8'h00, pilot_hi_level};
      6'h23: reg_rdata = {8'h00, loss};
      6'h24: reg_rdata = {{7{tilt[8]}}, tilt};
      6'h25: reg_rdata = {10'd0, tilt_index};
      6'h26: reg_rdata = {4'h0, agc_gain_now};
      6'h27: reg_rdata = leak_power;
      6'h28: reg_rdata = adc_ovr_count;
      6'h29: reg_rdata = {7'd0, tlm_tx_level};
      6'h2A: reg_rdata = {7'd0, tlm_rx_level};
      6'h30, 6'h31, 6'h32, 6'h33, 6'h34, 6'h35, 6'h36, 6'h37, 6'h38, 6'h39: reg_rdata = coef_word;
      6'h3F: reg_rdata = 16'(TAPS);
      default: reg_rdata = 16'h0000;
    endcase
  end

  // WINDOWS
  // Window accesses are not issued while the self-test owns the macros. Reads then return 0 and writes are dropped.
  assign window_issue = (wr_strobe | rd_strobe) & hit_window & ~bist_busy;

  cell_clock_gate u_window_gate (
    .clk_in(clk),
    .enable(window_issue | ~rst_n),
    .test_enable(scan_en),
    .clk_out(window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      win_we <= 1'b0;
      win_addr <= '0;
      win_wdata <= '0;
      target_q <= '0;
    end else begin
      win_we <= wr_strobe;
      win_addr <= req_addr[13:0];
      win_wdata <= req_wdata;
      target_q <= hit_hist ? 2'd3 : (hit_rx ? 2'd2 : (hit_tx ? 2'd1 : 2'd0));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tilt_win_req <= 1'b0;
      tx_win_req <= 1'b0;
      rx_win_req <= 1'b0;
      hist_win_req <= 1'b0;
      read_pending_q <= 1'b0;
    end else begin
      tilt_win_req <= window_issue & hit_tilt;
      tx_win_req <= window_issue & hit_tx;
      rx_win_req <= window_issue & hit_rx;
      hist_win_req <= window_issue & hit_hist;
      read_pending_q <= (window_issue & rd_strobe) | (read_pending_q & ~window_ack);
    end
  end

  always_comb begin
    case (target_q)
      2'd0: begin
        window_ack = tilt_win_ack;
        window_rdata = tilt_win_rdata;
      end
      2'd1: begin
        window_ack = tx_win_ack;
        window_rdata = tx_win_rdata;
      end
      2'd2: begin
        window_ack = rx_win_ack;
        window_rdata = rx_win_rdata;
      end
      default: begin
        window_ack = hist_win_ack;
        window_rdata = hist_win_rdata;
      end
    endcase
  end

  // READ DATA
  // The value is held until the next read, and the SPI side takes it after its turnaround.
  assign rdata_load = (rd_strobe & ~(hit_window & ~bist_busy)) | (read_pending_q & window_ack);
  assign rdata_next = (read_pending_q & window_ack) ? window_rdata : (reg_space ? reg_rdata : 16'h0000);

  cell_clock_gate u_rdata_gate (
    .clk_in(clk),
    .enable(rdata_load | ~rst_n),
    .test_enable(scan_en),
    .clk_out(rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else begin
      rdata <= rdata_next;
    end
  end

endmodule

// Core of the IF multiplexer: receive and transmit datapaths, host interface, memories and self-test.
module ifm_core #(
  parameter int CANCEL_TAPS = 6
) (
  input  logic        clk_sample,
  input  logic [11:0] adc_data,
  input  logic        adc_ovr,
  input  logic        rst_n,
  input  logic        test_mode,
  output logic [11:0] mrx_data,
  output logic        mrx_clk,
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic [11:0] dac_data,
  output logic        dac_clk,
  output logic        spi_miso,
  output logic        irq,
  output logic        alarm_n,
  input  logic [11:0] mtx_data,
  input  logic        mtx_clk,
  input  logic        uart_rx,
  output logic        uart_tx,
  input  logic        scan_en
);

  // CLOCKS AND RESETS
  logic clk_mtx;
  logic clk_spi;
  logic rst_sample_n;
  logic rst_dp_n;
  logic rst_mtx_n;
  logic rst_fifo_wr_n;
  logic rst_fifo_rd_n;
  logic rst_spi_n;
  logic spi_frame_rst_n;
  logic spi_idle_set_n;

  // RECEIVE PATH
  logic signed [11:0] adc_sample;
  logic               ovr_pulse;
  logic [15:0]        ovr_count;
  logic signed [11:0] cancel_out;
  logic [159:0]       coef_flat;
  logic signed [11:0] rx_band;
  logic signed [11:0] tlm_band;
  logic [15:0]        leak_power;
  logic [7:0]         level_lo;
  logic [7:0]         level_hi;
  logic               level_valid;
  logic [7:0]         loss;
  logic [8:0]         tilt;
  logic [5:0]         tilt_index;
  logic               index_change;
  logic               alarm;
  logic [127:0]       eq_coef_flat;
  logic signed [11:0] eq_out;
  logic signed [11:0] agc_out;
  logic [11:0]        gain_now;

  // TRANSMIT PATH
  logic signed [11:0] sample_even;
  logic signed [11:0] sample_odd;
  logic signed [11:0] tx_sample;
  logic               fifo_underflow;
  logic               fifo_overflow;
  logic signed [11:0] carrier;
  logic signed [11:0] dac_word;
  logic               uart_framing;
  logic               tlm_tx_overflow;
  logic [8:0]         tlm_tx_level;
  logic               tlm_rx_frame;
  logic               tlm_rx_overflow;
  logic [8:0]         tlm_rx_level;

  // HOST INTERFACE
  logic        wr_toggle;
  logic        rd_toggle;
  logic        spi_idle;
  logic [15:0] req_addr;
  logic [15:0] req_wdata;
  logic [15:0] host_rdata;
  logic        host_busy;
  logic        win_we;
  logic [13:0] win_addr;
  logic [15:0] win_wdata;
  logic        tilt_win_req;
  logic        tilt_win_ack;
  logic [15:0] tilt_win_rdata;
  logic        tx_win_req;
  logic        tx_win_ack;
  logic [15:0] tx_win_rdata;
  logic        rx_win_req;
  logic        rx_win_ack;
  logic [15:0] rx_win_rdata;
  logic        hist_win_req;
  logic        hist_win_ack;
  logic [15:0] hist_win_rdata;

  // REGISTER FIELDS
  logic        dp_rst_req;
  logic        mtx_rst_req;
  logic        adapt_en;
  logic        log_en;
  logic        agc_manual;
  logic        tlm_tx_en;
  logic        tlm_rx_en;
  logic        swap_req;
  logic        swap_done;
  logic        table_active;
  logic [4:0]  bulk_delay;
  logic [3:0]  mu_shift;
  logic [23:0] pilot_lo_freq;
  logic [23:0] pilot_hi_freq;
  logic [3:0]  pilot_dump;
  logic [8:0]  tilt_base;
  logic [7:0]  loss_ref;
  logic [7:0]  loss_alarm;
  logic [11:0] agc_base;
  logic [7:0]  agc_slope;
  logic [11:0] agc_gain;
  logic [23:0] tlm_tx_freq;
  logic [7:0]  tlm_tx_amp;
  logic [15:0] tlm_bit_div;
  logic [15:0] uart_div;
  logic [5:0]  tlm_frame_len;
  logic [15:0] tlm_rx_thresh;
  logic [15:0] log_div;
  logic [9:0]  log_ptr;

  // SELF-TEST
  logic       bist_start;
  logic       bist_busy;
  logic       bist_done;
  logic       bist_refused;
  logic [7:0] bist_fail_map;
  logic [7:0] bist_fail;
  logic       cmd_run;
  logic       cmd_clear;
  logic       cmd_en;
  logic       cmd_valid;
  logic       cmd_write;
  logic       cmd_value;
  logic       cmd_background;
  logic [9:0] cmd_addr;

  // MEMORY PORTS
  logic        hist_men [4];
  logic        hist_wen [4];
  logic        hist_ren [4];
  logic [9:0]  hist_addr [4];
  logic [63:0] hist_din [4];
  logic [63:0] hist_bm [4];
  logic [63:0] hist_dout [4];
  logic        hist_bist_en [4];
  logic        hist_bist_men [4];
  logic        hist_bist_wen [4];
  logic        hist_bist_ren [4];
  logic [9:0]  hist_bist_addr [4];
  logic [63:0] hist_bist_din [4];
  logic [63:0] hist_bist_bm [4];

  logic        tilt_men [2];
  logic        tilt_wen [2];
  logic        tilt_ren [2];
  logic [7:0]  tilt_addr [2];
  logic [31:0] tilt_din [2];
  logic [31:0] tilt_bm [2];
  logic [31:0] tilt_dout [2];
  logic        tilt_bist_en [2];
  logic        tilt_bist_men [2];
  logic        tilt_bist_wen [2];
  logic        tilt_bist_ren [2];
  logic [7:0]  tilt_bist_addr [2];
  logic [31:0] tilt_bist_din [2];
  logic [31:0] tilt_bist_bm [2];

  logic        tlm_men [2];
  logic        tlm_wen [2];
  logic        tlm_ren [2];
  logic [7:0]  tlm_addr [2];
  logic [15:0] tlm_din [2];
  logic [15:0] tlm_bm [2];
  logic [15:0] tlm_dout [2];
  logic        tlm_bist_en [2];
  logic        tlm_bist_men [2];
  logic        tlm_bist_wen [2];
  logic        tlm_bist_ren [2];
  logic [7:0]  tlm_bist_addr [2];
  logic [15:0] tlm_bist_din [2];
  logic [15:0] tlm_bist_bm [2];

  // CLOCK AND RESET UNIT
  clock_reset u_clock_reset (
    .clk_sample(clk_sample),
    .mtx_clk_pad(mtx_clk),
    .spi_sck_pad(spi_sck),
    .rst_n_pad(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .spi_cs_n(spi_cs_n),
    .dp_rst_req(dp_rst_req),
    .mtx_rst_req(mtx_rst_req),
    .clk_mtx(clk_mtx),
    .clk_spi(clk_spi),
    .rst_sample_n(rst_sample_n),
    .rst_dp_n(rst_dp_n),
    .rst_mtx_n(rst_mtx_n),
    .rst_fifo_wr_n(rst_fifo_wr_n),
    .rst_fifo_rd_n(rst_fifo_rd_n),
    .rst_spi_n(rst_spi_n),
    .spi_frame_rst_n(spi_frame_rst_n),
    .spi_idle_set_n(spi_idle_set_n)
  );

  // RECEIVE DATAPATH
  adc_capture u_adc_capture (
    .clk(clk_sample),
    .rst_n(rst_dp_n),
    .scan_en(scan_en),
    .adc_data(adc_data),
    .adc_ovr(adc_ovr),
    .adc_sample(adc_sample),
    .ovr_pulse(ovr_pulse),
    .ovr_count(ovr_count)
  );

  leak_canceller #(
    .TAPS(CANCEL_TAPS)
  ) u_leak_canceller (
    .clk(clk_sample),
    .rst_n(rst_dp_n),
    .scan_en(scan_en),
    .adc_sample(adc_sample),
    .dac_word(dac_word),
    .bulk_delay(bulk_delay),
    .mu_shift(mu_shift),
    .adapt_en(adapt_en),
    .cancel_out(cancel_out),
    .coef_flat(coef_flat)
  );

  diplexer u_diplexer (
    .clk(clk_sample),
    .rst_n(rst_dp_n),
    .scan_en(scan_en),
    .cancel_out(cancel_out),
    .rx_band(rx_band),
    .tlm_band(tlm_band),
    .leak_power(leak_power)
  );

  pilot_detector u_pilot_lo (
    .clk(clk_sample),
    .rst_n(rst_dp_n),
    .scan_en(scan_en),
    .rx_band(rx_band),
    .freq(pilot_lo_freq),
    .dump_log2(pilot_dump),
    .level(level_lo),
    .level_valid(level_valid)
  );

  // Both detectors count their windows from cycle 0, so the high pilot's strobe is the same as the low one's.
  pilot_detector u_pilot_hi (
    .clk(clk_sample),
    .rst_n(rst_dp_n),
    .scan_en(scan_en),
    .rx_band(rx_band),
    .freq(pilot_hi_freq),
    .dump_log2(pilot_dump),
    .level(level_hi),
    .level_valid()
  );

  cable_monitor u_cable_monitor (
    .clk(clk_sample),
    .rst_n(rst_dp_n),
    .scan_en(scan_en),
    .level_lo(level_lo),
    .level_hi(level_hi),
    .level_valid(level_valid),
    .loss_ref(loss_ref),
    .loss_alarm(loss_alarm),
    .tilt_base(tilt_base),
    .loss(loss),
    .tilt(tilt),
    .tilt_index(tilt_index),
    .index_change(index_change),
    .alarm(alarm)
  );

  tilt_table u_tilt (
    .clk(clk_sample),
    .rst_n(rst_sample_n),
    .dp_rst_n(rst_dp_n),
    .scan_en(scan_en),
    .tilt_index(tilt_index),
    .index_change(index_change),
    .swap_req(swap_req),
    .swap_done(swap_done),
    .table_active(table_active),
    .eq_coef_flat(eq_coef_flat),
    .win_req(tilt_win_req),
    .win_we(win_we),
    .win_addr(win_addr[8:0]),
    .win_wdata(win_wdata),
    .win_ack(tilt_win_ack),
    .win_rdata(tilt_win_rdata),
    .mem0_men(tilt_men[0]),
    .mem0_wen(tilt_wen[0]),
    .mem0_ren(tilt_ren[0]),
    .mem0_addr(tilt_addr[0]),
    .mem0_din(tilt_din[0]),
    .mem0_bm(tilt_bm[0]),
    .mem0_dout(tilt_dout[0]),
    .mem1_men(tilt_men[1]),
    .mem1_wen(tilt_wen[1]),
    .mem1_ren(tilt_ren[1]),
    .mem1_addr(tilt_addr[1]),
    .mem1_din(tilt_din[1]),
    .mem1_bm(tilt_bm[1]),
    .mem1_dout(tilt_dout[1])
  );

  slope_eq u_slope_eq (
    .clk(clk_sample),
    .rst_n(rst_dp_n),
    .rx_band(rx_band),
    .eq_coef_flat(eq_coef_flat),
    .eq_out(eq_out)
  );

  agc u_agc (
    .clk(clk_sample),
    .rst_n(rst_dp_n),
    .scan_en(scan_en),
    .eq_out(eq_out),
    .loss(loss),
    .agc_manual(agc_manual),
    .agc_base(agc_base),
    .agc_slope(agc_slope),
    .agc_gain(agc_gain),
    .agc_out(agc_out),
    .gain_now(gain_now)
  );

  mrx_ddr_out u_mrx_ddr_out (
    .clk(clk_sample),
    .rst_n(rst_dp_n),
    .agc_out(agc_out),
    .mrx_data(mrx_data),
    .mrx_clk(mrx_clk)
  );

  // TRANSMIT DATAPATH
  mtx_ddr_in u_mtx_ddr_in (
    .clk(clk_mtx),
    .rst_n(rst_mtx_n),
    .mtx_data(mtx_data),
    .sample_even(sample_even),
    .sample_odd(sample_odd)
  );

  mtx_fifo u_mtx_fifo (
    .wr_clk(clk_mtx),
    .wr_rst_n(rst_fifo_wr_n),
    .rd_clk(clk_sample),
    .rd_rst_n(rst_fifo_rd_n),
    .scan_en(scan_en),
    .wr_even(sample_even),
    .wr_odd(sample_odd),
    .tx_sample(tx_sample),
    .underflow(fifo_underflow),
    .overflow(fifo_overflow)
  );

  dac_out u_dac_out (
    .clk(clk_sample),
    .rst_n(rst_dp_n),
    .tx_sample(tx_sample),
    .carrier(carrier),
    .dac_word(dac_word),
    .dac_data(dac_data),
    .dac_clk(dac_clk)
  );

  // TELEMETRY
  tlm_tx u_tlm_tx (
    .clk(clk_sample),
    .rst_n(rst_sample_n),
    .dp_rst_n(rst_dp_n),
    .scan_en(scan_en),
    .uart_rx(uart_rx),
    .uart_div(uart_div),
    .bit_div(tlm_bit_div),
    .frame_len(tlm_frame_len),
    .tx_freq(tlm_tx_freq),
    .tx_amp(tlm_tx_amp),
    .tx_en(tlm_tx_en),
    .carrier(carrier),
    .framing_error(uart_framing),
    .overflow(tlm_tx_overflow),
    .level(tlm_tx_level),
    .win_req(tx_win_req),
    .win_we(win_we),
    .win_addr(win_addr[7:0]),
    .win_wdata(win_wdata),
    .win_ack(tx_win_ack),
    .win_rdata(tx_win_rdata),
    .mem_men(tlm_men[0]),
    .mem_wen(tlm_wen[0]),
    .mem_ren(tlm_ren[0]),
    .mem_addr(tlm_addr[0]),
    .mem_din(tlm_din[0]),
    .mem_bm(tlm_bm[0]),
    .mem_dout(tlm_dout[0])
  );

  tlm_rx u_tlm_rx (
    .clk(clk_sample),
    .rst_n(rst_sample_n),
    .dp_rst_n(rst_dp_n),
    .scan_en(scan_en),
    .tlm_band(tlm_band),
    .bit_div(tlm_bit_div),
    .frame_len(tlm_frame_len),
    .uart_div(uart_div),
    .rx_thresh(tlm_rx_thresh),
    .rx_en(tlm_rx_en),
    .uart_tx(uart_tx),
    .frame_done(tlm_rx_frame),
    .overflow(tlm_rx_overflow),
    .level(tlm_rx_level),
    .win_req(rx_win_req),
    .win_we(win_we),
    .win_addr(win_addr[7:0]),
    .win_wdata(win_wdata),
    .win_ack(rx_win_ack),
    .win_rdata(rx_win_rdata),
    .mem_men(tlm_men[1]),
    .mem_wen(tlm_wen[1]),
    .mem_ren(tlm_ren[1]),
    .mem_addr(tlm_addr[1]),
    .mem_din(tlm_din[1]),
    .mem_bm(tlm_bm[1]),
    .mem_dout(tlm_dout[1])
  );

  // HISTORY
  history_log u_history_log (
    .clk(clk_sample),
    .rst_n(rst_sample_n),
    .dp_rst_n(rst_dp_n),
    .scan_en(scan_en),
    .log_en(log_en),
    .log_div(log_div),
    .level_lo(level_lo),
    .level_hi(level_hi),
    .loss(loss),
    .tilt(tilt),
    .gain_now(gain_now),
    .leak_power(leak_power),
    .tilt_index(tilt_index),
    .alarm(alarm),
    .table_active(table_active),
    .adapt_en(adapt_en),
    .coef_flat(coef_flat),
    .log_ptr(log_ptr),
    .win_req(hist_win_req),
    .win_we(win_we),
    .win_addr(win_addr),
    .win_wdata(win_wdata),
    .win_ack(hist_win_ack),
    .win_rdata(hist_win_rdata),
    .bank0_men(hist_men[0]),
    .bank0_wen(hist_wen[0]),
    .bank0_ren(hist_ren[0]),
    .bank0_addr(hist_addr[0]),
    .bank0_din(hist_din[0]),
    .bank0_bm(hist_bm[0]),
    .bank0_dout(hist_dout[0]),
    .bank1_men(hist_men[1]),
    .bank1_wen(hist_wen[1]),
    .bank1_ren(hist_ren[1]),
    .bank1_addr(hist_addr[1]),
    .bank1_din(hist_din[1]),
    .bank1_bm(hist_bm[1]),
    .bank1_dout(hist_dout[1]),
    .bank2_men(hist_men[2]),
    .bank2_wen(hist_wen[2]),
    .bank2_ren(hist_ren[2]),
    .bank2_addr(hist_addr[2]),
    .bank2_din(hist_din[2]),
    .bank2_bm(hist_bm[2]),
    .bank2_dout(hist_dout[2]),
    .bank3_men(hist_men[3]),
    .bank3_wen(hist_wen[3]),
    .bank3_ren(hist_ren[3]),
    .bank3_addr(hist_addr[3]),
    .bank3_din(hist_din[3]),
    .bank3_bm(hist_bm[3]),
    .bank3_dout(hist_dout[3])
  );

  // HOST INTERFACE
  spi_slave u_spi_slave (
    .clk(clk_spi),
    .rst_n(rst_spi_n),
    .frame_rst_n(spi_frame_rst_n),
    .idle_set_n(spi_idle_set_n),
    .scan_en(scan_en),
    .mosi(spi_mosi),
    .miso(spi_miso),
    .busy(host_busy),
    .rdata(host_rdata),
    .wr_toggle(wr_toggle),
    .rd_toggle(rd_toggle),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .idle(spi_idle)
  );

  host_regs #(
    .TAPS(CANCEL_TAPS)
  ) u_host_regs (
    .clk(clk_sample),
    .rst_n(rst_sample_n),
    .scan_en(scan_en),
    .spi_idle(spi_idle),
    .wr_toggle(wr_toggle),
    .rd_toggle(rd_toggle),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .rdata(host_rdata),
    .busy(host_busy),
    .irq(irq),
    .dp_rst_req(dp_rst_req),
    .mtx_rst_req(mtx_rst_req),
    .adapt_en(adapt_en),
    .log_en(log_en),
    .agc_manual(agc_manual),
    .tlm_tx_en(tlm_tx_en),
    .tlm_rx_en(tlm_rx_en),
    .swap_req(swap_req),
    .swap_done(swap_done),
    .bist_start(bist_start),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_refused(bist_refused),
    .bist_fail_map(bist_fail_map),
    .bulk_delay(bulk_delay),
    .mu_shift(mu_shift),
    .pilot_lo_freq(pilot_lo_freq),
    .pilot_hi_freq(pilot_hi_freq),
    .pilot_dump(pilot_dump),
    .tilt_base(tilt_base),
    .loss_ref(loss_ref),
    .loss_alarm(loss_alarm),
    .agc_base(agc_base),
    .agc_slope(agc_slope),
    .agc_gain(agc_gain),
    .tlm_tx_freq(tlm_tx_freq),
    .tlm_tx_amp(tlm_tx_amp),
    .tlm_bit_div(tlm_bit_div),
    .uart_div(uart_div),
    .tlm_frame_len(tlm_frame_len),
    .tlm_rx_thresh(tlm_rx_thresh),
    .log_div(log_div),
    .fifo_underflow(fifo_underflow),
    .fifo_overflow(fifo_overflow),
    .adc_overrange(ovr_pulse),
    .uart_framing(uart_framing),
    .tlm_rx_frame(tlm_rx_frame),
    .alarm(alarm),
    .table_active(table_active),
    .tlm_tx_overflow(tlm_tx_overflow),
    .tlm_rx_overflow(tlm_rx_overflow),
    .log_ptr(log_ptr),
    .pilot_lo_level(level_lo),
    .pilot_hi_level(level_hi),
    .loss(loss),
    .tilt(tilt),
    .tilt_index(tilt_index),
    .agc_gain_now(gain_now),
    .leak_power(leak_power),
    .adc_ovr_count(ovr_count),
    .tlm_tx_level(tlm_tx_level),
    .tlm_rx_level(tlm_rx_level),
    .coef_flat(coef_flat),
    .win_we(win_we),
    .win_addr(win_addr),
    .win_wdata(win_wdata),
    .tilt_win_req(tilt_win_req),
    .tilt_win_ack(tilt_win_ack),
    .tilt_win_rdata(tilt_win_rdata),
    .tx_win_req(tx_win_req),
    .tx_win_ack(tx_win_ack),
    .tx_win_rdata(tx_win_rdata),
    .rx_win_req(rx_win_req),
    .rx_win_ack(rx_win_ack),
    .rx_win_rdata(rx_win_rdata),
    .hist_win_req(hist_win_req),
    .hist_win_ack(hist_win_ack),
    .hist_win_rdata(hist_win_rdata)
  );

  assign alarm_n = ~alarm;

  // SELF-TEST
  mbist_ctrl u_mbist_ctrl (
    .clk(clk_sample),
    .rst_n(rst_sample_n),
    .scan_en(scan_en),
    .start(bist_start),
    .dp_rst(dp_rst_req),
    .fail(bist_fail),
    .busy(bist_busy),
    .done(bist_done),
    .refused(bist_refused),
    .fail_map(bist_fail_map),
    .cmd_run(cmd_run),
    .cmd_clear(cmd_clear),
    .cmd_en(cmd_en),
    .cmd_valid(cmd_valid),
    .cmd_write(cmd_write),
    .cmd_value(cmd_value),
    .cmd_background(cmd_background),
    .cmd_addr(cmd_addr)
  );

  // HISTORY BANKS
  mbist_collar #(
    .WIDTH(64),
    .ADDR_BITS(10)
  ) u_collar_hist_bank_0 (
    .clk(clk_sample),
    .rst_n(rst_sample_n),
    .scan_en(scan_en),
    .cmd_run(cmd_run),
    .cmd_clear(cmd_clear),
    .cmd_en(cmd_en),
    .cmd_valid(cmd_valid),
    .cmd_write(cmd_write),
    .cmd_value(cmd_value),
    .cmd_background(cmd_background),
    .cmd_addr(cmd_addr),
    .dout(hist_dout[0]),
    .bist_en(hist_bist_en[0]),
    .bist_men(hist_bist_men[0]),
    .bist_wen(hist_bist_wen[0]),
    .bist_ren(hist_bist_ren[0]),
    .bist_addr(hist_bist_addr[0]),
    .bist_din(hist_bist_din[0]),
    .bist_bm(hist_bist_bm[0]),
    .fail(bist_fail[0])
  );

  sram_1024x64 u_hist_bank_0 (
    .clk(clk_sample),
    .rst_n(rst_sample_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .men(hist_men[0]),
    .wen(hist_wen[0]),
    .ren(hist_ren[0]),
    .addr(hist_addr[0]),
    .din(hist_din[0]),
    .bm(hist_bm[0]),
    .dout(hist_dout[0]),
    .bist_en(hist_bist_en[0]),
    .bist_men(hist_bist_men[0]),
    .bist_wen(hist_bist_wen[0]),
    .bist_ren(hist_bist_ren[0]),
    .bist_addr(hist_bist_addr[0]),
    .bist_din(hist_bist_din[0]),
    .bist_bm(hist_bist_bm[0])
  );

  mbist_collar #(
    .WIDTH(64),
    .ADDR_BITS(10)
  ) u_collar_hist_bank_1 (
    .clk(clk_sample),
    .rst_n(rst_sample_n),
    .scan_en(scan_en),
    .cmd_run(cmd_run),
    .cmd_clear(cmd_clear),
    .cmd_en(cmd_en),
    .cmd_valid(cmd_valid),
    .cmd_write(cmd_write),
    .cmd_value(cmd_value),
    .cmd_background(cmd_background),
    .cmd_addr(cmd_addr),
    .dout(hist_dout[1]),
    .bist_en(hist_bist_en[1]),
    .bist_men(hist_bist_men[1]),
    .bist_wen(hist_bist_wen[1]),
    .bist_ren(hist_bist_ren[1]),
    .bist_addr(hist_bist_addr[1]),
    .bist_din(hist_bist_din[1]),
    .bist_bm(hist_bist_bm[1]),
    .fail(bist_fail[1])
  );

  sram_1024x64 u_hist_bank_1 (
    .clk(clk_sample),
    .rst_n(rst_sample_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .men(hist_men[1]),
    .wen(hist_wen[1]),
    .ren(hist_ren[1]),
    .addr(hist_addr[1]),
    .din(hist_din[1]),
    .bm(hist_bm[1]),
    .dout(hist_dout[1]),
    .bist_en(hist_bist_en[1]),
    .bist_men(hist_bist_men[1]),
    .bist_wen(hist_bist_wen[1]),
    .bist_ren(hist_bist_ren[1]),
    .bist_addr(hist_bist_addr[1]),
    .bist_din(hist_bist_din[1]),
    .bist_bm(hist_bist_bm[1])
  );

  mbist_collar #(
    .WIDTH(64),
    .ADDR_BITS(10)
  ) u_collar_hist_bank_2 (
    .clk(clk_sample),
    .rst_n(rst_sample_n),
    .scan_en(scan_en),
    .cmd_run(cmd_run),
    .cmd_clear(cmd_clear),
    .cmd_en(cmd_en),
    .cmd_valid(cmd_valid),
    .cmd_write(cmd_write),
    .cmd_value(cmd_value),
    .cmd_background(cmd_background),
    .cmd_addr(cmd_addr),
    .dout(hist_dout[2]),
    .bist_en(hist_bist_en[2]),
    .bist_men(hist_bist_men[2]),
    .bist_wen(hist_bist_wen[2]),
    .bist_ren(hist_bist_ren[2]),
    .bist_addr(hist_bist_addr[2]),
    .bist_din(hist_bist_din[2]),
    .bist_bm(hist_bist_bm[2]),
    .fail(bist_fail[2])
  );

  sram_1024x64 u_hist_bank_2 (
    .clk(clk_sample),
    .rst_n(rst_sample_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .men(hist_men[2]),
    .wen(hist_wen[2]),
    .ren(hist_ren[2]),
    .addr(hist_addr[2]),
    .din(hist_din[2]),
    .bm(hist_bm[2]),
    .dout(hist_dout[2]),
    .bist_en(hist_bist_en[2]),
    .bist_men(hist_bist_men[2]),
    .bist_wen(hist_bist_wen[2]),
    .bist_ren(hist_bist_ren[2]),
    .bist_addr(hist_bist_addr[2]),
    .bist_din(hist_bist_din[2]),
    .bist_bm(hist_bist_bm[2])
  );

  mbist_collar #(
    .WIDTH(64),
    .ADDR_BITS(10)
  ) u_collar_hist_bank_3 (
    .clk(clk_sample),
    .rst_n(rst_sample_n),
    .scan_en(scan_en),
    .cmd_run(cmd_run),
    .cmd_clear(cmd_clear),
    .cmd_en(cmd_en),
    .cmd_valid(cmd_valid),
    .cmd_write(cmd_write),
    .cmd_value(cmd_value),
    .cmd_background(cmd_background),
    .cmd_addr(cmd_addr),
    .dout(hist_dout[3]),
    .bist_en(hist_bist_en[3]),
    .bist_men(hist_bist_men[3]),
    .bist_wen(hist_bist_wen[3]),
    .bist_ren(hist_bist_ren[3]),
    .bist_addr(hist_bist_addr[3]),
    .bist_din(hist_bist_din[3]),
    .bist_bm(hist_bist_bm[3]),
    .fail(bist_fail[3])
  );

  sram_1024x64 u_hist_bank_3 (
    .clk(clk_sample),
    .rst_n(rst_sample_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .men(hist_men[3]),
    .wen(hist_wen[3]),
    .ren(hist_ren[3]),
    .addr(hist_addr[3]),
    .din(hist_din[3]),
    .bm(hist_bm[3]),
    .dout(hist_dout[3]),
    .bist_en(hist_bist_en[3]),
    .bist_men(hist_bist_men[3]),
    .bist_wen(hist_bist_wen[3]),
    .bist_ren(hist_bist_ren[3]),
    .bist_addr(hist_bist_addr[3]),
    .bist_din(hist_bist_din[3]),
    .bist_bm(hist_bist_bm[3])
  );

  // TILT TABLES
  mbist_collar #(
    .WIDTH(32),
    .ADDR_BITS(8)
  ) u_collar_tilt_table_0 (
    .clk(clk_sample),
    .rst_n(rst_sample_n),
    .scan_en(scan_en),
    .cmd_run(cmd_run),
    .cmd_clear(cmd_clear),
    .cmd_en(cmd_en),
    .cmd_valid(cmd_valid),
    .cmd_write(cmd_write),
    .cmd_value(cmd_value),
    .cmd_background(cmd_background),
    .cmd_addr(cmd_addr),
    .dout(tilt_dout[0]),
    .bist_en(tilt_bist_en[0]),
    .bist_men(tilt_bist_men[0]),
    .bist_wen(tilt_bist_wen[0]),
    .bist_ren(tilt_bist_ren[0]),
    .bist_addr(tilt_bist_addr[0]),
    .bist_din(tilt_bist_din[0]),
    .bist_bm(tilt_bist_bm[0]),
    .fail(bist_fail[4])
  );

  sram_256x32 u_tilt_table_0 (
    .clk(clk_sample),
    .rst_n(rst_sample_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .men(tilt_men[0]),
    .wen(tilt_wen[0]),
    .ren(tilt_ren[0]),
    .addr(tilt_addr[0]),
    .din(tilt_din[0]),
    .bm(tilt_bm[0]),
    .dout(tilt_dout[0]),
    .bist_en(tilt_bist_en[0]),
    .bist_men(tilt_bist_men[0]),
    .bist_wen(tilt_bist_wen[0]),
    .bist_ren(tilt_bist_ren[0]),
    .bist_addr(tilt_bist_addr[0]),
    .bist_din(tilt_bist_din[0]),
    .bist_bm(tilt_bist_bm[0])
  );

  mbist_collar #(
    .WIDTH(32),
    .ADDR_BITS(8)
  ) u_collar_tilt_table_1 (
    .clk(clk_sample),
    .rst_n(rst_sample_n),
    .scan_en(scan_en),
    .cmd_run(cmd_run),
    .cmd_clear(cmd_clear),
    .cmd_en(cmd_en),
    .cmd_valid(cmd_valid),
    .cmd_write(cmd_write),
    .cmd_value(cmd_value),
    .cmd_background(cmd_background),
    .cmd_addr(cmd_addr),
    .dout(tilt_dout[1]),
    .bist_en(tilt_bist_en[1]),
    .bist_men(tilt_bist_men[1]),
    .bist_wen(tilt_bist_wen[1]),
    .bist_ren(tilt_bist_ren[1]),
    .bist_addr(tilt_bist_addr[1]),
    .bist_din(tilt_bist_din[1]),
    .bist_bm(tilt_bist_bm[1]),
    .fail(bist_fail[5])
  );

  sram_256x32 u_tilt_table_1 (
    .clk(clk_sample),
    .rst_n(rst_sample_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .men(tilt_men[1]),
    .wen(tilt_wen[1]),
    .ren(tilt_ren[1]),
    .addr(tilt_addr[1]),
    .din(tilt_din[1]),
    .bm(tilt_bm[1]),
    .dout(tilt_dout[1]),
    .bist_en(tilt_bist_en[1]),
    .bist_men(tilt_bist_men[1]),
    .bist_wen(tilt_bist_wen[1]),
    .bist_ren(tilt_bist_ren[1]),
    .bist_addr(tilt_bist_addr[1]),
    .bist_din(tilt_bist_din[1]),
    .bist_bm(tilt_bist_bm[1])
  );

  // TELEMETRY BUFFERS
  mbist_collar #(
    .WIDTH(16),
    .ADDR_BITS(8)
  ) u_collar_tlm_buf_0 (
    .clk(clk_sample),
    .rst_n(rst_sample_n),
    .scan_en(scan_en),
    .cmd_run(cmd_run),
    .cmd_clear(cmd_clear),
    .cmd_en(cmd_en),
    .cmd_valid(cmd_valid),
    .cmd_write(cmd_write),
    .cmd_value(cmd_value),
    .cmd_background(cmd_background),
    .cmd_addr(cmd_addr),
    .dout(tlm_dout[0]),
    .bist_en(tlm_bist_en[0]),
    .bist_men(tlm_bist_men[0]),
    .bist_wen(tlm_bist_wen[0]),
    .bist_ren(tlm_bist_ren[0]),
    .bist_addr(tlm_bist_addr[0]),
    .bist_din(tlm_bist_din[0]),
    .bist_bm(tlm_bist_bm[0]),
    .fail(bist_fail[6])
  );

  sram_256x16 u_tlm_buf_0 (
    .clk(clk_sample),
    .rst_n(rst_sample_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .men(tlm_men[0]),
    .wen(tlm_wen[0]),
    .ren(tlm_ren[0]),
    .addr(tlm_addr[0]),
    .din(tlm_din[0]),
    .bm(tlm_bm[0]),
    .dout(tlm_dout[0]),
    .bist_en(tlm_bist_en[0]),
    .bist_men(tlm_bist_men[0]),
    .bist_wen(tlm_bist_wen[0]),
    .bist_ren(tlm_bist_ren[0]),
    .bist_addr(tlm_bist_addr[0]),
    .bist_din(tlm_bist_din[0]),
    .bist_bm(tlm_bist_bm[0])
  );

  mbist_collar #(
    .WIDTH(16),
    .ADDR_BITS(8)
  ) u_collar_tlm_buf_1 (
    .clk(clk_sample),
    .rst_n(rst_sample_n),
    .scan_en(scan_en),
    .cmd_run(cmd_run),
    .cmd_clear(cmd_clear),
    .cmd_en(cmd_en),
    .cmd_valid(cmd_valid),
    .cmd_write(cmd_write),
    .cmd_value(cmd_value),
    .cmd_background(cmd_background),
    .cmd_addr(cmd_addr),
    .dout(tlm_dout[1]),
    .bist_en(tlm_bist_en[1]),
    .bist_men(tlm_bist_men[1]),
    .bist_wen(tlm_bist_wen[1]),
    .bist_ren(tlm_bist_ren[1]),
    .bist_addr(tlm_bist_addr[1]),
    .bist_din(tlm_bist_din[1]),
    .bist_bm(tlm_bist_bm[1]),
    .fail(bist_fail[7])
  );

  sram_256x16 u_tlm_buf_1 (
    .clk(clk_sample),
    .rst_n(rst_sample_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .men(tlm_men[1]),
    .wen(tlm_wen[1]),
    .ren(tlm_ren[1]),
    .addr(tlm_addr[1]),
    .din(tlm_din[1]),
    .bm(tlm_bm[1]),
    .dout(tlm_dout[1]),
    .bist_en(tlm_bist_en[1]),
    .bist_men(tlm_bist_men[1]),
    .bist_wen(tlm_bist_wen[1]),
    .bist_ren(tlm_bist_ren[1]),
    .bist_addr(tlm_bist_addr[1]),
    .bist_din(tlm_bist_din[1]),
    .bist_bm(tlm_bist_bm[1])
  );

endmodule

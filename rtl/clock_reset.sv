// Test clock selection and reset synchronisers for every clock domain.
module clock_reset (
  input  logic clk_sample,
  input  logic mtx_clk_pad,
  input  logic spi_sck_pad,
  input  logic rst_n_pad,
  input  logic test_mode,
  input  logic scan_en,
  input  logic spi_cs_n,
  input  logic dp_rst_req,
  input  logic mtx_rst_req,
  output logic clk_mtx,
  output logic clk_spi,
  output logic rst_sample_n,
  output logic rst_dp_n,
  output logic rst_mtx_n,
  output logic rst_fifo_wr_n,
  output logic rst_fifo_rd_n,
  output logic rst_spi_n,
  output logic spi_frame_rst_n,
  output logic spi_idle_set_n
);

  logic spi_sck_muxed;
  logic raw_dp_n;
  logic raw_mtx_n;
  logic raw_fifo_n;
  logic sync_sample_n;
  logic sync_dp_n;
  logic sync_mtx_n;
  logic sync_fifo_wr_n;
  logic sync_fifo_rd_n;

  // TEST CLOCK MUXES
  cell_clock_mux u_mtx_clk_mux (
    .clk0(mtx_clk_pad),
    .clk1(clk_sample),
    .sel(test_mode),
    .clk_out(clk_mtx)
  );

  cell_clock_mux u_spi_clk_mux (
    .clk0(spi_sck_pad),
    .clk1(clk_sample),
    .sel(test_mode),
    .clk_out(spi_sck_muxed)
  );

  // The SPI clock is stopped while the chip is not selected, because the host bus may carry other devices' frames.
  cell_clock_gate u_spi_clk_gate (
    .clk_in(spi_sck_muxed),
    .enable(~spi_cs_n),
    .test_enable(scan_en),
    .clk_out(clk_spi)
  );

  // RAW RESETS
  // Register-driven resets are dropped in test mode so that no scan pattern clears a chain in mid-shift.
  assign raw_dp_n = test_mode ? rst_n_pad : (rst_n_pad & ~dp_rst_req);
  assign raw_mtx_n = test_mode ? rst_n_pad : (rst_n_pad & ~mtx_rst_req);
  assign raw_fifo_n = test_mode ? rst_n_pad : (rst_n_pad & ~dp_rst_req & ~mtx_rst_req);

  // RESET SYNCHRONISERS
  cell_sync u_rst_sample_sync (
    .clk(clk_sample),
    .rst_n(rst_n_pad),
    .d(1'b1),
    .q(sync_sample_n)
  );

  cell_sync u_rst_dp_sync (
    .clk(clk_sample),
    .rst_n(raw_dp_n),
    .d(1'b1),
    .q(sync_dp_n)
  );

  cell_sync u_rst_mtx_sync (
    .clk(clk_mtx),
    .rst_n(raw_mtx_n),
    .d(1'b1),
    .q(sync_mtx_n)
  );

  cell_sync u_rst_fifo_wr_sync (
    .clk(clk_mtx),
    .rst_n(raw_fifo_n),
    .d(1'b1),
    .q(sync_fifo_wr_n)
  );

  cell_sync u_rst_fifo_rd_sync (
    .clk(clk_sample),
    .rst_n(raw_fifo_n),
    .d(1'b1),
    .q(sync_fifo_rd_n)
  );

  // RESET OUTPUTS
  // The bypass muxes are kept cells, so that the pin reset reaches only flop reset pins in every
  // mode and never merges into the clock-gate enables that use these resets.
  logic spi_frame_sync_n;
  logic spi_idle_sync_n;

  cell_reset_mux u_rst_sample_mux (
    .rst0_n(sync_sample_n),
    .rst1_n(rst_n_pad),
    .sel(test_mode),
    .rst_out_n(rst_sample_n)
  );

  cell_reset_mux u_rst_dp_mux (
    .rst0_n(sync_dp_n),
    .rst1_n(rst_n_pad),
    .sel(test_mode),
    .rst_out_n(rst_dp_n)
  );

  cell_reset_mux u_rst_mtx_mux (
    .rst0_n(sync_mtx_n),
    .rst1_n(rst_n_pad),
    .sel(test_mode),
    .rst_out_n(rst_mtx_n)
  );

  cell_reset_mux u_rst_fifo_wr_mux (
    .rst0_n(sync_fifo_wr_n),
    .rst1_n(rst_n_pad),
    .sel(test_mode),
    .rst_out_n(rst_fifo_wr_n)
  );

  cell_reset_mux u_rst_fifo_rd_mux (
    .rst0_n(sync_fifo_rd_n),
    .rst1_n(rst_n_pad),
    .sel(test_mode),
    .rst_out_n(rst_fifo_rd_n)
  );

  // The SPI domain has no free-running clock to synchronise with, so it takes the pin reset as it is.
  assign rst_spi_n = rst_n_pad;
  assign spi_frame_sync_n = rst_n_pad & ~spi_cs_n;

  cell_reset_mux u_spi_frame_mux (
    .rst0_n(spi_frame_sync_n),
    .rst1_n(rst_n_pad),
    .sel(test_mode),
    .rst_out_n(spi_frame_rst_n)
  );

  // Chip select alone, without rst_n, sets the SPI side's idle flag.
  assign spi_idle_sync_n = ~spi_cs_n;

  cell_reset_mux u_spi_idle_mux (
    .rst0_n(spi_idle_sync_n),
    .rst1_n(rst_n_pad),
    .sel(test_mode),
    .rst_out_n(spi_idle_set_n)
  );

endmodule

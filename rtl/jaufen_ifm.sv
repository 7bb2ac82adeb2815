// Jaufen-IFM chip top: pad ring around the IF multiplexer core.
module jaufen_ifm (
  input  wire clk_sample,
  input  wire [11:0] adc_data,
  input  wire adc_ovr,
  input  wire rst_n,
  input  wire test_mode,
  output wire [11:0] mrx_data,
  output wire mrx_clk,
  input  wire spi_sck,
  input  wire spi_cs_n,
  input  wire spi_mosi,
  output wire [11:0] dac_data,
  output wire dac_clk,
  output wire spi_miso,
  output wire irq,
  output wire alarm_n,
  input  wire [11:0] mtx_data,
  input  wire mtx_clk,
  input  wire uart_rx,
  output wire uart_tx,
  input  wire scan_en
);

  // PAD NETS
  wire core_clk_sample;
  wire [11:0] core_adc_data;
  wire core_adc_ovr;
  wire core_rst_n;
  wire core_test_mode;
  wire [11:0] core_mrx_data;
  wire core_mrx_clk;
  wire core_spi_sck;
  wire core_spi_cs_n;
  wire core_spi_mosi;
  wire [11:0] core_dac_data;
  wire core_dac_clk;
  wire core_spi_miso;
  wire core_irq;
  wire core_alarm_n;
  wire [11:0] core_mtx_data;
  wire core_mtx_clk;
  wire core_uart_rx;
  wire core_uart_tx;
  wire core_scan_en;

  // WEST PADS
  sg13g2_IOPadIn u_pad_clk_sample (
    .pad(clk_sample),
    .p2c(core_clk_sample)
  );
  (* keep *)
  sg13g2_IOPadVss u_pad_vss_w0 ();
  sg13g2_IOPadIn u_pad_adc_data_0 (
    .pad(adc_data[0]),
    .p2c(core_adc_data[0])
  );
  sg13g2_IOPadIn u_pad_adc_data_1 (
    .pad(adc_data[1]),
    .p2c(core_adc_data[1])
  );
  sg13g2_IOPadIn u_pad_adc_data_2 (
    .pad(adc_data[2]),
    .p2c(core_adc_data[2])
  );
  sg13g2_IOPadIn u_pad_adc_data_3 (
    .pad(adc_data[3]),
    .p2c(core_adc_data[3])
  );
  sg13g2_IOPadIn u_pad_adc_data_4 (
    .pad(adc_data[4]),
    .p2c(core_adc_data[4])
  );
  sg13g2_IOPadIn u_pad_adc_data_5 (
    .pad(adc_data[5]),
    .p2c(core_adc_data[5])
  );
  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_w ();
  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_w ();
  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_w ();
  sg13g2_IOPadIn u_pad_adc_data_6 (
    .pad(adc_data[6]),
    .p2c(core_adc_data[6])
  );
  sg13g2_IOPadIn u_pad_adc_data_7 (
    .pad(adc_data[7]),
    .p2c(core_adc_data[7])
  );
  sg13g2_IOPadIn u_pad_adc_data_8 (
    .pad(adc_data[8]),
    .p2c(core_adc_data[8])
  );
  sg13g2_IOPadIn u_pad_adc_data_9 (
    .pad(adc_data[9]),
    .p2c(core_adc_data[9])
  );
  sg13g2_IOPadIn u_pad_adc_data_10 (
    .pad(adc_data[10]),
    .p2c(core_adc_data[10])
  );
  sg13g2_IOPadIn u_pad_adc_data_11 (
    .pad(adc_data[11]),
    .p2c(core_adc_data[11])
  );
  (* keep *)
  sg13g2_IOPadVss u_pad_vss_w1 ();
  sg13g2_IOPadIn u_pad_adc_ovr (
    .pad(adc_ovr),
    .p2c(core_adc_ovr)
  );
  sg13g2_IOPadIn u_pad_rst_n (
    .pad(rst_n),
    .p2c(core_rst_n)
  );
  sg13g2_IOPadIn u_pad_test_mode (
    .pad(test_mode),
    .p2c(core_test_mode)
  );

  // NORTH PADS
  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_n0 ();
  sg13g2_IOPadOut30mA u_pad_mrx_data_0 (
    .pad(mrx_data[0]),
    .c2p(core_mrx_data[0])
  );
  sg13g2_IOPadOut30mA u_pad_mrx_data_1 (
    .pad(mrx_data[1]),
    .c2p(core_mrx_data[1])
  );
  sg13g2_IOPadOut30mA u_pad_mrx_data_2 (
    .pad(mrx_data[2]),
    .c2p(core_mrx_data[2])
  );
  sg13g2_IOPadOut30mA u_pad_mrx_data_3 (
    .pad(mrx_data[3]),
    .c2p(core_mrx_data[3])
  );
  sg13g2_IOPadOut30mA u_pad_mrx_data_4 (
    .pad(mrx_data[4]),
    .c2p(core_mrx_data[4])
  );
  sg13g2_IOPadOut30mA u_pad_mrx_data_5 (
    .pad(mrx_data[5]),
    .c2p(core_mrx_data[5])
  );
  (* keep *)
  sg13g2_IOPadVss u_pad_vss_n ();
  sg13g2_IOPadOut30mA u_pad_mrx_clk (
    .pad(mrx_clk),
    .c2p(core_mrx_clk)
  );
  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_n ();
  sg13g2_IOPadOut30mA u_pad_mrx_data_6 (
    .pad(mrx_data[6]),
    .c2p(core_mrx_data[6])
  );
  sg13g2_IOPadOut30mA u_pad_mrx_data_7 (
    .pad(mrx_data[7]),
    .c2p(core_mrx_data[7])
  );
  sg13g2_IOPadOut30mA u_pad_mrx_data_8 (
    .pad(mrx_data[8]),
    .c2p(core_mrx_data[8])
  );
  sg13g2_IOPadOut30mA u_pad_mrx_data_9 (
    .pad(mrx_data[9]),
    .c2p(core_mrx_data[9])
  );
  sg13g2_IOPadOut30mA u_pad_mrx_data_10 (
    .pad(mrx_data[10]),
    .c2p(core_mrx_data[10])
  );
  sg13g2_IOPadOut30mA u_pad_mrx_data_11 (
    .pad(mrx_data[11]),
    .c2p(core_mrx_data[11])
  );
  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_n ();
  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_n1 ();
  sg13g2_IOPadIn u_pad_spi_sck (
    .pad(spi_sck),
    .p2c(core_spi_sck)
  );
  sg13g2_IOPadIn u_pad_spi_cs_n (
    .pad(spi_cs_n),
    .p2c(core_spi_cs_n)
  );
  sg13g2_IOPadIn u_pad_spi_mosi (
    .pad(spi_mosi),
    .p2c(core_spi_mosi)
  );

  // EAST PADS
  (* keep *)
  sg13g2_IOPadVss u_pad_vss_e0 ();
  sg13g2_IOPadOut30mA u_pad_dac_data_0 (
    .pad(dac_data[0]),
    .c2p(core_dac_data[0])
  );
  sg13g2_IOPadOut30mA u_pad_dac_data_1 (
    .pad(dac_data[1]),
    .c2p(core_dac_data[1])
  );
  sg13g2_IOPadOut30mA u_pad_dac_data_2 (
    .pad(dac_data[2]),
    .c2p(core_dac_data[2])
  );
  sg13g2_IOPadOut30mA u_pad_dac_data_3 (
    .pad(dac_data[3]),
    .c2p(core_dac_data[3])
  );
  sg13g2_IOPadOut30mA u_pad_dac_data_4 (
    .pad(dac_data[4]),
    .c2p(core_dac_data[4])
  );
  sg13g2_IOPadOut30mA u_pad_dac_data_5 (
    .pad(dac_data[5]),
    .c2p(core_dac_data[5])
  );
  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_e ();
  sg13g2_IOPadOut30mA u_pad_dac_clk (
    .pad(dac_clk),
    .c2p(core_dac_clk)
  );
  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_e ();
  sg13g2_IOPadOut30mA u_pad_dac_data_6 (
    .pad(dac_data[6]),
    .c2p(core_dac_data[6])
  );
  sg13g2_IOPadOut30mA u_pad_dac_data_7 (
    .pad(dac_data[7]),
    .c2p(core_dac_data[7])
  );
  sg13g2_IOPadOut30mA u_pad_dac_data_8 (
    .pad(dac_data[8]),
    .c2p(core_dac_data[8])
  );
  sg13g2_IOPadOut30mA u_pad_dac_data_9 (
    .pad(dac_data[9]),
    .c2p(core_dac_data[9])
  );
  sg13g2_IOPadOut30mA u_pad_dac_data_10 (
    .pad(dac_data[10]),
    .c2p(core_dac_data[10])
  );
  sg13g2_IOPadOut30mA u_pad_dac_data_11 (
    .pad(dac_data[11]),
    .c2p(core_dac_data[11])
  );
  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_e ();
  (* keep *)
  sg13g2_IOPadVss u_pad_vss_e1 ();
  sg13g2_IOPadOut16mA u_pad_spi_miso (
    .pad(spi_miso),
    .c2p(core_spi_miso)
  );
  sg13g2_IOPadOut30mA u_pad_irq (
    .pad(irq),
    .c2p(core_irq)
  );
  sg13g2_IOPadOut30mA u_pad_alarm_n (
    .pad(alarm_n),
    .c2p(core_alarm_n)
  );

  // SOUTH PADS
  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_s0 ();
  sg13g2_IOPadIn u_pad_mtx_data_0 (
    .pad(mtx_data[0]),
    .p2c(core_mtx_data[0])
  );
  sg13g2_IOPadIn u_pad_mtx_data_1 (
    .pad(mtx_data[1]),
    .p2c(core_mtx_data[1])
  );
  sg13g2_IOPadIn u_pad_mtx_data_2 (
    .pad(mtx_data[2]),
    .p2c(core_mtx_data[2])
  );
  sg13g2_IOPadIn u_pad_mtx_data_3 (
    .pad(mtx_data[3]),
    .p2c(core_mtx_data[3])
  );
  sg13g2_IOPadIn u_pad_mtx_data_4 (
    .pad(mtx_data[4]),
    .p2c(core_mtx_data[4])
  );
  sg13g2_IOPadIn u_pad_mtx_data_5 (
    .pad(mtx_data[5]),
    .p2c(core_mtx_data[5])
  );
  (* keep *)
  sg13g2_IOPadVss u_pad_vss_s ();
  sg13g2_IOPadIn u_pad_mtx_clk (
    .pad(mtx_clk),
    .p2c(core_mtx_clk)
  );
  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_s ();
  sg13g2_IOPadIn u_pad_mtx_data_6 (
    .pad(mtx_data[6]),
    .p2c(core_mtx_data[6])
  );
  sg13g2_IOPadIn u_pad_mtx_data_7 (
    .pad(mtx_data[7]),
    .p2c(core_mtx_data[7])
  );
  sg13g2_IOPadIn u_pad_mtx_data_8 (
    .pad(mtx_data[8]),
    .p2c(core_mtx_data[8])
  );
  sg13g2_IOPadIn u_pad_mtx_data_9 (
    .pad(mtx_data[9]),
    .p2c(core_mtx_data[9])
  );
  sg13g2_IOPadIn u_pad_mtx_data_10 (
    .pad(mtx_data[10]),
    .p2c(core_mtx_data[10])
  );
  sg13g2_IOPadIn u_pad_mtx_data_11 (
    .pad(mtx_data[11]),
    .p2c(core_mtx_data[11])
  );
  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_s ();
  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_s1 ();
  sg13g2_IOPadIn u_pad_uart_rx (
    .pad(uart_rx),
    .p2c(core_uart_rx)
  );
  sg13g2_IOPadOut30mA u_pad_uart_tx (
    .pad(uart_tx),
    .c2p(core_uart_tx)
  );
  sg13g2_IOPadIn u_pad_scan_en (
    .pad(scan_en),
    .p2c(core_scan_en)
  );

  // CORE
  ifm_core u_core (
    .clk_sample(core_clk_sample),
    .adc_data(core_adc_data),
    .adc_ovr(core_adc_ovr),
    .rst_n(core_rst_n),
    .test_mode(core_test_mode),
    .mrx_data(core_mrx_data),
    .mrx_clk(core_mrx_clk),
    .spi_sck(core_spi_sck),
    .spi_cs_n(core_spi_cs_n),
    .spi_mosi(core_spi_mosi),
    .dac_data(core_dac_data),
    .dac_clk(core_dac_clk),
    .spi_miso(core_spi_miso),
    .irq(core_irq),
    .alarm_n(core_alarm_n),
    .mtx_data(core_mtx_data),
    .mtx_clk(core_mtx_clk),
    .uart_rx(core_uart_rx),
    .uart_tx(core_uart_tx),
    .scan_en(core_scan_en)
  );

endmodule

`timescale 1ns/1ps

module reset_x_tb;

  localparam real SAMPLE_PERIOD = 10.0;
  localparam real MTX_PERIOD = 20.0;
  localparam real SPI_PERIOD = 50.0;
  localparam int RESET_CYCLES = 8;
  localparam int RELEASED_CYCLES = 64;

  // CHIP PINS
  logic clk_sample = 1'b0;
  logic [11:0] adc_data = 12'd0;
  logic adc_ovr = 1'b0;
  logic rst_n = 1'bx;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic spi_sck = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic [11:0] mtx_data = 12'd0;
  logic mtx_clk = 1'b0;
  logic uart_rx = 1'b1;
  wire [11:0] mrx_data;
  wire mrx_clk;
  wire [11:0] dac_data;
  wire dac_clk;
  wire spi_miso;
  wire irq;
  wire alarm_n;
  wire uart_tx;

  jaufen_ifm dut (
    .clk_sample(clk_sample),
    .adc_data(adc_data),
    .adc_ovr(adc_ovr),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .mrx_data(mrx_data),
    .mrx_clk(mrx_clk),
    .spi_sck(spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .dac_data(dac_data),
    .dac_clk(dac_clk),
    .spi_miso(spi_miso),
    .irq(irq),
    .alarm_n(alarm_n),
    .mtx_data(mtx_data),
    .mtx_clk(mtx_clk),
    .uart_rx(uart_rx),
    .uart_tx(uart_tx),
    .scan_en(scan_en)
  );

  // CLOCKS
  // The SPI clock runs with the chip deselected, as it does on a bus shared with other devices.
  always #(SAMPLE_PERIOD / 2) clk_sample = ~clk_sample;

  // mtx_clk is frequency-locked to the sample clock at an unknown phase.
  initial begin
    #3.7;
    forever #(MTX_PERIOD / 2) mtx_clk = ~mtx_clk;
  end

  initial begin
    #1.3;
    forever #(SPI_PERIOD / 2) spi_sck = ~spi_sck;
  end

  // OUTPUT CHECKS
  string label = "rtl";
  string phase = "";
  int samples = 0;
  int unknown_samples = 0;
  int wrong_samples = 0;
  int first_unknown[string];
  int first_wrong[string];

  task automatic check_pin(string name, int width, logic [11:0] value, logic [11:0] expected);
    for (int i = 0; i < width; i++) begin
      string pin = (width > 1) ? $sformatf("%s[%0d]", name, i) : name;
      if ($isunknown(value[i])) begin
        unknown_samples++;
        if (!first_unknown.exists(pin)) begin
          first_unknown[pin] = samples;
          $display("%t (%s): %s is %b", $realtime, phase, pin, value[i]);
        end
      end else if (value[i] !== expected[i]) begin
        wrong_samples++;
        if (!first_wrong.exists(pin)) begin
          first_wrong[pin] = samples;
          $display("%t (%s): %s is %b, expected %b", $realtime, phase, pin, value[i], expected[i]);
        end
      end
    end
  endtask

  task automatic check_outputs();
    check_pin("mrx_data", 12, mrx_data, 12'd0);
    check_pin("mrx_clk", 1, mrx_clk, 1'b0);
    check_pin("dac_data", 12, dac_data, 12'd0);
    check_pin("dac_clk", 1, dac_clk, clk_sample);
    check_pin("spi_miso", 1, spi_miso, 1'b0);
    check_pin("irq", 1, irq, 1'b0);
    check_pin("alarm_n", 1, alarm_n, 1'b1);
    check_pin("uart_tx", 1, uart_tx, 1'b1);
    samples++;
  endtask

  // Samples fall a quarter period away from both clock edges, so dac_clk is seen high and low.
  initial begin
    #(SAMPLE_PERIOD / 4);
    forever begin
      if (phase != "") check_outputs();
      #(SAMPLE_PERIOD / 2);
    end
  end

  // RESET SEQUENCE
  initial begin
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("label=%s", label));
    #2 rst_n = 1'b0;
    repeat (RESET_CYCLES / 2) @(posedge clk_sample);
    phase = "reset";
    repeat (RESET_CYCLES / 2) @(posedge clk_sample);

    // Release between edges, as an asynchronous board reset would.
    #3 rst_n = 1'b1;
    phase = "released";
    repeat (RELEASED_CYCLES) @(posedge clk_sample);
    #(SAMPLE_PERIOD / 2);
    phase = "";

    if (samples == 0) begin
      $error("FAIL reset-x %s: no samples taken", label);
    end else if (unknown_samples != 0 || wrong_samples != 0) begin
      $error("FAIL reset-x %s: %0d pins unknown, %0d pins at a wrong value, over %0d samples",
             label, first_unknown.num(), first_wrong.num(), samples);
    end else begin
      $display("PASS reset-x %s: 30 output pins known and at their reset values over %0d samples",
               label, samples);
    end
    $finish;
  end

endmodule

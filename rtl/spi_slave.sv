// SPI mode 0 frame decoder that hands requests to the sample clock as toggles with held fields.
module spi_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frame_rst_n,
  input  logic        idle_set_n,
  input  logic        scan_en,
  input  logic        mosi,
  output logic        miso,
  input  logic        busy,
  input  logic [15:0] rdata,
  output logic        wr_toggle,
  output logic        rd_toggle,
  output logic [15:0] req_addr,
  output logic [15:0] req_wdata,
  output logic        idle
);

  localparam logic [7:0] COMMAND_WRITE = 8'h02;
  localparam logic [7:0] COMMAND_READ = 8'h03;
  localparam logic [6:0] STATUS_LOW = 7'h5A;

  logic [5:0]  bit_count_q;     // rising edges seen in this frame, stops at 48
  logic [14:0] shift_q;
  logic        is_write_q;
  logic        is_read_q;
  logic [15:0] out_q;           // MISO shift register, bit 15 on the pin
  logic        busy_sync;
  logic [15:0] shift_in;
  logic        edge_command;
  logic        edge_address;
  logic        edge_data;
  logic        edge_read_data;
  logic        in_window;
  logic        address_load;
  logic        data_load;
  logic        address_clk;
  logic        data_clk;
  logic        idle_q;          // chip select high since the last rising edge

  // FRAME POSITION
  assign shift_in = {shift_q[14:0], mosi};
  assign edge_command = (bit_count_q == 6'd7);
  assign edge_address = (bit_count_q == 6'd23);
  assign edge_read_data = (bit_count_q == 6'd31);
  assign edge_data = (bit_count_q == 6'd47);

  always_ff @(posedge clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      bit_count_q <= '0;
      shift_q <= '0;
    end else begin
      if (bit_count_q != 6'd48) begin
        bit_count_q <= bit_count_q + 6'd1;
      end
      shift_q <= shift_in[14:0];
    end
  end

  // COMMAND DECODE
  always_ff @(posedge clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      is_write_q <= 1'b0;
      is_read_q <= 1'b0;
    end else if (edge_command) begin
      is_write_q <= (shift_in[7:0] == COMMAND_WRITE);
      is_read_q <= (shift_in[7:0] == COMMAND_READ);
    end
  end

  // HELD REQUEST
  // These survive the end of the frame and are reset by the chip reset alone, so a rising chip select can never fake a second request.
  assign address_load = edge_address & (is_write_q | is_read_q);
  assign data_load = edge_data & is_write_q;

  cell_clock_gate u_address_gate (
    .clk_in(clk),
    .enable(address_load),
    .test_enable(scan_en),
    .clk_out(address_clk)
  );

  cell_clock_gate u_data_gate (
    .clk_in(clk),
    .enable(data_load),
    .test_enable(scan_en),
    .clk_out(data_clk)
  );

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      req_addr <= '0;
    end else begin
      req_addr <= shift_in;
    end
  end

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      req_wdata <= '0;
    end else begin
      req_wdata <= shift_in;
    end
  end

  // REQUEST TOGGLES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_toggle <= 1'b0;
      wr_toggle <= 1'b0;
    end else begin
      if (address_load & is_read_q) begin
        rd_toggle <= ~rd_toggle;
      end
      if (data_load) begin
        wr_toggle <= ~wr_toggle;
      end
    end
  end

  // BUSY
  cell_sync u_busy_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(busy),
    .q(busy_sync)
  );

  assign in_window = (shift_in[15:9] == 7'b0001000) | (shift_in[15:9] == 7'b0010000) | (shift_in[15:14] == 2'b01);

  // MISO
  // Each bit leaves on the rising edge ahead of the one that samples it, so the status byte starts at edge 24 and the read data at edge 32.
  always_ff @(posedge clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      out_q <= '0;
    end else if (edge_address) begin
      out_q <= {busy_sync & in_window, STATUS_LOW, 8'h00};
    end else if (edge_read_data) begin
      out_q <= is_read_q ? rdata : 16'h0000;
    end else begin
      out_q <= {out_q[14:0], 1'b0};
    end
  end

  assign miso = out_q[15];

  // IDLE FLAG
  // The register side learns of a high chip select from this register rather than from the pin,
  // so that the crossing starts in this domain. The flag stays set until the first rising edge of
  // a frame, so a frame with no edge before rst_n rises still counts as whole.
  always_ff @(posedge clk or negedge idle_set_n) begin
    if (!idle_set_n) begin
      idle_q <= 1'b1;
    end else begin
      idle_q <= 1'b0;
    end
  end

  assign idle = idle_q;

endmodule

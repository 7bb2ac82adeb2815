// Inbound telemetry from the on-off keyed band through the frame buffer to the UART.
module tlm_rx (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               dp_rst_n,
  input  logic               scan_en,
  input  logic signed [11:0] tlm_band,
  input  logic        [15:0] bit_div,
  input  logic        [5:0]  frame_len,
  input  logic        [15:0] uart_div,
  input  logic        [15:0] rx_thresh,
  input  logic               rx_en,
  output logic               uart_tx,
  output logic               frame_done,
  output logic               overflow,
  output logic        [8:0]  level,
  input  logic               win_req,
  input  logic               win_we,
  input  logic        [7:0]  win_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        [15:0] win_wdata,  // one byte per word
  /* verilator lint_on UNUSEDSIGNAL */
  output logic               win_ack,
  output logic        [15:0] win_rdata,
  output logic               mem_men,
  output logic               mem_wen,
  output logic               mem_ren,
  output logic        [7:0]  mem_addr,
  output logic        [15:0] mem_din,
  output logic        [15:0] mem_bm,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        [15:0] mem_dout    // bits 15:8 written as zero
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam logic [15:0] FRAME_HEADER = 16'h7E55;  // first bit received in bit 0
  localparam int ENVELOPE_LENGTH = 16;

  // CONFIGURATION LIMITS
  logic [15:0] uart_period;
  logic [15:0] bit_period;
  logic [5:0]  payload_length;

  assign uart_period = (uart_div < 16'd8) ? 16'd8 : uart_div;
  assign bit_period = (bit_div < 16'd16) ? 16'd16 : bit_div;

  always_comb begin
    if (frame_len == 6'd0) begin
      payload_length = 6'd1;
    end else if (frame_len > 6'd32) begin
      payload_length = 6'd32;
    end else begin
      payload_length = frame_len;
    end
  end

  // ENVELOPE
  // The window runs whether or not the demodulator is enabled, so the envelope is exact from
  // the first enabled cycle. While disabled the detector output counts as 0, and the bit
  // timer, the deframer and the UART transmitter's next start hold their state.

  logic [11:0] magnitude;
  logic [11:0] envelope_line [ENVELOPE_LENGTH];
  logic [15:0] envelope;
  logic        detect;
  logic        detect_last;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      magnitude <= '0;
      envelope <= '0;
    end else begin
      magnitude <= tlm_band[11] ? 12'(-tlm_band) : 12'(tlm_band);
      envelope <= envelope + {4'h0, magnitude} - {4'h0, envelope_line[ENVELOPE_LENGTH-1]};
    end
  end

  for (genvar i = 0; i < ENVELOPE_LENGTH; i++) begin : g_envelope_line
    logic [11:0] tap;
    logic [11:0] tap_in;

    if (i == 0) begin : g_first
      assign tap_in = magnitude;
    end else begin : g_next
      assign tap_in = envelope_line[i-1];
    end

    always_ff @(posedge clk or negedge dp_rst_n) begin
      if (!dp_rst_n) begin
        tap <= '0;
      end else begin
        tap <= tap_in;
      end
    end

    assign envelope_line[i] = tap;
  end

  assign detect = (envelope > rx_thresh);

  // BIT TIMER

  logic [15:0] bit_timer;
  logic        timer_counting;  // bit_timer is not 0
  logic        detect_change;
  logic        bit_take;

  assign detect_change = (detect != detect_last);
  assign bit_take = rx_en && !detect_change && !timer_counting;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      detect_last <= 1'b0;
      bit_timer <= '0;
      timer_counting <= 1'b0;
    end else begin
      detect_last <= rx_en && detect;
      if (rx_en) begin
        if (detect_change) begin
          bit_timer <= bit_period >> 1;
          timer_counting <= 1'b1;
        end else if (!timer_counting) begin
          bit_timer <= bit_period - 16'd1;
          timer_counting <= 1'b1;
        end else begin
          bit_timer <= bit_timer - 16'd1;
          timer_counting <= (bit_timer != 16'd1);
        end
      end
    end
  end

  // DEFRAMER

  logic        payload;
  logic [14:0] header;         // the last 15 bits, oldest in bit 0
  logic [15:0] header_next;
  logic        header_found;
  logic        header_load;
  logic        header_clk;
  logic [7:0]  byte_shift;
  logic        byte_clk;
  logic [2:0]  bit_count;
  logic [5:0]  byte_count;
  logic [5:0]  frame_bytes;
  logic        byte_done;
  logic        store_pending;
  logic        store_last;
  logic        store;
  logic        store_next;
  logic        buffer_full;

  assign header_next = {detect, header};
  assign header_found = (header_next == FRAME_HEADER);
  assign header_load = bit_take && !payload;
  assign byte_done = bit_take && payload && (bit_count == 3'd7);
  assign buffer_full = level[8];
  assign store = store_pending && !buffer_full;
  assign store_next = payload && !timer_counting && (bit_count == 3'd7);

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      payload <= 1'b0;
      bit_count <= '0;
      byte_count <= '0;
      frame_bytes <= '0;
      store_pending <= 1'b0;
      store_last <= 1'b0;
    end else begin
      store_pending <= byte_done;
      store_last <= byte_done && (byte_count == frame_bytes - 6'd1);
      if (bit_take && !payload && header_found) begin
        payload <= 1'b1;
        bit_count <= '0;
        byte_count <= '0;
        frame_bytes <= payload_length;
      end else if (bit_take && payload) begin
        bit_count <= bit_count + 3'd1;
        if (bit_count == 3'd7) begin
          byte_count <= byte_count + 6'd1;
          if (byte_count == frame_bytes - 6'd1) begin
            payload <= 1'b0;
          end
        end
      end
    end
  end

  // A found header is cleared so that the next frame needs a fresh header.
  cell_clock_gate u_header_gate (
    .clk_in      (clk),
    .enable      (header_load | ~dp_rst_n),
    .test_enable (scan_en),
    .clk_out     (header_clk)
  );

  always_ff @(posedge header_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      header <= '0;
    end else if (header_found) begin
      header <= '0;
    end else begin
      header <= header_next[15:1];
    end
  end

  cell_clock_gate u_byte_gate (
    .clk_in      (clk),
    .enable      ((bit_take && payload) | ~dp_rst_n),
    .test_enable (scan_en),
    .clk_out     (byte_clk)
  );

  always_ff @(posedge byte_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      byte_shift <= '0;
    end else begin
      byte_shift <= {detect, byte_shift[7:1]};
    end
  end

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      frame_done <= 1'b0;
      overflow <= 1'b0;
    end else begin
      frame_done <= store_last;
      overflow <= store_pending && buffer_full;
    end
  end

  // UART TRANSMITTER
  // A fetch keeps off the cycle of a byte store and the cycle before it, and yields to a
  // waiting host access, so that the host never waits more than one cycle. While a character
  // is on the line, the next byte is fetched in the last cycles of its stop bit and held, so
  // queued characters follow each other without a gap.

  logic [7:0]  write_pointer;
  logic [7:0]  read_pointer;
  logic        fetch_go;
  logic        fetch_wait_1;
  logic        fetch_wait_2;
  logic        tx_busy;
  logic        tx_ready;
  logic [15:0] tx_count;
  logic        tx_tick;
  logic [3:0]  tx_bit;         // 0 start, 1 to 8 data, 9 stop
  logic        stop_end;
  logic        start_fetched;  // character starts from the read data
  logic        start_held;     // character starts from the held byte
  logic        hold_fetched;
  logic [7:0]  held_byte;
  logic        held_valid;
  logic        held_byte_clk;
  logic [8:0]  tx_shift;
  logic        tx_shift_clk;
  logic        line_space;     // line driven low
  logic        host_wait;

  assign stop_end = tx_tick && (tx_bit == 4'd9);
  assign start_fetched = fetch_wait_2 && (!tx_busy || stop_end);
  assign hold_fetched = fetch_wait_2 && tx_busy && !stop_end;
  assign start_held = stop_end && held_valid;
  assign tx_ready = !tx_busy || ((tx_bit == 4'd9) && (tx_count <= 16'd5));
  assign fetch_go = rx_en && tx_ready && !held_valid && !fetch_wait_1 && !fetch_wait_2
                    && (level != 9'd0) && !store_pending && !store_next && !host_wait;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      level <= '0;
      fetch_wait_1 <= 1'b0;
      fetch_wait_2 <= 1'b0;
    end else begin
      fetch_wait_1 <= fetch_go;
      fetch_wait_2 <= fetch_wait_1;
      if (store) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (fetch_go) begin
        read_pointer <= read_pointer + 8'd1;
      end
      level <= level + {8'h00, store} - {8'h00, fetch_go};
    end
  end

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      tx_busy <= 1'b0;
      tx_count <= '0;
      tx_tick <= 1'b0;
      tx_bit <= '0;
      line_space <= 1'b0;
      held_valid <= 1'b0;
    end else begin
      tx_tick <= tx_busy && (tx_count == 16'd1);
      if (hold_fetched) begin
        held_valid <= 1'b1;
      end else if (start_held) begin
        held_valid <= 1'b0;
      end
      if (start_fetched || start_held) begin
        tx_busy <= 1'b1;
        tx_count <= uart_period - 16'd1;
        tx_bit <= '0;
        line_space <= 1'b1;
      end else if (tx_tick) begin
        tx_count <= uart_period - 16'd1;
        tx_bit <= tx_bit + 4'd1;
        if (tx_bit == 4'd9) begin
          tx_busy <= 1'b0;
        end else begin
          line_space <= !tx_shift[0];
        end
      end else if (tx_busy) begin
        tx_count <= tx_count - 16'd1;
      end
    end
  end

  cell_clock_gate u_held_byte_gate (
    .clk_in      (clk),
    .enable      (hold_fetched | ~dp_rst_n),
    .test_enable (scan_en),
    .clk_out     (held_byte_clk)
  );

  always_ff @(posedge held_byte_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      held_byte <= '0;
    end else begin
      held_byte <= mem_dout[7:0];
    end
  end

  cell_clock_gate u_tx_shift_gate (
    .clk_in      (clk),
    .enable      (start_fetched || start_held || tx_tick || !dp_rst_n),
    .test_enable (scan_en),
    .clk_out     (tx_shift_clk)
  );

  always_ff @(posedge tx_shift_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      tx_shift <= '0;
    end else if (start_fetched) begin
      tx_shift <= {1'b1, mem_dout[7:0]};
    end else if (start_held) begin
      tx_shift <= {1'b1, held_byte};
    end else begin
      tx_shift <= {1'b1, tx_shift[8:1]};
    end
  end

  assign uart_tx = !line_space;

  // HOST WINDOW

  logic       host_request;
  logic       host_go;
  logic       host_write;
  logic [7:0] host_addr;
  logic [7:0] host_data;
  logic       held_write;
  logic [7:0] held_addr;
  logic [7:0] held_data;
  logic       held_clk;
  logic       engine_access;
  logic       host_read_1;
  logic       host_read_2;
  logic       host_write_done;

  assign engine_access = store || fetch_go;
  assign host_request = win_req || host_wait;
  assign host_go = host_request && !engine_access;
  assign host_write = host_wait ? held_write : win_we;
  assign host_addr = host_wait ? held_addr : win_addr;
  assign host_data = host_wait ? held_data : win_wdata[7:0];

  cell_clock_gate u_held_gate (
    .clk_in      (clk),
    .enable      (win_req | ~rst_n),
    .test_enable (scan_en),
    .clk_out     (held_clk)
  );

  always_ff @(posedge held_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_write <= 1'b0;
      held_addr <= '0;
      held_data <= '0;
    end else begin
      held_write <= win_we;
      held_addr <= win_addr;
      held_data <= win_wdata[7:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_wait <= 1'b0;
      host_read_1 <= 1'b0;
      host_read_2 <= 1'b0;
      host_write_done <= 1'b0;
    end else begin
      host_wait <= host_request && engine_access;
      host_read_1 <= host_go && !host_write;
      host_read_2 <= host_read_1;
      host_write_done <= host_go && host_write;
    end
  end

  assign win_ack = host_read_2 || host_write_done;
  assign win_rdata = {8'h00, mem_dout[7:0]};

  // MACRO PORT
  assign mem_men = engine_access || host_go;
  assign mem_wen = store || (host_go && host_write);
  assign mem_ren = fetch_go || (host_go && !host_write);
  assign mem_bm = 16'hFFFF;

  always_comb begin
    if (store) begin
      mem_addr = write_pointer;
      mem_din = {8'h00, byte_shift};
    end else if (fetch_go) begin
      mem_addr = read_pointer;
      mem_din = '0;
    end else begin
      mem_addr = host_addr;
      mem_din = {8'h00, host_data};
    end
  end

endmodule

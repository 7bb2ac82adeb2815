// Outbound telemetry from the UART through the frame buffer to the on-off keyed carrier.
module tlm_tx
  import ifm_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               dp_rst_n,
  input  logic               scan_en,
  input  logic               uart_rx,
  input  logic        [15:0] uart_div,
  input  logic        [15:0] bit_div,
  input  logic        [5:0]  frame_len,
  input  logic        [23:0] tx_freq,
  input  logic        [7:0]  tx_amp,
  input  logic               tx_en,
  output logic signed [11:0] carrier,
  output logic               framing_error,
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

  localparam logic [15:0] FRAME_HEADER = 16'h7E55;  // preamble then sync, sent from bit 0

  typedef enum logic [1:0] {
    FRAMER_IDLE,
    FRAMER_SEND,
    FRAMER_FLUSH,
    FRAMER_GUARD
  } framer_state_t;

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

  // UART RECEIVER

  logic        rx_line;
  logic        rx_busy;
  logic [15:0] rx_count;
  logic        rx_tick;        // a bit is sampled in this cycle
  logic [3:0]  rx_bit;         // 0 start, 1 to 8 data, 9 stop
  logic [7:0]  rx_byte;
  logic        rx_shift;
  logic        rx_byte_clk;
  logic        rx_stop_tick;
  logic        rx_stop_next;
  logic        rx_store_try;
  logic        rx_store;
  logic        buffer_full;

  cell_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b1)
  ) u_rx_sync (
    .clk   (clk),
    .rst_n (dp_rst_n),
    .d     (uart_rx),
    .q     (rx_line)
  );

  assign buffer_full = level[8];
  assign rx_stop_tick = rx_tick && (rx_bit == 4'd9);
  assign rx_stop_next = rx_busy && (rx_count == 16'd1) && (rx_bit == 4'd9);
  assign rx_store_try = rx_stop_tick && rx_line;
  assign rx_store = rx_store_try && !buffer_full;
  assign rx_shift = rx_tick && (rx_bit != 4'd0) && (rx_bit != 4'd9);

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      rx_busy <= 1'b0;
      rx_count <= '0;
      rx_tick <= 1'b0;
      rx_bit <= '0;
    end else begin
      rx_tick <= rx_busy && (rx_count == 16'd1);
      if (!rx_busy) begin
        if (!rx_line) begin
          rx_busy <= 1'b1;
          rx_count <= (uart_period >> 1) - 16'd1;
          rx_bit <= '0;
        end
      end else if (rx_tick) begin
        rx_count <= uart_period - 16'd1;
        rx_bit <= rx_bit + 4'd1;
        if ((rx_bit == 4'd0 && rx_line) || rx_bit == 4'd9) begin
          rx_busy <= 1'b0;
        end
      end else begin
        rx_count <= rx_count - 16'd1;
      end
    end
  end

  cell_clock_gate u_rx_byte_gate (
    .clk_in      (clk),
    .enable      (rx_shift | ~dp_rst_n),
    .test_enable (scan_en),
    .clk_out     (rx_byte_clk)
  );

  always_ff @(posedge rx_byte_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      rx_byte <= '0;
    end else begin
      rx_byte <= {rx_line, rx_byte[7:1]};
    end
  end

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      framing_error <= 1'b0;
      overflow <= 1'b0;
    end else begin
      framing_error <= rx_stop_tick && !rx_line;
      overflow <= rx_store_try && buffer_full;
    end
  end

  // FRAMER
  // The sequencer runs three cycles ahead of the carrier register to cover the carrier
  // pipeline, so a frame decided in cycle f starts its sequence at f+1 and its first bit
  // reaches the carrier at f+4. After the last bit it waits those three cycles in the flush
  // state before the guard bits start.

  framer_state_t framer_state;
  logic        frame_start;
  logic [15:0] bit_timer;
  logic        bit_end;        // last cycle of a bit
  logic [8:0]  bit_index;
  logic [15:0] bit_shift;
  logic [5:0]  frame_bytes;
  logic [5:0]  frame_words;    // header and payload bytes
  logic [15:0] frame_reload;   // bit period less one, held for the frame
  logic [15:0] start_reload;
  logic        word_end;
  logic        last_bit;
  logic        load_byte;
  logic        frame_end_1;
  logic        frame_end_2;
  logic        frame_end_3;
  logic [7:0]  next_byte;      // payload byte fetched ahead of its first bit

  assign frame_start = (framer_state == FRAMER_IDLE) && tx_en
                       && (level >= {3'b000, payload_length});
  assign start_reload = bit_period - 16'd1;
  assign word_end = bit_end && (bit_index[2:0] == 3'd7) && (bit_index[8:3] != 6'd0);
  assign last_bit = word_end && (bit_index[8:3] == frame_words);
  assign load_byte = (framer_state == FRAMER_SEND) && word_end && !last_bit;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      framer_state <= FRAMER_IDLE;
      bit_timer <= '0;
      bit_end <= 1'b0;
      bit_index <= '0;
      bit_shift <= '0;
      frame_bytes <= '0;
      frame_words <= '0;
      frame_reload <= '0;
    end else begin
      bit_end <= ((framer_state == FRAMER_SEND) || (framer_state == FRAMER_GUARD))
                 && (bit_timer == 16'd1);
      case (framer_state)
        FRAMER_IDLE: begin
          if (frame_start) begin
            framer_state <= FRAMER_SEND;
            bit_timer <= start_reload;
            bit_index <= '0;
            bit_shift <= FRAME_HEADER;
            frame_bytes <= payload_length;
            frame_words <= payload_length + 6'd1;
            frame_reload <= start_reload;
          end
        end
        FRAMER_SEND: begin
          if (!bit_end) begin
            bit_timer <= bit_timer - 16'd1;
          end else if (last_bit) begin
            framer_state <= FRAMER_FLUSH;
            bit_index <= '0;
            bit_shift <= '0;
          end else begin
            bit_timer <= frame_reload;
            bit_index <= bit_index + 9'd1;
            if (word_end) begin
              bit_shift <= {8'h00, next_byte};
            end else begin
              bit_shift <= bit_shift >> 1;
            end
          end
        end
        FRAMER_FLUSH: begin
          if (frame_end_3) begin
            framer_state <= FRAMER_GUARD;
            bit_timer <= frame_reload;
          end
        end
        default: begin
          if (!bit_end) begin
            bit_timer <= bit_timer - 16'd1;
          end else begin
            bit_timer <= frame_reload;
            bit_index <= bit_index + 9'd1;
            if (bit_index[2:0] == 3'd7) begin
              framer_state <= FRAMER_IDLE;
            end
          end
        end
      endcase
    end
  end

  // Frame end, aligned with the carrier
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      frame_end_1 <= 1'b0;
      frame_end_2 <= 1'b0;
      frame_end_3 <= 1'b0;
    end else begin
      frame_end_1 <= (framer_state == FRAMER_SEND) && last_bit;
      frame_end_2 <= frame_end_1;
      frame_end_3 <= frame_end_2;
    end
  end

  // BUFFER LEVEL
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      level <= '0;
    end else begin
      level <= level + {8'h00, rx_store} - (frame_end_3 ? {3'b000, frame_bytes} : 9'd0);
    end
  end

  // PAYLOAD FETCH
  // A fetch keeps off the cycle of a stop bit and the cycle before it, and yields to a waiting
  // host access, so that the host never waits more than one cycle.

  logic [7:0] write_pointer;
  logic [7:0] read_pointer;
  logic       fetch_wanted;
  logic [5:0] fetch_left;
  logic       fetch_go;
  logic       fetch_wait_1;
  logic       fetch_wait_2;
  logic       next_byte_clk;
  logic       host_wait;

  assign fetch_go = fetch_wanted && !rx_stop_tick && !rx_stop_next && !host_wait;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fetch_wanted <= 1'b0;
      fetch_left <= '0;
      fetch_wait_1 <= 1'b0;
      fetch_wait_2 <= 1'b0;
    end else begin
      fetch_wait_1 <= fetch_go;
      fetch_wait_2 <= fetch_wait_1;
      if (rx_store) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (frame_start) begin
        fetch_wanted <= 1'b1;
        fetch_left <= payload_length;
      end else if (fetch_go) begin
        fetch_wanted <= 1'b0;
        fetch_left <= fetch_left - 6'd1;
        read_pointer <= read_pointer + 8'd1;
      end else if (load_byte) begin
        fetch_wanted <= (fetch_left != 6'd0);
      end
    end
  end

  cell_clock_gate u_next_byte_gate (
    .clk_in      (clk),
    .enable      (fetch_wait_2 | ~dp_rst_n),
    .test_enable (scan_en),
    .clk_out     (next_byte_clk)
  );

  always_ff @(posedge next_byte_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      next_byte <= '0;
    end else begin
      next_byte <= mem_dout[7:0];
    end
  end

  // CARRIER
  logic [23:0]       carrier_phase;
  logic signed [9:0] cosine;
  logic              key_1;
  logic              key_2;
  logic signed [10:0] product_high;   // product floored by 2^8
  logic signed [10:0] scaled;
  logic signed [10:0] carrier_word;   // the carrier fits in 11 bits
  logic              carrier_enable;
  logic              carrier_clk;

  assign carrier_enable = frame_start || (framer_state != FRAMER_IDLE);
  assign product_high = 11'((19'(cosine) * 19'($signed({1'b0, tx_amp}))) >>> 8);

  cell_clock_gate u_carrier_gate (
    .clk_in      (clk),
    .enable      (carrier_enable | ~dp_rst_n),
    .test_enable (scan_en),
    .clk_out     (carrier_clk)
  );

  always_ff @(posedge carrier_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      carrier_phase <= '0;
      cosine <= '0;
      key_1 <= 1'b0;
      scaled <= '0;
      key_2 <= 1'b0;
      carrier_word <= '0;
    end else begin
      carrier_phase <= frame_start ? 24'd0 : carrier_phase + tx_freq;
      cosine <= COS_LUT[carrier_phase[23:18]];
      key_1 <= (framer_state == FRAMER_SEND) && bit_shift[0];
      scaled <= product_high;
      key_2 <= key_1;
      carrier_word <= key_2 ? scaled : '0;
    end
  end

  assign carrier = {carrier_word[10], carrier_word};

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

  assign engine_access = rx_store || fetch_go;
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
  assign mem_wen = rx_store || (host_go && host_write);
  assign mem_ren = fetch_go || (host_go && !host_write);
  assign mem_bm = 16'hFFFF;

  always_comb begin
    if (rx_store) begin
      mem_addr = write_pointer;
      mem_din = {8'h00, rx_byte};
    end else if (fetch_go) begin
      mem_addr = read_pointer;
      mem_din = '0;
    end else begin
      mem_addr = host_addr;
      mem_din = {8'h00, host_data};
    end
  end

endmodule

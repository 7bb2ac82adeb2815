// Eight-entry asynchronous FIFO of sample pairs from mtx_clk to clk_sample.
module mtx_fifo (
  input  logic               wr_clk,
  input  logic               wr_rst_n,
  input  logic               rd_clk,
  input  logic               rd_rst_n,
  input  logic               scan_en,
  input  logic signed [11:0] wr_even,
  input  logic signed [11:0] wr_odd,
  output logic signed [11:0] tx_sample,
  output logic               underflow,
  output logic               overflow
);

  localparam int DEPTH = 8;
  localparam logic [3:0] START_FILL = 4'd4;

  logic [3:0] write_gray;       // crosses to rd_clk
  logic [3:0] read_gray;        // crosses to wr_clk
  logic       overflow_toggle;  // crosses to rd_clk

  // WRITE SIDE

  logic [3:0]  write_pointer;
  logic [3:0]  read_gray_sync;  // read pointer seen on wr_clk
  logic        full;
  logic [3:0]  write_pointer_next;
  logic [23:0] entry [DEPTH];
  logic [DEPTH-1:0] entry_load;
  logic [DEPTH-1:0] entry_clk;

  for (genvar i = 0; i < 4; i++) begin : g_read_gray_sync
    cell_sync #(
      .STAGES      (2),
      .RESET_VALUE (1'b0)
    ) u_read_gray_sync (
      .clk   (wr_clk),
      .rst_n (wr_rst_n),
      .d     (read_gray[i]),
      .q     (read_gray_sync[i])
    );
  end

  assign full = (write_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]});
  assign write_pointer_next = write_pointer + 4'd1;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
      overflow_toggle <= 1'b0;
    end else if (full) begin
      overflow_toggle <= ~overflow_toggle;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // ENTRY STORE
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    assign entry_load[i] = !full && (write_pointer[2:0] == i[2:0]);

    cell_clock_gate u_entry_gate (
      .clk_in      (wr_clk),
      .enable      (entry_load[i] | ~wr_rst_n),
      .test_enable (scan_en),
      .clk_out     (entry_clk[i])
    );

    logic [23:0] word;

    always_ff @(posedge entry_clk[i] or negedge wr_rst_n) begin
      if (!wr_rst_n) begin
        word <= '0;
      end else begin
        word <= {wr_odd, wr_even};
      end
    end

    assign entry[i] = word;
  end

  // READ SIDE

  logic [3:0]  read_pointer;
  logic [3:0]  write_gray_sync;  // write pointer seen on rd_clk
  logic [3:0]  write_sync_binary;
  logic [3:0]  fill;
  logic [3:0]  read_pointer_next;
  logic        running;
  logic        phase;            // 1 while the held odd sample is due
  logic        take_word;
  logic [23:0] read_word;
  logic signed [11:0] odd_hold;
  logic        odd_clk;

  for (genvar i = 0; i < 4; i++) begin : g_write_gray_sync
    cell_sync #(
      .STAGES      (2),
      .RESET_VALUE (1'b0)
    ) u_write_gray_sync (
      .clk   (rd_clk),
      .rst_n (rd_rst_n),
      .d     (write_gray[i]),
      .q     (write_gray_sync[i])
    );
  end

  assign write_sync_binary[3] = write_gray_sync[3];
  assign write_sync_binary[2] = write_sync_binary[3] ^ write_gray_sync[2];
  assign write_sync_binary[1] = write_sync_binary[2] ^ write_gray_sync[1];
  assign write_sync_binary[0] = write_sync_binary[1] ^ write_gray_sync[0];

  assign fill = write_sync_binary - read_pointer;
  assign take_word = running && !phase && (fill != 4'd0);
  assign read_pointer_next = read_pointer + 4'd1;
  assign read_word = entry[read_pointer[2:0]];

  // Pointer and sequence
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
      running <= 1'b0;
      phase <= 1'b0;
      underflow <= 1'b0;
    end else begin
      underflow <= 1'b0;
      if (!running) begin
        running <= (fill >= START_FILL);
        phase <= 1'b0;
      end else if (phase) begin
        phase <= 1'b0;
      end else if (take_word) begin
        read_pointer <= read_pointer_next;
        read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
        phase <= 1'b1;
      end else begin
        running <= 1'b0;
        underflow <= 1'b1;
      end
    end
  end

  // Output sample
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      tx_sample <= '0;
    end else if (take_word) begin
      tx_sample <= read_word[11:0];
    end else if (running && phase) begin
      tx_sample <= odd_hold;
    end else begin
      tx_sample <= '0;
    end
  end

  cell_clock_gate u_odd_gate (
    .clk_in      (rd_clk),
    .enable      (take_word | ~rd_rst_n),
    .test_enable (scan_en),
    .clk_out     (odd_clk)
  );

  always_ff @(posedge odd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      odd_hold <= '0;
    end else begin
      odd_hold <= read_word[23:12];
    end
  end

  // OVERFLOW PULSE
  logic overflow_sync;
  logic overflow_seen;

  cell_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_overflow_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (overflow_toggle),
    .q     (overflow_sync)
  );

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      overflow_seen <= 1'b0;
    end else begin
      overflow_seen <= overflow_sync;
    end
  end

  assign overflow = overflow_sync ^ overflow_seen;

endmodule

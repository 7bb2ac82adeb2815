--- a/tb/jaufen_ifm_tb.sv
+++ b/tb/jaufen_ifm_tb.sv
@@ -53,6 +53,7 @@
   localparam int STATUS_FIFO_OVERFLOW = 5;
   localparam int STATUS_ADC_OVERRANGE = 6;
   localparam int STATUS_UART_FRAMING = 7;
+  localparam int STATUS_TLM_RX_FRAME = 8;
   localparam int STATUS_TABLE_ACTIVE = 11;
 
   localparam logic [7:0] SPI_WRITE = 8'h02;
@@ -1307,6 +1308,152 @@
     $display("telemetry loop: %0d errors", errors - errors_before);
   endtask
 
+  // TLM_RX_EN RUN
+  // In the loop, a frame is cut by a clear of TLM_RX_EN, which is set again in the framer's idle gap
+  // after it. The next frame must reach uart_tx and TLM_RX_FRAME whole, and nothing of the cut one.
+  // The first cut falls in the first payload byte. The demodulator takes a bit about 1.2 bit times
+  // after the DAC starts it (loop filters, envelope window, then half a bit), so the second cut, at
+  // 16.2 bit times, leaves the header one bit short. Its missing last bit is a 0, which the idle
+  // line would give.
+  localparam int CUT_UART_DIV = 16;
+  localparam int CUT_PAYLOAD = 3;
+  localparam int CUT_FRAME_BITS = 16 + 8 * CUT_PAYLOAD;
+  localparam int CUT_CHARACTER_CYCLES = 10 * CUT_UART_DIV + 4;
+  localparam int CUT_CYCLES [2] = '{22 * LOOP_BIT_DIV + 8, 16 * LOOP_BIT_DIV + 7};   // from the frame's first DAC cycle
+  localparam logic [7:0] CUT_BYTES [4 * CUT_PAYLOAD] = '{8'h11, 8'h22, 8'h33, 8'h44, 8'h55, 8'h66,
+                                                        8'h77, 8'h88, 8'h99, 8'hAA, 8'hBB, 8'hCC};
+  localparam logic [15:0] IRQ_TLM_RX_FRAME = 16'h0100;
+
+  // A write starts so that it takes effect in the cycle of when_ps or the one before.
+  task automatic write_ctrl_at(input logic [15:0] value, input longint when_ps);
+    wait_until(when_ps - 2375000 - 4 * period_ps);
+    write_ctrl(value);
+  endtask
+
+  task automatic wait_carrier(input longint limit_ps, output longint found_ps);
+    found_ps = NEVER;
+    while (found_ps == NEVER && now_ps() < limit_ps) begin
+      wait_cycles(1);
+      if (dac_data !== 12'd0)
+        found_ps = now_ps();
+    end
+  endtask
+
+  // Frames 2 * round (cut) and 2 * round + 1 (kept).
+  task automatic cut_one_frame(input int round);
+    logic [15:0] rx_en_on;
+    logic [15:0] rx_en_off;
+    longint bit_ps;
+    longint first_start_ps;
+    longint cut_frame_ps;
+    longint kept_frame_ps;
+    longint cut_ps;
+    longint resume_ps;
+    int kept;
+    string where;
+    string bytes_seen;
+    rx_en_on = CTRL_MTX_RST | CTRL_TLM_TX_EN | CTRL_TLM_RX_EN;
+    rx_en_off = CTRL_MTX_RST | CTRL_TLM_TX_EN;
+    bit_ps = longint'(LOOP_BIT_DIV) * period_ps;
+    kept = (2 * round + 1) * CUT_PAYLOAD;
+    where = round == 0 ? "in the first payload byte" : "before the last header bit";
+    uart_received.delete();
+
+    // OUTBOUND CHARACTERS
+    // All six bytes wait before the cut frame ends, so the kept frame follows after the idle gap.
+    first_start_ps = cycle_ps(cycle_now() + 20) + 1000;
+    fork
+      automatic longint start = first_start_ps;
+      automatic int first = 2 * round * CUT_PAYLOAD;
+      for (int i = 0; i < 2 * CUT_PAYLOAD; i++)
+        uart_send(CUT_BYTES[first + i], 1'b0, start + longint'(i) * CUT_CHARACTER_CYCLES * period_ps);
+    join_none
+
+    // CUT
+    wait_carrier(first_start_ps + (CUT_PAYLOAD + 2) * CUT_CHARACTER_CYCLES * period_ps, cut_frame_ps);
+    if (cut_frame_ps == NEVER) begin
+      fail($sformatf("no outbound frame once the first three bytes of round %0d waited", round));
+      return;
+    end
+    write_ctrl_at(rx_en_off, cut_frame_ps + CUT_CYCLES[round] * period_ps);
+    cut_ps = last_write_effect_ps;
+    if (cut_ps < cut_frame_ps + (CUT_CYCLES[round] - 4) * period_ps
+        || cut_ps > cut_frame_ps + (CUT_CYCLES[round] + 4) * period_ps)
+      fail($sformatf("TLM_RX_EN cleared %0d cycles into the frame, expected %0d", (cut_ps - cut_frame_ps) / period_ps,
+                     CUT_CYCLES[round]));
+    check_read(ADDR_TLM_RX_LEVEL, 16'd0, 16'hFFFF, $sformatf("TLM_RX_LEVEL after a frame was cut %s", where));
+
+    // RE-ENABLE IN THE IDLE GAP
+    write_ctrl_at(rx_en_on, cut_frame_ps + (CUT_FRAME_BITS + 2) * bit_ps);
+    resume_ps = last_write_effect_ps;
+    if (resume_ps < cut_frame_ps + (CUT_FRAME_BITS + 1) * bit_ps)
+      fail($sformatf("TLM_RX_EN set again at %0d ns, before the cut frame ended", resume_ps / 1000));
+
+    // KEPT FRAME
+    // Its last payload bit sets TLM_RX_FRAME, so the flag must still be clear during its last byte.
+    wait_carrier(cut_frame_ps + (CUT_FRAME_BITS + 16) * bit_ps, kept_frame_ps);
+    if (kept_frame_ps == NEVER) begin
+      fail($sformatf("no outbound frame after the one cut %s", where));
+      return;
+    end
+    if (kept_frame_ps < resume_ps + 2 * bit_ps)
+      fail($sformatf("next frame started at %0d ns, less than two bits after TLM_RX_EN was set again at %0d ns",
+                     kept_frame_ps / 1000, resume_ps / 1000));
+    $display("telemetry rx_en: frame cut %s at %0d ns, TLM_RX_EN set at %0d ns, next frame at %0d ns", where,
+             cut_ps / 1000, resume_ps / 1000, kept_frame_ps / 1000);
+    wait_until(kept_frame_ps + (CUT_FRAME_BITS - 12) * bit_ps);
+    check_status_bit(STATUS_TLM_RX_FRAME, 1'b0,
+                     $sformatf("TLM_RX_FRAME before the end of the frame after a cut %s", where));
+    if (irq !== 1'b0)
+      fail($sformatf("irq set before the end of the frame after a cut %s, with only TLM_RX_FRAME enabled", where));
+    wait_until(kept_frame_ps + (CUT_FRAME_BITS + 2) * bit_ps);
+    if (irq !== 1'b1)
+      fail($sformatf("irq low after the frame after a cut %s, with TLM_RX_FRAME enabled", where));
+    check_status_bit(STATUS_TLM_RX_FRAME, 1'b1, $sformatf("TLM_RX_FRAME after the frame after a cut %s", where));
+    spi_write(ADDR_STATUS, 16'h0001 << STATUS_TLM_RX_FRAME);
+
+    // INBOUND CHARACTERS
+    wait_until(kept_frame_ps + CUT_FRAME_BITS * bit_ps + (CUT_PAYLOAD + 3) * CUT_CHARACTER_CYCLES * period_ps);
+    bytes_seen = "";
+    foreach (uart_received[i])
+      bytes_seen = {bytes_seen, i == 0 ? "" : " ", $sformatf("0x%02h", uart_received[i])};
+    if (uart_received.size() != CUT_PAYLOAD)
+      fail($sformatf("uart_tx sent %0d bytes (%s) after a cut %s, expected the %0d of the next frame",
+                     uart_received.size(), bytes_seen, where, CUT_PAYLOAD));
+    for (int i = 0; i < CUT_PAYLOAD && i < uart_received.size(); i++)
+      if (uart_received[i] !== CUT_BYTES[kept + i])
+        fail($sformatf("inbound byte %0d after a cut %s is 0x%02h on uart_tx, expected 0x%02h", i, where, uart_received[i],
+                       CUT_BYTES[kept + i]));
+    check_read(ADDR_TLM_RX_LEVEL, 16'd0, 16'hFFFF, "TLM_RX_LEVEL once uart_tx has sent the frame");
+    check_read(ADDR_STATUS, 16'h0000, 16'h3180, "TLM_RX_FRAME cleared, UART_FRAMING and buffer overflows clear");
+    if (irq !== 1'b0)
+      fail("irq set after TLM_RX_FRAME was cleared");
+  endtask
+
+  task automatic run_telemetry_rx_en();
+    int errors_before;
+    errors_before = errors;
+    deadline_ps = now_ps() + 64'd500_000_000;
+    chip_reset();
+    uart_divider = CUT_UART_DIV;
+    spi_write(ADDR_UART_DIV, 16'(CUT_UART_DIV));
+    spi_write(ADDR_TLM_BIT_DIV, 16'(LOOP_BIT_DIV));
+    spi_write(ADDR_TLM_FRAME_LEN, 16'(CUT_PAYLOAD));
+    spi_write(ADDR_TLM_RX_THRESH, LOOP_THRESHOLD);
+    spi_write(ADDR_IRQ_ENABLE, IRQ_TLM_RX_FRAME);
+    release_datapath(CTRL_MTX_RST | CTRL_TLM_TX_EN | CTRL_TLM_RX_EN, 1'b0);
+    spi_write(ADDR_STATUS, 16'hFFFF);
+    loop_on = 1'b1;
+    fork
+      run_coax_loop();
+    join_none
+    cut_one_frame(0);
+    cut_one_frame(1);
+    loop_on = 1'b0;
+    dp_running = 1'b0;
+    $display("telemetry rx_en: %0d errors", errors - errors_before);
+  endtask
+
   // SPI RUN
   task automatic check_reset_values();
     logic [15:0] got;
@@ -2396,9 +2543,9 @@
       run_phase(phases[i]);
   endtask
 
-  // These runs go in a process of their own, which the simulator compiles apart from the main
-  // process, whose one function already takes most of the build time. A run may name several of
-  // them, separated by commas, which then follow one another.
+  // These runs, and the TLM_RX_EN run, go in a process of their own, which the simulator compiles
+  // apart from the main process, whose one function already takes most of the build time. A run may
+  // name several of them, separated by commas, which then follow one another.
   string freeze_tests = "";
 
   initial
@@ -2408,7 +2555,10 @@
       first = 0;
       for (int i = 0; i <= freeze_tests.len(); i++)
         if (i == freeze_tests.len() || freeze_tests[i] == ",") begin
-          run_freeze(freeze_tests.substr(first, i - 1));
+          if (freeze_tests.substr(first, i - 1) == "telemetry_rx_en")
+            run_telemetry_rx_en();
+          else
+            run_freeze(freeze_tests.substr(first, i - 1));
           first = i + 1;
         end
       freeze_tests = "";
--- a/design.json
+++ b/design.json
@@ -72,13 +72,13 @@
       "+test=echo",
       "+test=fifo_phase",
       "+test=telemetry",
+      "+test=telemetry_rx_en",
       "+test=resets",
       "+test=spi",
       "+test=bist",
       "+test=bist_faults",
       "+test=freeze",
-      "+test=freeze_rearm,freeze_write",
-      "+test=freeze_unwrapped",
+      "+test=freeze_rearm,freeze_write,freeze_unwrapped",
       "+test=freeze_bist,freeze_resets"
     ],
     "timescale": "1ns/1ps"

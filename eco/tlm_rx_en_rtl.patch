--- a/rtl/tlm_rx.sv
+++ b/rtl/tlm_rx.sv
@@ -56,8 +56,9 @@
 
   // ENVELOPE
   // The window runs whether or not the demodulator is enabled, so the envelope is exact from
-  // the first enabled cycle. While disabled the detector output counts as 0, and the bit
-  // timer, the deframer and the UART transmitter's next start hold their state.
+  // the first enabled cycle. While disabled the detector output counts as 0, the bit timer and
+  // the deframer return to their reset state, and the UART transmitter fetches no byte. A frame
+  // cut by a disable is dropped, and the deframer hunts for a new header once enabled.
 
   logic [11:0] magnitude;
   logic [11:0] envelope_line [ENVELOPE_LENGTH];
@@ -115,17 +116,18 @@
       timer_counting <= 1'b0;
     end else begin
       detect_last <= rx_en && detect;
-      if (rx_en) begin
-        if (detect_change) begin
-          bit_timer <= bit_period >> 1;
-          timer_counting <= 1'b1;
-        end else if (!timer_counting) begin
-          bit_timer <= bit_period - 16'd1;
-          timer_counting <= 1'b1;
-        end else begin
-          bit_timer <= bit_timer - 16'd1;
-          timer_counting <= (bit_timer != 16'd1);
-        end
+      if (!rx_en) begin
+        bit_timer <= '0;
+        timer_counting <= 1'b0;
+      end else if (detect_change) begin
+        bit_timer <= bit_period >> 1;
+        timer_counting <= 1'b1;
+      end else if (!timer_counting) begin
+        bit_timer <= bit_period - 16'd1;
+        timer_counting <= 1'b1;
+      end else begin
+        bit_timer <= bit_timer - 16'd1;
+        timer_counting <= (bit_timer != 16'd1);
       end
     end
   end
@@ -169,7 +171,11 @@
     end else begin
       store_pending <= byte_done;
       store_last <= byte_done && (byte_count == frame_bytes - 6'd1);
-      if (bit_take && !payload && header_found) begin
+      if (!rx_en) begin
+        payload <= 1'b0;
+        bit_count <= '0;
+        byte_count <= '0;
+      end else if (bit_take && !payload && header_found) begin
         payload <= 1'b1;
         bit_count <= '0;
         byte_count <= '0;
@@ -186,10 +192,11 @@
     end
   end
 
-  // A found header is cleared so that the next frame needs a fresh header.
+  // A found header is cleared so that the next frame needs a fresh header, and so is a partial
+  // one while disabled.
   cell_clock_gate u_header_gate (
     .clk_in      (clk),
-    .enable      (header_load | ~dp_rst_n),
+    .enable      (header_load | ~rx_en | ~dp_rst_n),
     .test_enable (scan_en),
     .clk_out     (header_clk)
   );
@@ -197,7 +204,7 @@
   always_ff @(posedge header_clk or negedge dp_rst_n) begin
     if (!dp_rst_n) begin
       header <= '0;
-    end else if (header_found) begin
+    end else if (!rx_en || header_found) begin
       header <= '0;
     end else begin
       header <= header_next[15:1];

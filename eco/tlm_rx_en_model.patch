--- a/model/jaufen_model.py
+++ b/model/jaufen_model.py
@@ -710,9 +710,16 @@
             self.uart_busy_until = n + 10 * regs.uart_div
 
     def step(self, n, telemetry_band, regs):
+        # A disable drops a frame in progress, so that the deframer hunts for a new header once
+        # enabled. Bytes already stored wait in the buffer.
         if not regs.control(TLM_RX_EN):
             self.envelope.append(0)
             self.decision.append(False)
+            self.timer = 0
+            self.hunting = True
+            self.header = 0
+            self.payload = []
+            self.payload_bits = 0
             self.level.append(len(self.buffer))
             return
         envelope = sum(abs(x) for x in telemetry_band.recent(n - 2, self.ENVELOPE_TAPS))

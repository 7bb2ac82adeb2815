diff -ru a/rtl/host_regs.sv b/rtl/host_regs.sv
--- a/rtl/host_regs.sv
+++ b/rtl/host_regs.sv
@@ -5,6 +5,7 @@
   input  logic         clk,
   input  logic         rst_n,
   input  logic         scan_en,
+  input  logic         test_mode,
   input  logic         spi_idle,
   input  logic         wr_toggle,
   input  logic         rd_toggle,
@@ -16,7 +17,7 @@
   output logic         dp_rst_req,
   output logic         mtx_rst_req,
   output logic         adapt_en,
-  output logic         log_en,
+  output logic         log_run,
   output logic         agc_manual,
   output logic         tlm_tx_en,
   output logic         tlm_rx_en,
@@ -87,6 +88,8 @@
 
   logic [13:0] irq_enable_q;
   logic        swap_pending_q;
+  logic        log_en;           // CTRL bit 3 as written
+  logic        log_freeze;       // CTRL bit 7
   logic [2:0]  sticky_low_q;     // STATUS bits 2:0
   logic [6:0]  sticky_mid_q;     // STATUS bits 10:4
   logic [1:0]  sticky_high_q;    // STATUS bits 13:12
@@ -112,6 +115,8 @@
   logic        status_write;
   logic        rst_locked;
   logic        rst_refused;
+  logic        log_freeze_next;
+  logic        log_hold;
   logic        window_issue;
   logic        window_ack;
   logic [15:0] window_rdata;
@@ -280,6 +285,23 @@
 
   assign swap_req = swap_pending_q;
 
+  // LOGGING STOP ON THE LOSS ALARM
+  // LOG_EN's flop is behind the configuration clock gate, so the hold masks LOG_EN where it is
+  // used instead of clearing the flop. The hold takes LOG_FREEZE's next state, so that a write of
+  // both bits meets one rule, and test mode keeps it off the scan flops.
+  assign log_freeze_next = ctrl_write ? req_wdata[7] : log_freeze;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      log_freeze <= 1'b0;
+    end else begin
+      log_freeze <= log_freeze_next;
+    end
+  end
+
+  assign log_hold = log_freeze_next & sticky_mid_q[5] & ~test_mode;
+  assign log_run = log_en & ~log_hold;
+
   // STATUS
   // A new event wins over a clear written in the same cycle.
   assign set_low = {bist_refused, bist_done & (bist_fail_map != 8'd0), bist_done};
@@ -312,7 +334,8 @@
   assign busy = bist_busy;
 
   // REGISTER READ
-  assign ctrl_word = {7'd0, swap_pending_q, 1'b0, tlm_rx_en, tlm_tx_en, agc_manual, log_en, adapt_en, mtx_rst_req, dp_rst_req};
+  assign ctrl_word = {7'd0, swap_pending_q, log_freeze & ~test_mode, tlm_rx_en, tlm_tx_en, agc_manual, log_run, adapt_en,
+                      mtx_rst_req, dp_rst_req};
 
   always_comb begin
     coef_word = 16'h0000;
diff -ru a/rtl/ifm_core.sv b/rtl/ifm_core.sv
--- a/rtl/ifm_core.sv
+++ b/rtl/ifm_core.sv
@@ -101,7 +101,7 @@
   logic        dp_rst_req;
   logic        mtx_rst_req;
   logic        adapt_en;
-  logic        log_en;
+  logic        log_run;
   logic        agc_manual;
   logic        tlm_tx_en;
   logic        tlm_rx_en;
@@ -453,7 +453,7 @@
     .rst_n(rst_sample_n),
     .dp_rst_n(rst_dp_n),
     .scan_en(scan_en),
-    .log_en(log_en),
+    .log_en(log_run),
     .log_div(log_div),
     .level_lo(level_lo),
     .level_hi(level_hi),
@@ -527,6 +527,7 @@
     .clk(clk_sample),
     .rst_n(rst_sample_n),
     .scan_en(scan_en),
+    .test_mode(test_mode),
     .spi_idle(spi_idle),
     .wr_toggle(wr_toggle),
     .rd_toggle(rd_toggle),
@@ -538,7 +539,7 @@
     .dp_rst_req(dp_rst_req),
     .mtx_rst_req(mtx_rst_req),
     .adapt_en(adapt_en),
-    .log_en(log_en),
+    .log_run(log_run),
     .agc_manual(agc_manual),
     .tlm_tx_en(tlm_tx_en),
     .tlm_rx_en(tlm_rx_en),

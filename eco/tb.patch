--- a/tb/jaufen_ifm_tb.sv
+++ b/tb/jaufen_ifm_tb.sv
@@ -27,6 +27,7 @@
   localparam logic [15:0] ADDR_TLM_FRAME_LEN = 16'h0016;
   localparam logic [15:0] ADDR_TLM_RX_THRESH = 16'h0017;
   localparam logic [15:0] ADDR_LOG_DIV = 16'h0018;
+  localparam logic [15:0] ADDR_LOG_PTR = 16'h0020;
   localparam logic [15:0] ADDR_PILOT_LO_LEVEL = 16'h0021;
   localparam logic [15:0] ADDR_PILOT_HI_LEVEL = 16'h0022;
   localparam logic [15:0] ADDR_LOSS = 16'h0023;
@@ -42,6 +43,7 @@
   localparam logic [15:0] CTRL_AGC_MANUAL = 16'h0010;
   localparam logic [15:0] CTRL_TLM_TX_EN = 16'h0020;
   localparam logic [15:0] CTRL_TLM_RX_EN = 16'h0040;
+  localparam logic [15:0] CTRL_LOG_FREEZE = 16'h0080;
   localparam logic [15:0] CTRL_TABLE_SWAP = 16'h0100;
   localparam logic [15:0] CTRL_BIST_START = 16'h0200;
 
@@ -872,6 +874,18 @@
   endtask
 
   // CASE FILES
+  // The cases are read from the tree that holds this file, which for a patched copy is not the
+  // project's root that the bench runs from.
+  function automatic string case_root();
+    string file;
+    string tail;
+    file = `__FILE__;
+    tail = "tb/jaufen_ifm_tb.sv";
+    if (file.len() < tail.len() || file.substr(file.len() - tail.len(), file.len() - 1) != tail)
+      return "tests/cases/";
+    return {file.substr(0, file.len() - tail.len() - 1), "tests/cases/"};
+  endfunction
+
   function automatic bit file_exists(input string path);
     int fd;
     fd = $fopen(path, "r");
@@ -1018,7 +1032,7 @@
     longint limit_ps;
     int errors_before;
     errors_before = errors;
-    folder = {"tests/cases/", name};
+    folder = {case_root(), name};
     if (!load_case(folder))
       return;
     case_epoch++;
@@ -1344,7 +1358,7 @@
 
     // CTRL
     spi_write(ADDR_CTRL, 16'h00FF);
-    check_read(ADDR_CTRL, 16'h007F, 16'hFFFF, "CTRL fields");
+    check_read(ADDR_CTRL, 16'h00FF, 16'hFFFF, "CTRL fields");
     spi_write(ADDR_CTRL, CTRL_DP_RST);
     check_read(ADDR_CTRL, CTRL_DP_RST, 16'hFFFF, "CTRL back to reset");
 
@@ -2071,6 +2085,335 @@
     plant_faults(none);
   endtask
 
+  // LOGGING STOP RUNS
+  // Each phase of these runs comes from the model with the inputs at 0. Its frames start at stated
+  // cycles, alarm_n is compared with the model's live alarm in every cycle, and the registers and
+  // ring words are read once the phase is over. Every frame goes through one call site of each
+  // task, because the simulator copies a task's body into each place that calls it.
+  localparam int MAX_PHASE_LIST = 256;
+
+  logic [31:0] phase_params [0:15];
+  logic [63:0] phase_reads [0:MAX_PHASE_LIST-1];
+  logic [31:0] phase_alarm [0:MAX_PHASE_LIST-1];
+  logic [35:0] phase_after_reset [0:15];
+  logic [15:0] ring_expected [int];
+  bit ring_checked [int];
+  int phase_errors = 0;
+
+  function automatic bit load_phase(input string name);
+    string folder;
+    string names [8];
+    folder = {case_root(), "freeze/", name};
+    names = '{"params", "cfg", "stim_spi", "stim_read", "exp_regs", "exp_hist", "exp_alarm", "after_rst"};
+    foreach (names[i])
+      if (!file_exists({folder, "/", names[i], ".hex"})) begin
+        fail($sformatf("phase file %s/%s.hex is missing", folder, names[i]));
+        return 1'b0;
+      end
+    for (int i = 0; i < 16; i++)
+      phase_params[i] = 32'd0;
+    $readmemh({folder, "/params.hex"}, phase_params);
+    if (phase_params[0] == 0 || phase_params[3] == 0 || phase_params[3] > MAX_LIST || phase_params[4] > MAX_LIST
+        || phase_params[5] > MAX_PHASE_LIST || phase_params[6] > MAX_LIST || phase_params[7] > MAX_LIST
+        || phase_params[8] > MAX_PHASE_LIST || phase_params[10] < 16 || phase_params[11] > 16) begin
+      fail($sformatf("%s/params.hex holds sizes this testbench cannot take", folder));
+      return 1'b0;
+    end
+    $readmemh({folder, "/cfg.hex"}, cfg_words);
+    if (phase_params[4] != 0)
+      $readmemh({folder, "/stim_spi.hex"}, stim_spi);
+    if (phase_params[5] != 0)
+      $readmemh({folder, "/stim_read.hex"}, phase_reads);
+    if (phase_params[6] != 0)
+      $readmemh({folder, "/exp_regs.hex"}, exp_regs);
+    if (phase_params[7] != 0)
+      $readmemh({folder, "/exp_hist.hex"}, exp_hist);
+    if (phase_params[8] != 0)
+      $readmemh({folder, "/exp_alarm.hex"}, phase_alarm);
+    if (phase_params[11] != 0)
+      $readmemh({folder, "/after_rst.hex"}, phase_after_reset);
+    ring_expected.delete();
+    ring_checked.delete();
+    for (int i = 0; i < int'(phase_params[7]); i++) begin
+      ring_expected[int'({exp_hist[i][41:32], exp_hist[i][19:16]})] = exp_hist[i][15:0];
+      ring_checked[int'({exp_hist[i][41:32], exp_hist[i][19:16]})] = 1'b0;
+    end
+    return 1'b1;
+  endfunction
+
+  // alarm_n during cycle n is the inverse of the live alarm, which the model gives as the cycles in
+  // which it changes.
+  task automatic check_phase_alarm(input longint cycles);
+    int next;
+    bit level;
+    int wrong;
+    next = 0;
+    level = 1'b0;
+    wrong = 0;
+    for (longint n = 0; n < cycles; n++) begin
+      wait_until(cycle_ps(n + 1) - 1000);
+      if (next < int'(phase_params[8]) && longint'(phase_alarm[next]) == n) begin
+        level = !level;
+        next++;
+      end
+      if (alarm_n !== !level) begin
+        wrong++;
+        if (wrong <= 4)
+          fail($sformatf("alarm_n in cycle %0d is %b, the model's live alarm is %b", n, alarm_n, level));
+      end
+    end
+  endtask
+
+  task automatic phase_frame(input bit is_write, input logic [15:0] address, input logic [15:0] data, input string when);
+    logic [7:0] status;
+    logic [15:0] got;
+    if (is_write && address == ADDR_CTRL) begin
+      ctrl_value = data & ~(CTRL_TABLE_SWAP | CTRL_BIST_START);
+      if (data[0] && dp_running) begin
+        dp_running = 1'b0;
+        dp_epoch++;
+        fork
+          automatic longint effect = write_effect_ps(now_ps());
+          automatic int own_epoch = dp_epoch;
+          begin
+            wait_until(effect + 1000);
+            if (dp_epoch == own_epoch)
+              dp_quiet = 1'b1;
+          end
+        join_none
+      end
+    end
+    spi_frame(is_write ? SPI_WRITE : SPI_READ, address, is_write ? data : 16'h0000, 48, status, got);
+    if (status !== STATUS_READY || (!is_write && got !== data))
+      fail($sformatf("frame to 0x%04h %s: status 0x%02h, data 0x%04h, the model gives 0x%04h", address, when, status, got,
+                     data));
+  endtask
+
+  task automatic drive_phase_frames();
+    int writes;
+    int reads;
+    bit is_write;
+    longint cycle;
+    writes = 0;
+    reads = 0;
+    while (writes < int'(phase_params[4]) || reads < int'(phase_params[5])) begin
+      is_write = reads >= int'(phase_params[5])
+                 || (writes < int'(phase_params[4]) && stim_spi[writes][63:32] < phase_reads[reads][63:32]);
+      cycle = longint'(is_write ? stim_spi[writes][63:32] : phase_reads[reads][63:32]);
+      wait_until(cycle_ps(cycle) + 3000);
+      if (now_ps() != cycle_ps(cycle) + 3000)
+        fail($sformatf("frame %0d of the phase could not start in cycle %0d", writes + reads, cycle));
+      phase_frame(is_write, is_write ? stim_spi[writes][31:16] : phase_reads[reads][31:16],
+                  is_write ? stim_spi[writes][15:0] : phase_reads[reads][15:0], $sformatf("in cycle %0d", cycle));
+      if (is_write)
+        writes++;
+      else
+        reads++;
+    end
+  endtask
+
+  // rst_n falls 1 ns into cycle N, at least eight cycles after the last sampling cycle. The first
+  // frame after it has its first spi_sck edge in the cycle after the third clk_sample edge.
+  task automatic reset_in_phase();
+    wait_until(now_ps() + 1000);
+    dp_running = 1'b0;
+    dp_quiet = 1'b0;
+    dp_epoch++;
+    rst_n = 1'b0;
+    wait_until(now_ps() + 5 * period_ps + 2300);
+    rst_n = 1'b1;
+    ctrl_value = CTRL_DP_RST;
+    table_active = 1'b0;
+    dp_quiet = 1'b1;
+    spi_align();
+    wait_cycles(1);
+    for (int i = 0; i < int'(phase_params[11]); i++)
+      phase_frame(phase_after_reset[i][32], phase_after_reset[i][31:16], phase_after_reset[i][15:0],
+                  $sformatf("in frame %0d after rst_n", i));
+  endtask
+
+  task automatic read_ring_word(input int entry, input int word, output logic [15:0] got);
+    int key;
+    key = entry * 16 + word;
+    spi_read(16'h4000 | 16'(key), got);
+    if (ring_expected.exists(key)) begin
+      ring_checked[key] = 1'b1;
+      if (got !== ring_expected[key])
+        fail($sformatf("history entry %0d word %0d reads 0x%04h, the model gives 0x%04h", entry, word, got,
+                       ring_expected[key]));
+    end
+  endtask
+
+  // The host's walk over a frozen ring: back from LOG_PTR - 1 while each timestamp is one interval
+  // below the newer one. Registers come first, LOG_PTR among them.
+  task automatic check_phase_results(input string name);
+    logic [15:0] got;
+    logic [15:0] pointer;
+    logic [31:0] stamp;
+    logic [31:0] newer;
+    int entry;
+    int walked;
+    int key;
+    pointer = '0;
+    for (int i = 0; i < int'(phase_params[6]); i++) begin
+      spi_read(exp_regs[i][31:16], got);
+      if (got !== exp_regs[i][15:0])
+        fail($sformatf("phase %s: register 0x%04h reads 0x%04h, expected 0x%04h", name, exp_regs[i][31:16], got,
+                       exp_regs[i][15:0]));
+      if (exp_regs[i][31:16] == ADDR_LOG_PTR)
+        pointer = got;
+    end
+
+    walked = 0;
+    newer = '0;
+    entry = (int'(pointer) + 1023) % 1024;
+    for (int i = 0; phase_params[9] != 0 && walked < 1024; i++) begin
+      read_ring_word(entry, i % 2, got);
+      stamp = i % 2 == 0 ? {16'h0000, got} : {got, stamp[15:0]};
+      if (i % 2 == 1) begin
+        if (walked > 0 && stamp !== newer - phase_params[10])
+          break;
+        walked++;
+        newer = stamp;
+        entry = (entry + 1023) % 1024;
+      end
+    end
+    if (walked != int'(phase_params[9]))
+      fail($sformatf("phase %s: the walk back from LOG_PTR - 1 passed %0d entries, the model gives %0d", name, walked,
+                     phase_params[9]));
+
+    for (int i = 0; i < int'(phase_params[7]); i++) begin
+      key = int'({exp_hist[i][41:32], exp_hist[i][19:16]});
+      if (!ring_checked[key])
+        read_ring_word(key / 16, key % 16, got);
+    end
+    $display("phase %s: %0d errors", name, errors - phase_errors);
+  endtask
+
+  // A phase starts from rst_n or from the datapath reset left by the phase before it, and may end
+  // with rst_n in cycle N.
+  task automatic run_phase(input string name);
+    longint cycles;
+    int cfg_count;
+    phase_errors = errors;
+    if (!load_phase(name))
+      return;
+    cycles = longint'(phase_params[0]);
+    cfg_count = int'(phase_params[3]);
+    deadline_ps = now_ps() + (cycles + 400 * longint'(phase_params[6] + 2 * phase_params[7] + 40)) * period_ps;
+    if (cfg_words[cfg_count-1][31:16] != ADDR_CTRL || cfg_words[cfg_count-1][0] != 1'b0) begin
+      fail("cfg.hex must end with the CTRL write that clears DP_RST");
+      return;
+    end
+    if (phase_params[1] == 0)
+      chip_reset();
+    else if (!ctrl_value[0])
+      fail($sformatf("phase %s continues from a datapath reset, but DP_RST is 0", name));
+    adc_data = 12'd0;
+    adc_ovr = 1'b0;
+    mtx_data = 12'd0;
+    mtx_clk = 1'b0;
+    for (int i = 0; i < cfg_count - 1; i++) begin
+      if (cfg_words[i][31:16] == ADDR_CTRL)
+        ctrl_value = cfg_words[i][15:0];
+      spi_write(cfg_words[i][31:16], cfg_words[i][15:0]);
+    end
+
+    t0_known = 1'b0;
+    fork
+      release_datapath(cfg_words[cfg_count-1][15:0], 1'b0);
+      begin
+        wait (t0_known);
+        fork
+          check_phase_alarm(cycles);
+          drive_phase_frames();
+          if (phase_params[12] != phase_params[13]) begin
+            wait_until(cycle_ps(longint'(phase_params[12])) + period_ps * 3 / 4);
+            test_mode = 1'b1;
+            wait_until(cycle_ps(longint'(phase_params[13])) + period_ps * 3 / 4);
+            test_mode = 1'b0;
+          end
+        join
+      end
+    join
+    wait_until(cycle_ps(cycles));
+    if (phase_params[2] != 0)
+      reset_in_phase();
+    check_phase_results(name);
+  endtask
+
+  // The self-test holds DP_RST, and the writes of MTX_RST, of the DP_RST pulse and of the start
+  // carry LOG_FREEZE.
+  task automatic prepare_freeze_self_test();
+    localparam int MARCH_CYCLES = 2 * 10 * 1024;
+    localparam logic [15:0] KEPT = CTRL_DP_RST | CTRL_LOG_FREEZE | CTRL_LOG_EN;
+    logic [15:0] addresses [8] = '{ADDR_CTRL, ADDR_CTRL, ADDR_CTRL, ADDR_CTRL, ADDR_CTRL, ADDR_STATUS, ADDR_BIST_RESULT,
+                                   ADDR_CTRL};
+    logic [15:0] expected [8] = '{KEPT | CTRL_MTX_RST, KEPT, KEPT & ~CTRL_DP_RST, KEPT, KEPT, 16'h0001, 16'h0000, KEPT};
+    logic [15:0] masks [8] = '{16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'h060F, 16'hFFFF, 16'hFFFF};
+    string checks [8] = '{"CTRL with LOG_FREEZE, LOG_EN and MTX_RST set", "CTRL after MTX_RST",
+                          "CTRL with the datapath running", "CTRL after a DP_RST pulse", "CTRL during the self-test",
+                          "BIST_DONE after the self-test, no LOSS_ALARM", "BIST_RESULT after the self-test",
+                          "CTRL after the self-test"};
+    longint started_ps;
+    deadline_ps = now_ps() + 64'd1_000_000_000;
+    chip_reset();
+    adc_data = 12'd0;
+    adc_ovr = 1'b0;
+    started_ps = 0;
+    for (int step = 0; step < 8; step++) begin
+      case (step)
+        0: write_ctrl(KEPT | CTRL_MTX_RST);
+        1: write_ctrl(KEPT);
+        2: release_datapath(KEPT & ~CTRL_DP_RST, 1'b0);
+        3: hold_datapath_reset();
+        4: begin
+          spi_write(ADDR_STATUS, 16'hFFFF);
+          write_ctrl(KEPT | CTRL_BIST_START);
+          started_ps = last_write_effect_ps;
+        end
+        5: wait_until(started_ps + (MARCH_CYCLES + 200) * period_ps);
+        default: ;
+      endcase
+      check_read(addresses[step], expected[step], masks[step], checks[step]);
+    end
+  endtask
+
+  task automatic run_freeze(input string test);
+    string phases [$];
+    case (test)
+      "freeze": phases = '{"on", "off", "at_alarm", "after_alarm", "test_mode"};
+      "freeze_rearm": phases = '{"rearm"};
+      "freeze_unwrapped": phases = '{"lap", "unwrapped"};
+      "freeze_write": phases = '{"write"};
+      "freeze_bist": phases = '{"self_test"};
+      "freeze_resets": phases = '{"dp_reset", "dp_reset_frozen", "dp_reset_held", "chip_reset"};
+      default: fail($sformatf("unknown run '%s'", test));
+    endcase
+    if (test == "freeze_bist")
+      prepare_freeze_self_test();
+    foreach (phases[i])
+      run_phase(phases[i]);
+  endtask
+
+  // These runs go in a process of their own, which the simulator compiles apart from the main
+  // process, whose one function already takes most of the build time. A run may name several of
+  // them, separated by commas, which then follow one another.
+  string freeze_tests = "";
+
+  initial
+    forever begin
+      int first;
+      wait (freeze_tests != "");
+      first = 0;
+      for (int i = 0; i <= freeze_tests.len(); i++)
+        if (i == freeze_tests.len() || freeze_tests[i] == ",") begin
+          run_freeze(freeze_tests.substr(first, i - 1));
+          first = i + 1;
+        end
+      freeze_tests = "";
+    end
+
   // MAIN
   initial begin
     foreach (table_copy_valid[macro, w])
@@ -2108,7 +2451,13 @@
       "spi": run_spi();
       "bist": run_bist();
       "bist_faults": run_bist_faults();
-      default: fail($sformatf("unknown run '%s'", test_name));
+      default:
+        if (test_name == "")
+          fail("no run named");
+        else begin
+          freeze_tests = test_name;
+          wait (freeze_tests == "");
+        end
     endcase
     finish_run();
   end
--- a/design.json
+++ b/design.json
@@ -75,7 +75,11 @@
       "+test=resets",
       "+test=spi",
       "+test=bist",
-      "+test=bist_faults"
+      "+test=bist_faults",
+      "+test=freeze",
+      "+test=freeze_rearm,freeze_write",
+      "+test=freeze_unwrapped",
+      "+test=freeze_bist,freeze_resets"
     ],
     "timescale": "1ns/1ps"
   },

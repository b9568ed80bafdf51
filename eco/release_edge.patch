--- a/tests/units/reset/release_edge_tb.sv
+++ b/tests/units/reset/release_edge_tb.sv
@@ -4,12 +4,13 @@
 
   localparam int PAIRS          = 512;
   localparam int SYNC_STAGES    = 3;
-  localparam int START_CYCLES   = 544;
+  localparam int START_PERIODS  = 1088;
   localparam int RESET_CYCLES   = 6;
   localparam int LINE_LIMIT     = 64;
   localparam int DRAIN_CYCLES   = 9000;
   localparam int EDGES_SHOWN    = 4;
   localparam int ERRORS_SHOWN   = 20;
+  localparam int BIN_WAIT       = 2000;
   localparam real CAM_HALF_NS   = 8.333;
   localparam real CAM_OFFSET_NS = 3.141;
 
@@ -74,10 +75,13 @@
   int     errors = 0;
   bit     finished = 1'b0;
   string  case_name = "setup";
+  int     case_errors = 0;
 
+  // Cap the messages of each case rather than of the run, so that a flood in one case can't hide the next.
   function automatic void fail(string message);
     errors++;
-    if (errors <= ERRORS_SHOWN) $display("[%0.3f ns] ERROR %s: %s", $realtime, case_name, message);
+    case_errors++;
+    if (case_errors <= ERRORS_SHOWN) $display("[%0.3f ns] ERROR %s: %s", $realtime, case_name, message);
   endfunction
 
   function automatic logic [9:0] rev10(int value);
@@ -216,6 +220,14 @@
     end
   end
 
+  // bins of a line that a core reset must have lost
+  int held_line_tag = -1;
+
+  always @(posedge core_clk) begin : held_line_watch
+    if (held_line_tag >= 0 && bin_valid === 1'b1 && bin_ready === 1'b1 && int'(bin_tag) == held_line_tag)
+      fail($sformatf("index %0d of line tag %0d came out after the core reset", bin_index, held_line_tag));
+  end
+
   task automatic cut_line();
     if (bin_count != 0 && !line_matched) begin
       bin_count = 0;
@@ -308,7 +320,8 @@
   endtask
 
   // camera stream
-  int since_start = START_CYCLES;
+  int start_cycles = 544;
+  int since_start = 544;
   int frame_tag = 0;
   int epoch = 0;
 
@@ -337,7 +350,7 @@
   endtask
 
   task automatic wait_start();
-    if (since_start < START_CYCLES) idle(START_CYCLES - since_start);
+    if (since_start < start_cycles) idle(start_cycles - since_start);
     since_start = 0;
   endtask
 
@@ -417,8 +430,24 @@
   endtask
 
   // Take the cam domain through a reset with its inputs low. The levels given are those that edge R
+  // A core reset in the background of a line, run by a process of its own rather than a fork, since a
+  // long initial block compiled for coverage can be split between a fork and its join.
+  event core_reset_start;
+  logic core_reset_busy = 1'b0;
+
+  initial begin : core_reset_process
+    forever begin
+      @(core_reset_start);
+      core_reset_during_line(570);
+      core_reset_busy = 1'b0;
+    end
+  end
+
   // samples, and the task returns after R, so the next word is sampled on R + 1.
   task automatic cam_reset(logic [23:0] word, logic line_valid, logic frame_valid);
+    // Keep the start rule across the reset, because a half that holds a taken packet stays busy through it.
+    if (since_start < start_cycles) idle(start_cycles - since_start);
+
     @(negedge cam_clk);
     #(CAM_HALF_NS * 0.27);
     cam_rst_n = 1'b0;
@@ -472,6 +501,7 @@
     send_zero_bins(zero);
     drain();
     case_name = name;
+    case_errors = 0;
     $display("[%0.3f ns] %s, ZERO_BINS %0d", $realtime, name, zero);
   endtask
 
@@ -533,6 +563,7 @@
 
   initial begin : stimulus
     int first_checks;
+    int waited;
     for (int i = 0; i < LINE_LIMIT; i++) begin
       line_tag[i] = -1;
       line_zero[i] = 0;
@@ -541,13 +572,17 @@
       line_sent[i] = 0;
     end
     void'($value$plusargs("mode=%s", mode));
+    void'($value$plusargs("period_ns=%f", period_ns));
     if (mode == "test") begin
       test_mode = 1'b1;
     end else if (mode != "func") begin
       fail($sformatf("unknown +mode=%s, use func or test", mode));
       finish_test();
     end
-    $display("release edges: %s mode, core_clk %0.3f ns, cam_clk %0.3f ns", mode, period_ns, 2.0 * CAM_HALF_NS);
+    start_cycles = int'(START_PERIODS * period_ns / (2.0 * CAM_HALF_NS));
+    since_start = start_cycles;
+    $display("release edges: %s mode, core_clk %0.3f ns, cam_clk %0.3f ns, starts %0d cam cycles apart", mode,
+             period_ns, 2.0 * CAM_HALF_NS, start_cycles);
 
     // Assert the power-up resets after time zero, so that in test mode their edge reaches every flop.
     #(1.0);
@@ -649,14 +684,47 @@
     send_line(1'b1, 50);
     send_line(1'b1, 50, 1'b1, 1'b1);
     send_line(1'b1, 50, 1'b1, 1'b1);
-    fork
-      send_line(1'b1, DEFAULT_ZERO);
-      core_reset_during_line(570);
-    join
+    core_reset_busy = 1'b1;
+    -> core_reset_start;
+    send_line(1'b1, DEFAULT_ZERO);
+    wait (!core_reset_busy);
+    send_line(1'b1, DEFAULT_ZERO);
+    idle(4);
+    set_frame(1'b0);
+    drain();
+    if (first_after_checks != first_checks + 1)
+      fail($sformatf("%0d first cycles after a core reset checked, expected 1", first_after_checks - first_checks));
+
+    // Line 0 is processed with bin_ready low, so its bins wait in the FIFO and at the port when the core
+    // reset comes. None of them may come out after the reset, and line 1 must come out whole with the
+    // default ZERO_BINS.
+    begin_case("core reset with bins held at the port", 40);
+    first_checks = first_after_checks;
+    set_frame(1'b1);
+    idle(8);
+    @(negedge core_clk);
+    bin_ready = 1'b0;
+    held_line_tag = frame_tag;
+    send_line(1'b1, 40, 1'b0);
+
+    // wait for the line's first bin
+    waited = 0;
+    while (bin_valid !== 1'b1 && waited < BIN_WAIT) begin
+      idle(1);
+      waited++;
+    end
+    if (bin_valid !== 1'b1)
+      fail($sformatf("bin_valid still low %0d cam cycles after line tag %0d", waited, held_line_tag));
+    else $display("[%0.3f ns] line tag %0d held at the port by bin_ready low", $realtime, held_line_tag);
+
+    // Keep the start rule across the reset, as for a cam reset.
+    if (since_start < start_cycles) idle(start_cycles - since_start);
+    core_reset_during_line(0);
     send_line(1'b1, DEFAULT_ZERO);
     idle(4);
     set_frame(1'b0);
     drain();
+    held_line_tag = -1;
     if (first_after_checks != first_checks + 1)
       fail($sformatf("%0d first cycles after a core reset checked, expected 1", first_after_checks - first_checks));
     finish_test();

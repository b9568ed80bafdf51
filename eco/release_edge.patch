--- a/tests/units/reset/release_edge_tb.sv
+++ b/tests/units/reset/release_edge_tb.sv
@@ -4,7 +4,7 @@
 
   localparam int PAIRS          = 512;
   localparam int SYNC_STAGES    = 3;
-  localparam int START_CYCLES   = 544;
+  localparam int START_PERIODS  = 1088;
   localparam int RESET_CYCLES   = 6;
   localparam int LINE_LIMIT     = 64;
   localparam int DRAIN_CYCLES   = 9000;
@@ -308,7 +308,8 @@
   endtask
 
   // camera stream
-  int since_start = START_CYCLES;
+  int start_cycles = 544;
+  int since_start = 544;
   int frame_tag = 0;
   int epoch = 0;
 
@@ -337,7 +338,7 @@
   endtask
 
   task automatic wait_start();
-    if (since_start < START_CYCLES) idle(START_CYCLES - since_start);
+    if (since_start < start_cycles) idle(start_cycles - since_start);
     since_start = 0;
   endtask
 
@@ -417,8 +418,24 @@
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
@@ -541,13 +558,17 @@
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
@@ -649,10 +670,10 @@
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
     send_line(1'b1, DEFAULT_ZERO);
     idle(4);
     set_frame(1'b0);

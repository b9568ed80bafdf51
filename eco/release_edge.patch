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
 
@@ -419,6 +420,9 @@
   // Take the cam domain through a reset with its inputs low. The levels given are those that edge R
   // samples, and the task returns after R, so the next word is sampled on R + 1.
   task automatic cam_reset(logic [23:0] word, logic line_valid, logic frame_valid);
+    // Keep the start rule across the reset, because a half that holds a taken packet stays busy through it.
+    if (since_start < start_cycles) idle(start_cycles - since_start);
+
     @(negedge cam_clk);
     #(CAM_HALF_NS * 0.27);
     cam_rst_n = 1'b0;
@@ -541,13 +545,17 @@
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

--- a/tb/ascan_tb.sv
+++ b/tb/ascan_tb.sv
@@ -51,6 +51,7 @@
 
   // reset options
   localparam int KEEP_LEVELS = 31;
+  localparam int CAM_BYPASS  = 30;
   localparam int BYPASS      = 31;
   localparam int TIMED_START = 30;
   localparam int SYNC_STAGES = 3;
@@ -161,6 +162,7 @@
   bit     core_reset_bypass = 1'b0;
   bit     core_reset_timed = 1'b0;
   event   core_reset_request;
+  event   cam_bypass_end;
 
   // first bin after a timed release, in functional and in test mode
   longint release_cycle = 0;
@@ -557,9 +559,11 @@
     drive('0, 1'b0);
   endtask
 
-  // With keep set, the camera levels run on through the reset and its release.
-  task automatic cam_reset_pulse(int cycles, bit keep);
+  // With keep set, the camera levels run on through the reset and its release. With bypass set, the
+  // reset is taken in test mode, which ends once the synchronizer has seen the release as well.
+  task automatic cam_reset_pulse(int cycles, bit keep, bit bypass);
     @(negedge cam_clk);
+    if (bypass) test_mode = 1'b1;
     #(CAM_HALF_NS * 0.27);
     cam_rst_n = 1'b0;
     if (!keep) begin
@@ -567,12 +571,24 @@
       cam_frame_valid = 1'b0;
       cam_pixel = '0;
     end
-    $display("[%0t] cam reset%s", $time, keep ? ", camera levels held" : "");
+    $display("[%0t] cam reset%s%s", $time, bypass ? " in test mode" : "", keep ? ", camera levels held" : "");
     repeat (cycles) @(posedge cam_clk);
     #(CAM_HALF_NS * 0.25);
     cam_rst_n = 1'b1;
+    $display("[%0t] cam reset released", $time);
+    if (bypass) -> cam_bypass_end;
   endtask
 
+  // leave test mode after a cam reset in test mode
+  initial begin : cam_bypass_driver
+    forever begin
+      @(cam_bypass_end);
+      repeat (SYNC_STAGES + 2) @(posedge cam_clk);
+      #(CAM_HALF_NS * 0.3);
+      test_mode = 1'b0;
+    end
+  end
+
   initial begin : stimulus
     logic [63:0] command;
     logic [7:0]  op;
@@ -616,7 +632,7 @@
           if (a[0]) $display("[%0t] frame at line %0d", $time, lines_sent);
         end
         OP_LINE: send_line(int'(a[22:0]), int'(b[15:0]), int'(b[30:16]), b[31], a[FRAME_RISE]);
-        OP_CAM_RESET: cam_reset_pulse(int'(b[15:0]), b[KEEP_LEVELS]);
+        OP_CAM_RESET: cam_reset_pulse(int'(b[15:0]), b[KEEP_LEVELS], b[CAM_BYPASS]);
         OP_CORE_RESET: begin
           core_reset_length = int'(b[15:0]);
           core_reset_bypass = b[BYPASS];
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -83,6 +83,7 @@
 
 # reset options
 KEEP_LEVELS = 1 << 31
+CAM_BYPASS = 1 << 30
 BYPASS = 1 << 31
 TIMED_START = 1 << 30
 
@@ -446,13 +447,14 @@
     def lines(self, count, flags=0, period=None):
         return [self.line(flags=flags, period=period) for _ in range(count)]
 
-    def ignored_line(self, count=PAIRS):
+    def ignored_line(self, count=PAIRS, spectrum=None):
         # A burst in a frame that was already high at the cam reset's release is not a line. Its entry
         # gets a tag that no run reaches, because the next frame starts again from tag 0.
         assert self.frame
         self.wait_start()
         entry = {'tag': NO_TAG, 'flags': MUST_DROP, 'slot': NO_SLOT, 'alt': NO_SLOT, 'start': self.cycle}
-        self.emit(OP_LINE, a=self.spectrum(), b=count, cycles=count + 1)
+        index = self.spectrum() if spectrum is None else spectrum
+        self.emit(OP_LINE, a=index, b=count, cycles=count + 1)
         self.entries.append(entry)
 
     # resets
@@ -469,9 +471,10 @@
         self.emit(OP_CORE_RESET, b=core_cycles | options)
         self.model.core_reset()
 
-    def cam_reset(self, cam_cycles=6, keep_levels=False):
+    def cam_reset(self, cam_cycles=6, keep_levels=False, bypass=False):
         assert cam_cycles >= MIN_RESET_CYCLES and self.dropped_model is None
-        self.emit(OP_CAM_RESET, b=cam_cycles | (KEEP_LEVELS if keep_levels else 0), cycles=cam_cycles + 1)
+        options = (KEEP_LEVELS if keep_levels else 0) | (CAM_BYPASS if bypass else 0)
+        self.emit(OP_CAM_RESET, b=cam_cycles | options, cycles=cam_cycles + 1)
         self.model.cam_reset()
         self.history = []
         self.burst_start = -self.spacing
@@ -1071,9 +1074,75 @@
     run.frame_start()
     run.lines(3)
     run.frame_end()
+    for bypass, zero_bins in ((False, 40), (True, 60)):
+        release_edges(run, zero_bins, bypass)
     run.end()
 
 
+def to_release_edge(run, edge, bypass):
+    # Idle until the next word is sampled on R + edge, R being the cam edge on which the logic leaves
+    # reset. The bench's first word after the release is sampled on R - 2 in functional mode, and on
+    # R + 1 in test mode, where the synchronizer is bypassed.
+    cycles = edge - 1 if bypass else edge + 2
+    assert cycles >= 0
+    run.idle(cycles)
+
+
+def release_edges(run, zero_bins, bypass):
+    # Each case starts once the last line's half is taken, so the other half is free at the release.
+    # The first line after a cam reset seeds the background and comes out as zeros, so the frames of
+    # the cases alternate between tag 0 and tag 1 for that line. A lost frame then can't be taken for
+    # the next case's.
+
+    # a packet whose header is sampled on R + 1, shown by the second line's ZERO_BINS
+    run.idle(100)
+    run.cam_reset(bypass=bypass)
+    to_release_edge(run, 1, bypass)
+    run.packet(model.register_packets(model.TARGET_CORE, 8, [zero_bins])[0], period=0)
+    run.frame_start()
+    run.lines(2)
+    run.frame_end()
+
+    # cam_frame_valid rising on R + 1
+    run.idle(100)
+    run.cam_reset(bypass=bypass)
+    to_release_edge(run, 1, bypass)
+    run.set_frame(1)
+    run.idle(6)
+    skip_tags(run, 1)
+    run.line()
+    run.frame_end()
+
+    # cam_frame_valid already high at the release, on R in functional mode and through the reset in
+    # test mode. The burst in that frame repeats the next line's pixels, so that line comes out the same
+    # whether or not the burst reached the background.
+    run.idle(100)
+    if bypass:
+        run.set_frame(1)
+        run.idle(6)
+        run.cam_reset(keep_levels=True, bypass=True)
+    else:
+        run.cam_reset()
+        to_release_edge(run, 0, bypass)
+        run.set_frame(1)
+    run.idle(6)
+    run.ignored_line(spectrum=run.next_spectrum)
+    run.frame_end()
+    run.frame_start()
+    run.line()
+    run.frame_end()
+
+    # cam_frame_valid rising on R + 2
+    run.idle(100)
+    run.cam_reset(bypass=bypass)
+    to_release_edge(run, 2, bypass)
+    run.set_frame(1)
+    run.idle(6)
+    skip_tags(run, 1)
+    run.line()
+    run.frame_end()
+
+
 def stalls(run):
     setup(run)
     for number, stall in enumerate((0, 40, 0, 80, 12, 0, 60, 1, 2, 0, 30, 0)):

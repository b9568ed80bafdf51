--- a/rtl/line_reader.sv
+++ b/rtl/line_reader.sv
@@ -43,22 +43,48 @@
     );
   end
 
-  // pick the older offered half
+  // A packet half is taken as soon as it is offered and read later, so a cam
+  // reset can no longer clear it. Lines are taken when they start.
   logic [1:0] offered;
-  logic       pick_half;
-  logic       pick_packet;
-
-  assign offered = full_seen & ~taken;
+  logic [1:0] take_packet;
+  logic [1:0] packet_held;
+  logic [1:0] candidate;
+
+  assign offered     = full_seen & ~taken;
+  assign take_packet = offered & desc_packet;
+  assign candidate   = offered | packet_held;
+
+  // Pick the candidate that arrived first. A held packet outlives a cam reset,
+  // which restarts the writer's sequence, so the sequence numbers decide only
+  // when both halves arrive in one cycle.
+  logic candidate_seen;
+  logic older_half;
+  logic pick_half;
+  logic pick_packet;
 
   always_comb begin
-    if (&offered) begin
+    if (&candidate && candidate_seen) begin
+      pick_half = older_half;
+    end else if (&candidate) begin
       pick_half = (desc_seq[0] + 2'd1 == desc_seq[1]) ? 1'b0 : 1'b1;
     end else begin
-      pick_half = offered[1];
+      pick_half = candidate[1];
     end
   end
 
-  assign pick_packet = desc_packet[pick_half];
+  assign pick_packet = packet_held[pick_half] || desc_packet[pick_half];
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      candidate_seen <= 1'b0;
+      older_half     <= 1'b0;
+    end else begin
+      candidate_seen <= |candidate;
+      if (|candidate) begin
+        older_half <= pick_half;
+      end
+    end
+  end
 
   // start conditions
   logic       streaming;
@@ -71,8 +97,8 @@
 
   assign slot_step    = streaming && advance;
   assign stream_done  = slot_step && (slot == 10'd1023);
-  assign start_line   = (|offered) && !pick_packet && !packet_busy && (!streaming || stream_done);
-  assign start_packet = (|offered) && pick_packet && !packet_busy && !streaming && !out_valid && pipeline_idle;
+  assign start_line   = (|candidate) && !pick_packet && !packet_busy && (!streaming || stream_done);
+  assign start_packet = packet_held[pick_half] && !packet_busy && !streaming && !out_valid && pipeline_idle;
 
   // line stream
   logic [41:0] stream_info;
@@ -231,11 +257,18 @@
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      taken     <= '0;
-      half_done <= '0;
+      taken       <= '0;
+      half_done   <= '0;
+      packet_held <= '0;
     end else begin
       for (int half = 0; half < 2; half++) begin
-        if ((start_line || start_packet) && (pick_half == 1'(half))) begin
+        if (take_packet[half]) begin
+          packet_held[half] <= 1'b1;
+        end else if (start_packet && (pick_half == 1'(half))) begin
+          packet_held[half] <= 1'b0;
+        end
+
+        if ((start_line && (pick_half == 1'(half))) || take_packet[half]) begin
           taken[half] <= 1'b1;
         end else if (half_done[half] && !full_seen[half]) begin
           taken[half] <= 1'b0;

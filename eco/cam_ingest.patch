--- a/rtl/cam_ingest.sv
+++ b/rtl/cam_ingest.sv
@@ -27,21 +27,21 @@
   logic        line_prev;
   logic        frame_prev;
 
+  // The valids sample the pins through the reset, so the first edge after
+  // the release compares the pins with their level at the release.
   always_ff @(posedge clk) begin
     pixel_in <= cam_pixel;
+    line_in  <= cam_line_valid;
+    frame_in <= cam_frame_valid;
   end
 
-  // The valids and their previous values reset to 1, so a level that is
-  // already high at the release is not taken as a rise.
+  // Only the previous values reset to 1, so a level that is already high at
+  // the release is not taken as a rise.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      line_in    <= 1'b1;
-      frame_in   <= 1'b1;
       line_prev  <= 1'b1;
       frame_prev <= 1'b1;
     end else begin
-      line_in    <= cam_line_valid;
-      frame_in   <= cam_frame_valid;
       line_prev  <= line_in;
       frame_prev <= frame_in;
     end

--- a/rtl/tae_grad.sv
+++ b/rtl/tae_grad.sv
@@ -106,13 +106,15 @@
     end
   end
 
-  // raw sample history
+  // raw sample history, moved only by a step new to the array (review row G8)
   always_ff @(posedge clk) begin
-    x_hist[0][0] <= ev_x0;
-    x_hist[1][0] <= ev_x1;
-    for (int n = 1; n < DEPTH; n++) begin
-      x_hist[0][n] <= x_hist[0][n-1];
-      x_hist[1][n] <= x_hist[1][n-1];
+    if (ev_new) begin
+      x_hist[0][0] <= ev_x0;
+      x_hist[1][0] <= ev_x1;
+      for (int n = 1; n < DEPTH; n++) begin
+        x_hist[0][n] <= x_hist[0][n-1];
+        x_hist[1][n] <= x_hist[1][n-1];
+      end
     end
   end
 

--- a/rtl/tae_ctrl.sv
+++ b/rtl/tae_ctrl.sv
@@ -192,9 +192,10 @@
   assign en_surv = rst_surv | active;
   assign en_extract = rst_extract | active;
   assign en_stats = rst_stats | active | on_extract | stats_busy | stats_req | stats_done;
-  assign en_grad = rst_grad | active | upd_busy | (en_update & upd_pending);
-  assign en_update = rst_update | active | upd_busy | upd_shadow_complete | sec_strobe_q | upd_load
-                   | coef_req | coef_done;
+  // a sector end that waits opens the update's region, and the array's with it (review row G11)
+  assign en_grad = rst_grad | active | upd_busy | upd_pending;
+  assign en_update = rst_update | active | upd_busy | upd_pending | upd_shadow_complete | sec_strobe_q
+                   | upd_load | coef_req | coef_done;
 
   // a step at the extractor's output stays new to the gradient array until the array's clock has passed
   // an edge with it there, so that an update run with the regions closed takes a held step once

--- a/rtl/dugong_tae.sv
+++ b/rtl/dugong_tae.sv
@@ -409,6 +409,7 @@
     .thr_grad   (cfg_thr_grad),
     .upd_busy   (upd_busy),
     .ev_insec   (ev_insec),
+    .ev_new     (ran_extract),
     .ev_margin  (ev_margin),
     .ev_sgn     (ev_sgn),
     .ev_e_ml    (ev_e_ml),
--- a/rtl/tae_ctrl.sv
+++ b/rtl/tae_ctrl.sv
@@ -189,7 +189,7 @@
   assign en_surv = rst_surv | active;
   assign en_extract = rst_extract | active;
   assign en_stats = rst_stats | active | on_extract | stats_busy | stats_req | stats_done;
-  assign en_grad = rst_grad | active | upd_busy;
+  assign en_grad = rst_grad | active | on_extract | upd_busy;
   assign en_update = rst_update | active | upd_busy | upd_shadow_complete | sec_strobe_q | upd_load
                    | coef_req | coef_done;
 
--- a/rtl/tae_grad.sv
+++ b/rtl/tae_grad.sv
@@ -6,6 +6,7 @@
   input  logic [11:0]  thr_grad,
   input  logic         upd_busy,
   input  logic         ev_insec,
+  input  logic         ev_new,
   input  logic [11:0]  ev_margin,
   input  logic [23:0]  ev_sgn,
   input  logic [107:0] ev_e_ml,
@@ -82,7 +83,8 @@
     b_c_event       <= ev_b_c[14:0];
   end
 
-  // event flags along the pipeline
+  // event flags along the pipeline; a step is new only in the cycle after the extractor's clock passed
+  // the edge that made it
   always_ff @(posedge clk) begin
     if (rst) begin
       take_event    <= 1'b0;
@@ -94,13 +96,13 @@
       overrun       <= 1'b0;
       sector_end    <= 1'b0;
     end else begin
-      take_event    <= ev_insec & below & ~upd_busy;
+      take_event    <= ev_insec & ev_new & below & ~upd_busy;
       take_sum      <= take_event;
       take_product  <= take_sum;
       insec_event   <= ev_insec;
       insec_sum     <= insec_event;
       insec_product <= insec_sum;
-      overrun       <= ev_insec & upd_busy;
+      overrun       <= ev_insec & ev_new & upd_busy;
       sector_end    <= insec_product & ~insec_sum;
     end
   end

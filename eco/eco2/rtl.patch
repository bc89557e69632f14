--- a/rtl/dugong_tae.sv
+++ b/rtl/dugong_tae.sv
@@ -69,6 +69,7 @@
   logic ran_stats;
   logic ran_grad;
   logic ran_update;
+  logic grad_new;
   logic on_extract;
   logic stats_busy;
 
@@ -263,6 +264,7 @@
     .ran_extract        (ran_extract),
     .ran_stats          (ran_stats),
     .ran_grad           (ran_grad),
+    .grad_new           (grad_new),
     .ran_update         (ran_update),
     .cfg_adapt_eq       (cfg_adapt_eq),
     .cfg_adapt_tgt      (cfg_adapt_tgt),
@@ -283,6 +285,7 @@
     .stats_rdata        (stats_rdata),
     .grad_overrun       (grad_overrun),
     .upd_busy           (upd_busy),
+    .upd_pending        (grad_sector_end),
     .upd_done           (upd_done),
     .upd_shadow_complete(upd_shadow_complete),
     .upd_strobe_miss    (upd_strobe_miss),
@@ -409,6 +412,7 @@
     .thr_grad   (cfg_thr_grad),
     .upd_busy   (upd_busy),
     .ev_insec   (ev_insec),
+    .ev_new     (grad_new),
     .ev_margin  (ev_margin),
     .ev_sgn     (ev_sgn),
     .ev_e_ml    (ev_e_ml),
--- a/rtl/tae_ctrl.sv
+++ b/rtl/tae_ctrl.sv
@@ -23,6 +23,7 @@
   input  logic        ran_extract,
   input  logic        ran_stats,
   input  logic        ran_grad,
+  output logic        grad_new,
   input  logic        ran_update,
 
   output logic        cfg_adapt_eq,
@@ -48,6 +49,7 @@
   input  logic        grad_overrun,
 
   input  logic        upd_busy,
+  input  logic        upd_pending,
   input  logic        upd_done,
   input  logic        upd_shadow_complete,
   input  logic        upd_strobe_miss,
@@ -110,6 +112,7 @@
 
   logic        strobe_miss_flag;
   logic        grad_overrun_flag;
+  logic        grad_fresh;
   logic [15:0] mismatch_count;
   logic [15:0] update_count;
 
@@ -189,10 +192,22 @@
   assign en_surv = rst_surv | active;
   assign en_extract = rst_extract | active;
   assign en_stats = rst_stats | active | on_extract | stats_busy | stats_req | stats_done;
-  assign en_grad = rst_grad | active | upd_busy;
+  assign en_grad = rst_grad | active | upd_busy | (en_update & upd_pending);
   assign en_update = rst_update | active | upd_busy | upd_shadow_complete | sec_strobe_q | upd_load
                    | coef_req | coef_done;
 
+  // a step at the extractor's output stays new to the gradient array until the array's clock has passed
+  // an edge with it there, so that an update run with the regions closed takes a held step once
+  assign grad_new = ran_extract | (grad_fresh & ~ran_grad);
+
+  always_ff @(posedge clk) begin
+    if (ch_in_reset) begin
+      grad_fresh <= 1'b0;
+    end else begin
+      grad_fresh <= grad_new;
+    end
+  end
+
   // configuration shadows
   always_ff @(posedge clk) begin
     if (ch_in_reset) begin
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
@@ -94,13 +95,13 @@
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

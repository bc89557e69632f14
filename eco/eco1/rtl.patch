--- a/rtl/dugong_tae.sv
+++ b/rtl/dugong_tae.sv
@@ -69,6 +69,8 @@
   logic ran_stats;
   logic ran_grad;
   logic ran_update;
+  logic on_extract;
+  logic stats_busy;
 
   // configuration in clk_ch
   logic        cfg_adapt_eq;
@@ -187,7 +189,8 @@
     .en_d   (en_align),
     .test_en(scan_en),
     .gclk   (gclk_align),
-    .ran    (ran_align)
+    .ran    (ran_align),
+    .en_q   ()
   );
 
   tae_clock_gate u_cg_surv (
@@ -195,7 +198,8 @@
     .en_d   (en_surv),
     .test_en(scan_en),
     .gclk   (gclk_surv),
-    .ran    (ran_surv)
+    .ran    (ran_surv),
+    .en_q   ()
   );
 
   tae_clock_gate u_cg_extract (
@@ -203,7 +207,8 @@
     .en_d   (en_extract),
     .test_en(scan_en),
     .gclk   (gclk_extract),
-    .ran    (ran_extract)
+    .ran    (ran_extract),
+    .en_q   (on_extract)
   );
 
   tae_clock_gate u_cg_stats (
@@ -211,7 +216,8 @@
     .en_d   (en_stats),
     .test_en(scan_en),
     .gclk   (gclk_stats),
-    .ran    (ran_stats)
+    .ran    (ran_stats),
+    .en_q   ()
   );
 
   tae_clock_gate u_cg_grad (
@@ -219,7 +225,8 @@
     .en_d   (en_grad),
     .test_en(scan_en),
     .gclk   (gclk_grad),
-    .ran    (ran_grad)
+    .ran    (ran_grad),
+    .en_q   ()
   );
 
   tae_clock_gate u_cg_update (
@@ -227,7 +234,8 @@
     .en_d   (en_update),
     .test_en(scan_en),
     .gclk   (gclk_update),
-    .ran    (ran_update)
+    .ran    (ran_update),
+    .en_q   ()
   );
 
   // control group
@@ -251,6 +259,7 @@
     .en_stats           (en_stats),
     .en_grad            (en_grad),
     .en_update          (en_update),
+    .on_extract         (on_extract),
     .ran_extract        (ran_extract),
     .ran_stats          (ran_stats),
     .ran_grad           (ran_grad),
@@ -270,6 +279,7 @@
     .stats_op_clear     (stats_op_clear),
     .stats_ctx          (stats_ctx),
     .stats_done         (stats_done),
+    .stats_busy         (stats_busy),
     .stats_rdata        (stats_rdata),
     .grad_overrun       (grad_overrun),
     .upd_busy           (upd_busy),
@@ -379,6 +389,7 @@
     .freeze     (cfg_stats_freeze),
     .thr_small  (cfg_thr_small),
     .ev_insec   (ev_insec),
+    .ev_new     (ran_extract),
     .ev_type    (ev_type),
     .ev_pattern (ev_pattern),
     .ev_margin  (ev_margin),
@@ -386,6 +397,7 @@
     .slot_clear (stats_op_clear),
     .slot_ctx   (stats_ctx),
     .slot_done  (stats_done),
+    .busy       (stats_busy),
     .slot_rdata (stats_rdata)
   );
 
--- a/rtl/tae_clock_gate.sv
+++ b/rtl/tae_clock_gate.sv
@@ -3,11 +3,10 @@
   input  logic en_d,
   input  logic test_en,
   output logic gclk,
-  output logic ran
+  output logic ran,
+  output logic en_q
 );
 
-  logic en_q;
-
   // enable register on the ungated trunk, beside the gate
   always_ff @(posedge clk) begin
     en_q <= en_d;
--- a/rtl/tae_ctrl.sv
+++ b/rtl/tae_ctrl.sv
@@ -19,6 +19,7 @@
   output logic        en_stats,
   output logic        en_grad,
   output logic        en_update,
+  input  logic        on_extract,
   input  logic        ran_extract,
   input  logic        ran_stats,
   input  logic        ran_grad,
@@ -41,6 +42,7 @@
   output logic        stats_op_clear,
   output logic [8:0]  stats_ctx,
   input  logic        stats_done,
+  input  logic        stats_busy,
   input  logic [63:0] stats_rdata,
 
   input  logic        grad_overrun,
@@ -186,7 +188,7 @@
   assign en_align = rst_align | active;
   assign en_surv = rst_surv | active;
   assign en_extract = rst_extract | active;
-  assign en_stats = rst_stats | active | stats_req | stats_done;
+  assign en_stats = rst_stats | active | on_extract | stats_busy | stats_req | stats_done;
   assign en_grad = rst_grad | active | upd_busy;
   assign en_update = rst_update | active | upd_busy | upd_shadow_complete | sec_strobe_q | upd_load
                    | coef_req | coef_done;
--- a/rtl/tae_stats.sv
+++ b/rtl/tae_stats.sv
@@ -4,6 +4,7 @@
   input  logic        freeze,
   input  logic [11:0] thr_small,
   input  logic        ev_insec,
+  input  logic        ev_new,
   input  logic [1:0]  ev_type,
   input  logic [6:0]  ev_pattern,
   input  logic [11:0] ev_margin,
@@ -11,6 +12,7 @@
   input  logic        slot_clear,
   input  logic [8:0]  slot_ctx,
   output logic        slot_done,
+  output logic        busy,
   output logic [63:0] slot_rdata
 );
 
@@ -82,12 +84,13 @@
   logic [63:0] add_entry;
   logic [63:0] slot_base;
 
-  // event registers at the unit's edge, qualified by freeze
+  // event registers at the unit's edge, qualified by freeze; an event is new only in the cycle after
+  // the extractor's clock passed the edge that made it
   always_ff @(posedge clk) begin
     if (rst) begin
       in_bank <= '0;
     end else begin
-      in_bank <= {4{ev_insec & ~freeze}} & (4'b0001 << ev_type);
+      in_bank <= {4{ev_insec & ev_new & ~freeze}} & (4'b0001 << ev_type);
     end
   end
 
@@ -271,6 +274,9 @@
     .wdata(bank_wdata[3])
   );
 
+  // an event in any stage keeps the unit's clock running until it is written
+  assign busy = |in_bank | read_valid | add_valid | write_valid;
+
   // slot handshake
   always_ff @(posedge clk) begin
     if (rst) begin

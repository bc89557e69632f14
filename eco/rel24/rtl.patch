--- a/rtl/dugong_tae.sv
+++ b/rtl/dugong_tae.sv
@@ -105,6 +105,7 @@
   logic [11:0]  ev_margin;
   logic [23:0]  ev_sgn;
   logic [107:0] ev_e_ml;
+  logic [31:0]  ev_tgt;
   logic [107:0] ev_e_c;
   logic [15:0]  ev_b_ml;
   logic [15:0]  ev_b_c;
@@ -383,7 +384,8 @@
     .ev_b_c      (ev_b_c),
     .ev_x0       (ev_x0),
     .ev_x1       (ev_x1),
-    .ev_best_miss(ev_best_miss)
+    .ev_best_miss(ev_best_miss),
+    .ev_tgt      (ev_tgt)
   );
 
   tae_stats u_stats (
@@ -411,6 +413,7 @@
     .rst        (rst_grad),
     .thr_grad   (cfg_thr_grad),
     .upd_busy   (upd_busy),
+    .joint      (cfg_adapt_eq & cfg_adapt_tgt),
     .ev_insec   (ev_insec),
     .ev_new     (grad_new),
     .ev_margin  (ev_margin),
@@ -421,6 +424,7 @@
     .ev_b_c     (ev_b_c),
     .ev_x0      (ev_x0),
     .ev_x1      (ev_x1),
+    .ev_tgt     (ev_tgt),
     .rd_en      (grad_rd_en),
     .rd_idx     (grad_rd_idx),
     .rd_data    (grad_rd_data),
--- a/rtl/tae_ctrl.sv
+++ b/rtl/tae_ctrl.sv
@@ -275,35 +275,31 @@
         EXEC_START: begin
           x_maint_aborted <= 1'b0;
           x_maint_rdata <= '0;
-          if (!maint_req) begin
-            exec_state <= EXEC_IDLE;
-          end else begin
-            case (exec_op)
-              4'd1, 4'd2, 4'd3: begin
-                stats_req <= 1'b1;
-                stats_op_clear <= exec_op != 4'd1;
-                if (exec_op == 4'd3) begin
-                  stats_ctx <= '0;
-                end
-                exec_state <= EXEC_WAIT;
-              end
-              4'd4, 4'd5, 4'd6: begin
-                coef_req <= 1'b1;
-                coef_op <= exec_op[1:0];
-                coef_idx <= stats_ctx > 9'(COEF_LAST) ? 5'd31 : stats_ctx[4:0];
-                exec_state <= EXEC_WAIT;
-              end
-              4'd8: begin
-                x_maint_rdata <= {16'd0, update_count, 16'd0, mismatch_count};
-                x_maint_ack <= 1'b1;
-                exec_state <= EXEC_IDLE;
-              end
-              default: begin
-                x_maint_ack <= 1'b1;
-                exec_state <= EXEC_IDLE;
+          case (exec_op)
+            4'd1, 4'd2, 4'd3: begin
+              stats_req <= 1'b1;
+              stats_op_clear <= exec_op != 4'd1;
+              if (exec_op == 4'd3) begin
+                stats_ctx <= '0;
               end
-            endcase
-          end
+              exec_state <= EXEC_WAIT;
+            end
+            4'd4, 4'd5, 4'd6: begin
+              coef_req <= 1'b1;
+              coef_op <= exec_op[1:0];
+              coef_idx <= stats_ctx > 9'(COEF_LAST) ? 5'd31 : stats_ctx[4:0];
+              exec_state <= EXEC_WAIT;
+            end
+            4'd8: begin
+              x_maint_rdata <= {16'd0, update_count, 16'd0, mismatch_count};
+              x_maint_ack <= maint_req;
+              exec_state <= EXEC_IDLE;
+            end
+            default: begin
+              x_maint_ack <= maint_req;
+              exec_state <= EXEC_IDLE;
+            end
+          endcase
         end
 
         EXEC_WAIT: begin
@@ -323,7 +319,7 @@
 
         EXEC_RELEASE: begin
           if (!stats_done && !coef_done) begin
-            if (exec_op == 4'd3 && maint_req && stats_ctx != 9'd511) begin
+            if (exec_op == 4'd3 && stats_ctx != 9'd511) begin
               stats_ctx <= stats_ctx + 9'd1;
               stats_req <= 1'b1;
               exec_state <= EXEC_WAIT;
@@ -341,7 +337,7 @@
     end
   end
 
-  assign flags_clear = exec_state == EXEC_START && maint_req && exec_op == 4'd7;
+  assign flags_clear = exec_state == EXEC_START && exec_op == 4'd7;
 
   // idle report
   always_ff @(posedge clk) begin
--- a/rtl/tae_extract.sv
+++ b/rtl/tae_extract.sv
@@ -21,7 +21,8 @@
   output logic [15:0]  ev_b_c,
   output logic [15:0]  ev_x0,
   output logic [15:0]  ev_x1,
-  output logic         ev_best_miss
+  output logic         ev_best_miss,
+  output logic [31:0]  ev_tgt
 );
 
   // a suffix _sN holds the step N edges after its inputs, and the event leaves at N = 5
@@ -123,6 +124,8 @@
     end
   end
 
+  assign ev_tgt = taps[4:1];
+
   // sample window of steps s-5 to s, oldest sample in byte 0
   always_ff @(posedge clk) begin
     samples <= {y_d, samples[5:1]};
--- a/rtl/tae_grad.sv
+++ b/rtl/tae_grad.sv
@@ -5,6 +5,7 @@
   input  logic         rst,
   input  logic [11:0]  thr_grad,
   input  logic         upd_busy,
+  input  logic         joint,
   input  logic         ev_insec,
   input  logic         ev_new,
   input  logic [11:0]  ev_margin,
@@ -15,6 +16,7 @@
   input  logic [15:0]  ev_b_c,
   input  logic [15:0]  ev_x0,
   input  logic [15:0]  ev_x1,
+  input  logic [31:0]  ev_tgt,
   input  logic         rd_en,
   input  logic [4:0]   rd_idx,
   output logic [31:0]  rd_data,
@@ -43,6 +45,9 @@
   logic               insec_event;
   logic               insec_sum;
   logic               insec_product;
+  logic               live_event;
+  logic               live_sum;
+  logic               live_product;
   logic [7:0]         weight_event;
   logic [7:0]         weight_sum;
   logic [11:0]        pos_event;
@@ -52,6 +57,7 @@
   logic [107:0]       e_c_event;
   logic [14:0]        b_ml_event;
   logic [14:0]        b_c_event;
+  logic [31:0]        tgt_event;
 
   logic [31:0]        acc [NUM_ACC];
   logic [31:0]        acc_word [32];
@@ -92,6 +98,9 @@
       insec_event   <= 1'b0;
       insec_sum     <= 1'b0;
       insec_product <= 1'b0;
+      live_event    <= 1'b0;
+      live_sum      <= 1'b0;
+      live_product  <= 1'b0;
       overrun       <= 1'b0;
       sector_end    <= 1'b0;
     end else begin
@@ -101,8 +110,19 @@
       insec_event   <= ev_insec;
       insec_sum     <= insec_event;
       insec_product <= insec_sum;
+      // a sector whose every step met an update has no update of its own
+      live_event    <= ev_insec & ((ev_new & ~upd_busy) | (insec_event & live_event));
+      live_sum      <= live_event;
+      live_product  <= live_sum;
       overrun       <= ev_insec & ev_new & upd_busy;
-      sector_end    <= insec_product & ~insec_sum;
+      sector_end    <= insec_product & ~insec_sum & live_product;
+    end
+  end
+
+  // the sector's target, taken with its first step
+  always_ff @(posedge clk) begin
+    if (ev_insec && !insec_event) begin
+      tgt_event <= ev_tgt;
     end
   end
 
@@ -156,11 +176,13 @@
     end
   end
 
-  // target lanes, bit b(k-i) of window position k is at index k-i-(2s-14)
+  // target lanes, bit b(k-i) of window position k is at index k-i-(2s-14). With both adaptations on, two
+  // more terms of -2 g_i bound the target's energy.
   for (genvar i = 1; i <= 4; i++) begin : g_target
-    logic [23:0] pos;
-    logic [23:0] neg;
+    logic [25:0] pos;
+    logic [25:0] neg;
     logic [4:0]  neg_count;
+    logic [8:0]  energy;
 
     for (genvar k = 0; k < 12; k++) begin : g_term
       assign pos[k]      = b_ml_event[k + 4 - i];
@@ -169,21 +191,25 @@
       assign neg[12 + k] = b_c_event[k + 4 - i];
     end
 
+    assign energy     = {tgt_event[8*(i-1) +: 8], 1'b0};
+    assign pos[25:24] = 2'b00;
+    assign neg[25:24] = {2{joint}};
+
     always_comb begin
       neg_count = '0;
-      for (int n = 0; n < 24; n++) begin
+      for (int n = 0; n < 26; n++) begin
         neg_count = neg_count + 5'(neg[n]);
       end
     end
 
     tae_grad_lane #(
-      .TERMS    (24),
+      .TERMS    (26),
       .WIDTH    (9),
       .SUM_WIDTH(14)
     ) u_lane (
       .clk   (clk),
       .rst   (rst),
-      .term  ({e_c_event, e_ml_event}),
+      .term  ({energy, energy, e_c_event, e_ml_event}),
       .pos   (pos),
       .neg   (neg),
       .carry (neg_count),

--- a/rtl/dugong_tae.sv
+++ b/rtl/dugong_tae.sv
@@ -425,6 +425,7 @@ module dugong_tae #(
     .ev_x0      (ev_x0),
     .ev_x1      (ev_x1),
     .ev_tgt     (ev_tgt),
+    .eq_coef    (eq_coef),
     .rd_en      (grad_rd_en),
     .rd_idx     (grad_rd_idx),
     .rd_data    (grad_rd_data),
--- a/rtl/tae_grad.sv
+++ b/rtl/tae_grad.sv
@@ -17,6 +17,7 @@ module tae_grad #(
   input  logic [15:0]  ev_x0,
   input  logic [15:0]  ev_x1,
   input  logic [31:0]  ev_tgt,
+  input  logic [2*EQ_TAPS*10-1:0] eq_coef,
   input  logic         rd_en,
   input  logic [4:0]   rd_idx,
   output logic [31:0]  rd_data,
@@ -58,6 +59,7 @@ module tae_grad #(
   logic [14:0]        b_ml_event;
   logic [14:0]        b_c_event;
   logic [31:0]        tgt_event;
+  logic [12:0]        dep_event [2*EQ_TAPS];
 
   logic [31:0]        acc [NUM_ACC];
   logic [31:0]        acc_word [32];
@@ -119,10 +121,15 @@ module tae_grad #(
     end
   end
 
-  // the sector's target, taken with its first step
+  // the sector's target and the departure of its equalizer set from the reset set, -4 (c - r), taken with
+  // its first step
   always_ff @(posedge clk) begin
     if (ev_insec && !insec_event) begin
       tgt_event <= ev_tgt;
+      for (int n = 0; n < 2*EQ_TAPS; n++) begin
+        dep_event[n] <= 13'(($signed(n % EQ_TAPS == CUR ? 13'sd128 : 13'sd0)
+                             - $signed({{3{eq_coef[10*n+9]}}, eq_coef[10*n +: 10]})) <<< 2);
+      end
     end
   end
 
@@ -148,19 +155,23 @@ module tae_grad #(
     end
   end
 
-  // equalizer lanes
+  // equalizer lanes. With both adaptations on, the set's departure from the reset set is a further term.
   for (genvar q = 0; q < 2; q++) begin : g_reader
     for (genvar j = 0; j < EQ_TAPS; j++) begin : g_tap
       logic [95:0] term;
+      logic [12:0] bias;
+
+      assign bias = dep_event[q*EQ_TAPS + j] & {13{joint}};
 
       for (genvar i = 0; i < 12; i++) begin : g_term
         assign term[8*i +: 8] = x_line[q][17 - i - CUR + j];
       end
 
       tae_grad_lane #(
-        .TERMS    (12),
-        .WIDTH    (8),
-        .SUM_WIDTH(12)
+        .TERMS     (12),
+        .WIDTH     (8),
+        .SUM_WIDTH (14),
+        .BIAS_WIDTH(13)
       ) u_lane (
         .clk   (clk),
         .rst   (rst),
@@ -168,6 +179,7 @@ module tae_grad #(
         .pos   (pos_event),
         .neg   (neg_event),
         .carry (neg_count_event),
+        .bias  (bias),
         .weight(weight_sum),
         .add   (take_product),
         .clear (rd_en && rd_idx == 5'(q*EQ_TAPS + j)),
@@ -213,6 +225,7 @@ module tae_grad #(
       .pos   (pos),
       .neg   (neg),
       .carry (neg_count),
+      .bias  (1'b0),
       .weight(weight_sum),
       .add   (take_product),
       .clear (rd_en && rd_idx == 5'(NUM_EQ + i - 1)),
--- a/rtl/tae_grad_lane.sv
+++ b/rtl/tae_grad_lane.sv
@@ -1,7 +1,8 @@
 module tae_grad_lane #(
   parameter int TERMS     = 12,
   parameter int WIDTH     = 8,
-  parameter int SUM_WIDTH = 12
+  parameter int SUM_WIDTH = 12,
+  parameter int BIAS_WIDTH = 1
 ) (
   input  logic                   clk,
   input  logic                   rst,
@@ -9,6 +10,7 @@ module tae_grad_lane #(
   input  logic [TERMS-1:0]       pos,
   input  logic [TERMS-1:0]       neg,
   input  logic [4:0]             carry,
+  input  logic [BIAS_WIDTH-1:0]  bias,
   input  logic [7:0]             weight,
   input  logic                   add,
   input  logic                   clear,
@@ -31,7 +33,7 @@ module tae_grad_lane #(
   end
 
   always_comb begin
-    sum = SUM_WIDTH'(carry);
+    sum = SUM_WIDTH'(carry) + {{(SUM_WIDTH-BIAS_WIDTH){bias[BIAS_WIDTH-1]}}, bias};
     for (int i = 0; i < TERMS; i++) begin
       sum = sum + {{(SUM_WIDTH-WIDTH){chosen[i*WIDTH+WIDTH-1]}}, chosen[i*WIDTH +: WIDTH]};
     end

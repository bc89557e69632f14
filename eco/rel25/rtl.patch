--- a/rtl/dugong_tae.sv
+++ b/rtl/dugong_tae.sv
@@ -105,7 +105,6 @@ module dugong_tae #(
   logic [11:0]  ev_margin;
   logic [23:0]  ev_sgn;
   logic [107:0] ev_e_ml;
-  logic [31:0]  ev_tgt;
   logic [107:0] ev_e_c;
   logic [15:0]  ev_b_ml;
   logic [15:0]  ev_b_c;
@@ -124,6 +123,7 @@ module dugong_tae #(
   logic        grad_rd_en;
   logic [4:0]  grad_rd_idx;
   logic [31:0] grad_rd_data;
+  logic [23:0] grad_w_total;
   logic        grad_sector_end;
   logic        grad_overrun;
 
@@ -384,8 +384,7 @@ module dugong_tae #(
     .ev_b_c      (ev_b_c),
     .ev_x0       (ev_x0),
     .ev_x1       (ev_x1),
-    .ev_best_miss(ev_best_miss),
-    .ev_tgt      (ev_tgt)
+    .ev_best_miss(ev_best_miss)
   );
 
   tae_stats u_stats (
@@ -413,7 +412,6 @@ module dugong_tae #(
     .rst        (rst_grad),
     .thr_grad   (cfg_thr_grad),
     .upd_busy   (upd_busy),
-    .joint      (cfg_adapt_eq & cfg_adapt_tgt),
     .ev_insec   (ev_insec),
     .ev_new     (grad_new),
     .ev_margin  (ev_margin),
@@ -424,10 +422,10 @@ module dugong_tae #(
     .ev_b_c     (ev_b_c),
     .ev_x0      (ev_x0),
     .ev_x1      (ev_x1),
-    .ev_tgt     (ev_tgt),
     .rd_en      (grad_rd_en),
     .rd_idx     (grad_rd_idx),
     .rd_data    (grad_rd_data),
+    .w_total    (grad_w_total),
     .sector_end (grad_sector_end),
     .overrun    (grad_overrun)
   );
@@ -445,6 +443,7 @@ module dugong_tae #(
     .rd_en          (grad_rd_en),
     .rd_idx         (grad_rd_idx),
     .rd_data        (grad_rd_data),
+    .w_total        (grad_w_total),
     .load           (upd_load),
     .coef_req       (coef_req),
     .coef_op        (coef_op),
--- a/rtl/tae_extract.sv
+++ b/rtl/tae_extract.sv
@@ -21,8 +21,7 @@ module tae_extract (
   output logic [15:0]  ev_b_c,
   output logic [15:0]  ev_x0,
   output logic [15:0]  ev_x1,
-  output logic         ev_best_miss,
-  output logic [31:0]  ev_tgt
+  output logic         ev_best_miss
 );
 
   // a suffix _sN holds the step N edges after its inputs, and the event leaves at N = 5
@@ -124,8 +123,6 @@ module tae_extract (
     end
   end
 
-  assign ev_tgt = taps[4:1];
-
   // sample window of steps s-5 to s, oldest sample in byte 0
   always_ff @(posedge clk) begin
     samples <= {y_d, samples[5:1]};
--- a/rtl/tae_grad.sv
+++ b/rtl/tae_grad.sv
@@ -5,7 +5,6 @@ module tae_grad #(
   input  logic         rst,
   input  logic [11:0]  thr_grad,
   input  logic         upd_busy,
-  input  logic         joint,
   input  logic         ev_insec,
   input  logic         ev_new,
   input  logic [11:0]  ev_margin,
@@ -16,10 +15,10 @@ module tae_grad #(
   input  logic [15:0]  ev_b_c,
   input  logic [15:0]  ev_x0,
   input  logic [15:0]  ev_x1,
-  input  logic [31:0]  ev_tgt,
   input  logic         rd_en,
   input  logic [4:0]   rd_idx,
   output logic [31:0]  rd_data,
+  output logic [23:0]  w_total,
   output logic         sector_end,
   output logic         overrun
 );
@@ -57,7 +56,8 @@ module tae_grad #(
   logic [107:0]       e_c_event;
   logic [14:0]        b_ml_event;
   logic [14:0]        b_c_event;
-  logic [31:0]        tgt_event;
+  logic               busy_seen;
+  logic [24:0]        w_next;
 
   logic [31:0]        acc [NUM_ACC];
   logic [31:0]        acc_word [32];
@@ -119,13 +119,6 @@ module tae_grad #(
     end
   end
 
-  // the sector's target, taken with its first step
-  always_ff @(posedge clk) begin
-    if (ev_insec && !insec_event) begin
-      tgt_event <= ev_tgt;
-    end
-  end
-
   // raw sample history, moved only by a step new to the array (review row G8)
   always_ff @(posedge clk) begin
     if (ev_new) begin
@@ -176,13 +169,11 @@ module tae_grad #(
     end
   end
 
-  // target lanes, bit b(k-i) of window position k is at index k-i-(2s-14). With both adaptations on, two
-  // more terms of -2 g_i bound the target's energy.
+  // target lanes, bit b(k-i) of window position k is at index k-i-(2s-14)
   for (genvar i = 1; i <= 4; i++) begin : g_target
-    logic [25:0] pos;
-    logic [25:0] neg;
+    logic [23:0] pos;
+    logic [23:0] neg;
     logic [4:0]  neg_count;
-    logic [8:0]  energy;
 
     for (genvar k = 0; k < 12; k++) begin : g_term
       assign pos[k]      = b_ml_event[k + 4 - i];
@@ -191,25 +182,21 @@ module tae_grad #(
       assign neg[12 + k] = b_c_event[k + 4 - i];
     end
 
-    assign energy     = {tgt_event[8*(i-1) +: 8], 1'b0};
-    assign pos[25:24] = 2'b00;
-    assign neg[25:24] = {2{joint}};
-
     always_comb begin
       neg_count = '0;
-      for (int n = 0; n < 26; n++) begin
+      for (int n = 0; n < 24; n++) begin
         neg_count = neg_count + 5'(neg[n]);
       end
     end
 
     tae_grad_lane #(
-      .TERMS    (26),
+      .TERMS    (24),
       .WIDTH    (9),
       .SUM_WIDTH(14)
     ) u_lane (
       .clk   (clk),
       .rst   (rst),
-      .term  ({energy, energy, e_c_event, e_ml_event}),
+      .term  ({e_c_event, e_ml_event}),
       .pos   (pos),
       .neg   (neg),
       .carry (neg_count),
@@ -220,6 +207,24 @@ module tae_grad #(
     );
   end
 
+  // Weight sum of the sector's events, saturating. It holds while the update runs, which reads it, and
+  // clears when the update has finished.
+  assign w_next = {1'b0, w_total} + {17'd0, weight_event};
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      busy_seen <= 1'b0;
+      w_total   <= '0;
+    end else begin
+      busy_seen <= upd_busy;
+      if (busy_seen && !upd_busy) begin
+        w_total <= '0;
+      end else if (take_event && !upd_busy) begin
+        w_total <= w_next[24] ? 24'hff_ffff : w_next[23:0];
+      end
+    end
+  end
+
   // readout
   always_comb begin
     for (int n = 0; n < 32; n++) begin
--- a/rtl/tae_update.sv
+++ b/rtl/tae_update.sv
@@ -11,6 +11,7 @@ module tae_update #(
   output logic                    rd_en,
   output logic [4:0]              rd_idx,
   input  logic [31:0]             rd_data,
+  input  logic [23:0]             w_total,
   input  logic                    load,
   input  logic                    coef_req,
   input  logic [1:0]              coef_op,
@@ -40,6 +41,15 @@ module tae_update #(
   logic [9:0]  shadow_word [32];
   logic [4:0]  read_idx;
   logic [9:0]  applied_read;
+  logic        joint;
+  logic [4:0]  w_msb;
+  logic signed [10:0] departure;
+  logic signed [37:0] departure_scaled;
+  logic signed [32:0] departure_clamped;
+  logic signed [32:0] take_departure;
+  logic [9:0]  take_applied;
+  logic signed [33:0] joint_total;
+  logic [31:0] total;
 
   logic        start;
   logic        finish;
@@ -82,7 +92,7 @@ module tae_update #(
   end
 
   // the update and the commands share the applied read
-  assign read_idx     = busy ? take_idx : coef_idx;
+  assign read_idx     = busy ? rd_idx : coef_idx;
   assign applied_read = applied_word[read_idx];
 
   // accumulator reads, one a cycle
@@ -109,11 +119,53 @@ module tae_update #(
     end
   end
 
+  // With both adaptations on, each total takes -(c - r) 2^(q + 3), c being the applied coefficient, r its
+  // reset value and 2^q the highest power of two in the sector's weight sum W (none for W = 0). The
+  // departure is formed as the accumulator is read, and clamped to 33 bits, which cannot change the
+  // saturated total.
+  assign joint = adapt_eq & adapt_tgt;
+
+  always_comb begin
+    w_msb = '0;
+    for (int b = 0; b < 24; b++) begin
+      if (w_total[b]) w_msb = 5'(b);
+    end
+  end
+
+  assign departure        = $signed({applied_read[9], applied_read})
+                          - ((rd_idx == 5'(CUR) || rd_idx == 5'(EQ_TAPS + CUR)) ? 11'sd128 : 11'sd0);
+  assign departure_scaled = (w_total == '0) ? 38'sd0 : (38'(departure) <<< (w_msb + 5'd3));
+
+  always_comb begin
+    if (departure_scaled[37:32] == 6'h00 || departure_scaled[37:32] == 6'h3f) begin
+      departure_clamped = departure_scaled[32:0];
+    end else begin
+      departure_clamped = {departure_scaled[37], {32{~departure_scaled[37]}}};
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    take_departure <= departure_clamped;
+    take_applied   <= applied_read;
+  end
+
+  assign joint_total = $signed({{2{rd_data[31]}}, rd_data}) - $signed({take_departure[32], take_departure});
+
+  always_comb begin
+    if (!joint) begin
+      total = rd_data;
+    end else if (joint_total[33:31] == 3'b000 || joint_total[33:31] == 3'b111) begin
+      total = joint_total[31:0];
+    end else begin
+      total = {joint_total[33], {31{~joint_total[33]}}};
+    end
+  end
+
   // scaled gradient, clamped to 11 bits, which cannot change the saturated result
   assign take_tgt = take_idx >= 5'(NUM_EQ);
   assign shift    = take_tgt ? tgt_shift : eq_shift;
   assign adapt    = take_tgt ? adapt_tgt : adapt_eq;
-  assign shifted  = $signed(rd_data) >>> shift;
+  assign shifted  = $signed(total) >>> shift;
   assign fits     = (&shifted[31:10]) | ~(|shifted[31:10]);
   assign delta    = fits ? shifted[10:0] : {shifted[31], {10{~shifted[31]}}};
 
@@ -132,7 +184,7 @@ module tae_update #(
     step_idx     <= take_idx;
     step_tgt     <= take_tgt;
     step_delta   <= adapt ? delta : 11'd0;
-    step_applied <= applied_read;
+    step_applied <= take_applied;
   end
 
   // new coefficient with saturation

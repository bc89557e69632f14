--- a/tb/tb_dugong_tae.sv
+++ b/tb/tb_dugong_tae.sv
@@ -109,7 +109,11 @@ module tb_dugong_tae;
   // single slave on the bus
   assign hready = hreadyout;
 
+`ifdef TB_EQ_TAPS
+  dugong_tae #(.EQ_TAPS(EQ_TAPS)) dut (
+`else
   dugong_tae dut (
+`endif
     .clk_ch    (clk_ch),
     .scan_clk  (scan_clk),
     .test_mode (1'b0),
@@ -201,11 +205,15 @@ module tb_dugong_tae;
     $finish;
   end
 
-  // case files
-  logic [31:0]  cfg_mem [0:31];
+  // case files; cfg.hex holds six configuration words, the starting set, the stimulus cycles and the
+  // strobes, coef.hex a miss flag and the set of each strobe
+  localparam int CFG_WORDS = 6 + COEFS + 2;
+  localparam int COEF_STRIDE = COEFS + 1;
+
+  logic [31:0]  cfg_mem [0:CFG_WORDS-1];
   logic [127:0] stim_mem [0:STIM_DEPTH-1];
   logic [31:0]  event_mem [0:STIM_DEPTH-1];
-  logic [31:0]  coef_mem [0:STROBE_DEPTH*25-1];
+  logic [31:0]  coef_mem [0:STROBE_DEPTH*COEF_STRIDE-1];
   logic [63:0]  stats_mem [0:CONTEXTS-1];
   logic [31:0]  diag_mem [0:1];
   string        case_name = "";
@@ -216,7 +224,7 @@ module tb_dugong_tae;
   bit           stats_freeze = 0;
 
   // the model of the patched copy writes every case of the release there
-  localparam string CASES = "build/rel24/src/tests/cases/";
+  localparam string CASES = "build/rel25/src/tests/cases/";
 
   function automatic string case_folder(string name);
     if (name.len() > 6 && name.substr(0, 5) == "build/") return {name, "/"};
@@ -227,11 +235,11 @@ module tb_dugong_tae;
     string folder;
     folder = case_folder(name);
     case_name = name;
-    for (int i = 0; i < 32; i++) cfg_mem[i] = 32'hDEAD_BEEF;
+    for (int i = 0; i < CFG_WORDS; i++) cfg_mem[i] = 32'hDEAD_BEEF;
     $readmemh({folder, "cfg.hex"}, cfg_mem);
-    if (cfg_mem[31] === 32'hDEAD_BEEF) give_up({folder, "cfg.hex is missing or short"});
-    stim_cycles = int'(cfg_mem[30]);
-    strobe_total = int'(cfg_mem[31]);
+    if (cfg_mem[CFG_WORDS-1] === 32'hDEAD_BEEF) give_up({folder, "cfg.hex is missing or short"});
+    stim_cycles = int'(cfg_mem[CFG_WORDS-2]);
+    strobe_total = int'(cfg_mem[CFG_WORDS-1]);
     if (stim_cycles < 1 || stim_cycles > STIM_DEPTH) give_up($sformatf("case %s: %0d stimulus cycles, at most %0d fit", name, stim_cycles, STIM_DEPTH));
     if (strobe_total < 0 || strobe_total > STROBE_DEPTH) give_up($sformatf("case %s: %0d strobes, at most %0d fit", name, strobe_total, STROBE_DEPTH));
     align_delay = int'(cfg_mem[1][8:0]);
@@ -245,9 +253,9 @@ module tb_dugong_tae;
     $readmemh({folder, "events.hex"}, event_mem);
     if (event_mem[stim_cycles-1][21:13] !== '0) give_up({folder, "events.hex is missing or short"});
     if (strobe_total > 0) begin
-      coef_mem[strobe_total*25-1] = 32'h5A5A_5A5A;
+      coef_mem[strobe_total*COEF_STRIDE-1] = 32'h5A5A_5A5A;
       $readmemh({folder, "coef.hex"}, coef_mem);
-      if (coef_mem[strobe_total*25-1] === 32'h5A5A_5A5A) give_up({folder, "coef.hex is missing or short"});
+      if (coef_mem[strobe_total*COEF_STRIDE-1] === 32'h5A5A_5A5A) give_up({folder, "coef.hex is missing or short"});
     end
     stats_mem[CONTEXTS-1] = 64'hDEAD_BEEF_DEAD_BEEF;
     $readmemh({folder, "stats.hex"}, stats_mem);
@@ -263,7 +271,7 @@ module tb_dugong_tae;
   endfunction
 
   function automatic void strobe_coefs(int strobe, output int values[COEFS]);
-    for (int n = 0; n < COEFS; n++) values[n] = int'(coef_mem[25*strobe+1+n]);
+    for (int n = 0; n < COEFS; n++) values[n] = int'(coef_mem[COEF_STRIDE*strobe+1+n]);
   endfunction
 
   function automatic void reset_coefs(output int values[COEFS]);
@@ -726,7 +734,7 @@ module tb_dugong_tae;
     while (coef_next < strobe_count && coef_next < strobe_total && ch_edge >= strobe_edges[coef_next] + 2) begin
       if (coef_checks_on) begin
         strobe_coefs(coef_next, values);
-        expect_outputs(values, 1, 0, $sformatf("strobe %0d (%s), edge 3", coef_next, coef_mem[25*coef_next][0] ? "miss" : "load"));
+        expect_outputs(values, 1, 0, $sformatf("strobe %0d (%s), edge 3", coef_next, coef_mem[COEF_STRIDE*coef_next][0] ? "miss" : "load"));
       end
       coef_next++;
     end
@@ -762,7 +770,7 @@ module tb_dugong_tae;
       if (c == busy_last) busy_end_time = $realtime;
       if (stim_mem[c][88]) begin
         if (strobe_count < STROBE_DEPTH) strobe_edges[strobe_count] = ch_edge + 1;
-        if (strobe_count < strobe_total && coef_mem[25*strobe_count][0] && !any_miss) begin
+        if (strobe_count < strobe_total && coef_mem[COEF_STRIDE*strobe_count][0] && !any_miss) begin
           any_miss = 1;
           first_miss_time = ch_edge_time + period_ns;
         end
@@ -2286,11 +2294,11 @@ module tb_dugong_tae;
   task automatic load_sweep(string folder, bit events);
     int lines;
     case_name = folder;
-    for (int i = 0; i < 32; i++) cfg_mem[i] = 32'hDEAD_BEEF;
+    for (int i = 0; i < CFG_WORDS; i++) cfg_mem[i] = 32'hDEAD_BEEF;
     $readmemh({folder, "cfg.hex"}, cfg_mem);
-    if (cfg_mem[31] === 32'hDEAD_BEEF) give_up({folder, "cfg.hex is missing or short"});
-    lines = int'(cfg_mem[30]);
-    sweep_total = int'(cfg_mem[31]);
+    if (cfg_mem[CFG_WORDS-1] === 32'hDEAD_BEEF) give_up({folder, "cfg.hex is missing or short"});
+    lines = int'(cfg_mem[CFG_WORDS-2]);
+    sweep_total = int'(cfg_mem[CFG_WORDS-1]);
     if (lines < 1 || lines > STIM_DEPTH || sweep_total < 1 || sweep_total > SWEEP_DEPTH)
       give_up($sformatf("%scfg.hex gives %0d lines and %0d cases", folder, lines, sweep_total));
     align_delay = int'(cfg_mem[1][8:0]);
@@ -2695,9 +2703,10 @@ module tb_dugong_tae;
         passes = 2;
         activity = '{BUS_STATS, BUS_STATS};
       end
-      "lead", "freeze", "limits": loads.push_back(test_name);
+      "lead", "freeze": loads.push_back(test_name);
+      "limits": loads = '{"limits", "limits_tgt"};
       "gaps": loads = '{"gaps", "windows"};
-      "settings": loads = '{"delays_long", "delays_short", "freeze"};
+      "settings": loads = '{"delays_long", "delays_short", "freeze", "loop_thr"};
       "held", "grad": begin
         loads.push_back(test_name);
         activity[0] = BUS_CLOSED;
--- a/tb/tb_tae_pkg.sv
+++ b/tb/tb_tae_pkg.sv
@@ -3,7 +3,11 @@ package tb_tae_pkg;
   timeunit 1ns;
   timeprecision 1ps;
 
+`ifdef TB_EQ_TAPS
+  localparam int EQ_TAPS = `TB_EQ_TAPS;
+`else
   localparam int EQ_TAPS = 10;
+`endif
   localparam int CUR = EQ_TAPS / 2;
   localparam int EQ_COEFS = 2 * EQ_TAPS;
   localparam int COEFS = 2 * EQ_TAPS + 4;

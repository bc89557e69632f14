--- a/tb/tb_dugong_tae.sv
+++ b/tb/tb_dugong_tae.sv
@@ -230,7 +230,7 @@
     if (stim_mem[stim_cycles-1][127:89] !== '0) give_up({folder, "stim.hex is missing or short"});
     event_mem[stim_cycles-1] = 32'h003F_F000;
     $readmemh({folder, "events.hex"}, event_mem);
-    if (event_mem[stim_cycles-1][21:12] !== '0) give_up({folder, "events.hex is missing or short"});
+    if (event_mem[stim_cycles-1][21:13] !== '0) give_up({folder, "events.hex is missing or short"});
     if (strobe_total > 0) begin
       coef_mem[strobe_total*25-1] = 32'h5A5A_5A5A;
       $readmemh({folder, "coef.hex"}, coef_mem);
@@ -699,6 +699,9 @@
   longint  strobe_edges [STROBE_DEPTH];
   bit      any_miss = 0;
   realtime first_miss_time = 0.0;
+  bit      any_overrun = 0;
+  realtime first_overrun_time = 0.0;
+  bit      stim_hold = 0;
   longint  valid_cycles = 0;
   int      busy_first = -1;
   int      busy_last = -1;
@@ -728,13 +731,20 @@
     coef_next = 0;
     tgt_next = 0;
     any_miss = 0;
+    any_overrun = 0;
     valid_cycles = 0;
     for (int c = 0; c < stim_cycles && !stim_abort; c++) begin
+      // the line before stays on the ports, which only a stretch with the regions closed allows
+      while (stim_hold) ch_next();
       ch_next();
       check_strobe_outputs();
       drive_line(stim_mem[c]);
       stim_cycle = c;
       if (stim_mem[c][86]) valid_cycles++;
+      if (event_mem[c][12] && !any_overrun) begin
+        any_overrun = 1;
+        first_overrun_time = ch_edge_time + period_ns;
+      end
       if (c == busy_first) busy_start_time = $realtime;
       if (c == busy_last) busy_end_time = $realtime;
       if (stim_mem[c][88]) begin
@@ -767,7 +777,8 @@
       reg_read(ADDR_STATUS, status);
       if (status[ST_CH_READY] !== 1'b1 || status[ST_CH_RESET] !== 1'b0 || status[ST_MAINT_BUSY] !== 1'b0)
         fail($sformatf("STATUS 0x%03h during the stimulus", status));
-      if (status[ST_GRAD_OVERRUN] !== 1'b0) fail("grad_overrun set during the stimulus");
+      if (status[ST_GRAD_OVERRUN] === 1'b1 && (!any_overrun || asked < first_overrun_time))
+        fail("grad_overrun set before any step met an update");
       if (status[ST_STROBE_MISS] === 1'b1 && (!any_miss || asked < first_miss_time))
         fail("strobe_miss set before any strobe missed");
       if (status[ST_STROBE_MISS] !== 1'b1 && any_miss && asked > first_miss_time + 4.0 * period_ns + 5.0 * 2.0 * HCLK_HALF)
@@ -823,7 +834,9 @@
 
     reg_read(ADDR_STATUS, status);
     if (status[ST_STROBE_MISS] !== any_miss) fail($sformatf("case %s: strobe_miss is %b after the stimulus, expected %b", case_name, status[ST_STROBE_MISS], any_miss));
-    if (status[ST_GRAD_OVERRUN] !== 1'b0) fail($sformatf("case %s: grad_overrun set", case_name));
+    if (status[ST_GRAD_OVERRUN] !== overrun_expected())
+      fail($sformatf("case %s: grad_overrun is %b after the stimulus, expected %b", case_name, status[ST_GRAD_OVERRUN],
+                     overrun_expected()));
 
     $display("case %s: %0d events in %0d in-sector cycles, %0d statistics mismatches", case_name, count_sum, valid_cycles, mismatches);
     if (figures) begin
@@ -832,6 +845,11 @@
     end
   endtask
 
+  function automatic bit overrun_expected();
+    for (int c = 0; c < stim_cycles; c++) if (event_mem[c][12]) return 1;
+    return 0;
+  endfunction
+
   // longest in-sector run, less its first 64 cycles
   function automatic void find_busy_window();
     int start;
@@ -1773,7 +1791,7 @@
   endtask
 
   // statistics commands of maint.hex, issued while the regions are closed
-  localparam int COMMAND_DEPTH = 16;
+  localparam int COMMAND_DEPTH = 32;
   localparam int REGION_TAIL = 128;
   localparam int CLOSE_SETTLE = 4;
   localparam int SYNC_CYCLES = 3;
@@ -1782,13 +1800,24 @@
 
   logic [127:0] command_mem [0:COMMAND_DEPTH-1];
   int           command_total = 0;
+  logic [63:0]  reset_mem [0:CONTEXTS-1];
 
   task automatic load_commands();
+    bit reset_first;
     for (int i = 0; i < COMMAND_DEPTH; i++) command_mem[i] = '0;
     $readmemh({"tests/cases/", case_name, "/maint.hex"}, command_mem);
     command_total = 0;
-    while (command_total < COMMAND_DEPTH && command_mem[command_total][83:80] != 4'd0) command_total++;
+    reset_first = 0;
+    while (command_total < COMMAND_DEPTH && command_mem[command_total][83:80] != 4'd0) begin
+      if (command_mem[command_total][84]) reset_first = 1;
+      command_total++;
+    end
     if (command_total == 0) give_up({"tests/cases/", case_name, "/maint.hex is missing or empty"});
+    if (reset_first) begin
+      reset_mem[CONTEXTS-1] = 64'hDEAD_BEEF_DEAD_BEEF;
+      $readmemh({"tests/cases/", case_name, "/reset.hex"}, reset_mem);
+      if (reset_mem[CONTEXTS-1] === 64'hDEAD_BEEF_DEAD_BEEF) give_up({"tests/cases/", case_name, "/reset.hex is missing or short"});
+    end
   endtask
 
   // no sec_gate in the lines that the regions could still be taking steps from
@@ -1846,6 +1875,37 @@
     $display("clk_ch reset from line %0d, ch_ready again in line %0d", line, stim_cycle);
   endtask
 
+  // Every context of each bank that an in-sector step reached before the reset, read with the stimulus held
+  // on its line. The entries that a reset might drop or move are not only those the commands read.
+  task automatic read_banks(int line);
+    maint_result_t result;
+    bit touched[4];
+    int reads;
+    int differ;
+    touched = '{0, 0, 0, 0};
+    for (int c = 0; c < line && c < stim_cycles; c++) if (event_mem[c][31]) touched[event_mem[c][30:29]] = 1;
+    stim_hold = 1;
+    reads = 0;
+    differ = 0;
+    for (int number = 0; number < CONTEXTS; number++) begin
+      logic [63:0] entry;
+      if (!touched[number / 128]) continue;
+      maint_ok(OP_STATS_READ, number, '0, result);
+      entry = {result.rdata1, result.rdata0};
+      reads++;
+      if (entry !== reset_mem[number]) begin
+        differ++;
+        if (differ <= 8)
+          fail($sformatf("after the clk_ch reset from line %0d, context %0d (type %0d, pattern 0x%02h) reads count %0d sum %0d small %0d, expected count %0d sum %0d small %0d",
+                         line, number, number / 128, number % 128, entry[19:0], entry[47:20], entry[63:48],
+                         reset_mem[number][19:0], reset_mem[number][47:20], reset_mem[number][63:48]));
+      end
+    end
+    stim_hold = 0;
+    if (!regions_closed(stim_cycle)) fail($sformatf("bank reads after the clk_ch reset ended in line %0d, with the regions open", stim_cycle));
+    $display("after the clk_ch reset from line %0d: %0d contexts read, %0d differ", line, reads, differ);
+  endtask
+
   task automatic closed_commands();
     for (int i = 0; i < command_total; i++) begin
       int line;
@@ -1875,6 +1935,7 @@
         closed_reset(line);
         if (!stim_running || !regions_closed(stim_cycle))
           give_up($sformatf("clk_ch reset from line %0d ended in line %0d, with the regions open", line, stim_cycle));
+        read_banks(line);
       end
 
       ahb_transfer(1, ADDR_MAINT_CMD, maint_word(op, number), 3'd2, unused, error, waits);
@@ -1898,6 +1959,14 @@
       if (!regions_closed(stim_cycle))
         fail($sformatf("%s of context %0d completed after line %0d, with the regions open", op_name(op), number, stim_cycle));
 
+      if (op == OP_COEF_READ) begin
+        $display("COEF_READ %0d from line %0d to %0d: applied %0d shadow %0d, maint_busy clear after %0.1f ns (bound %0.1f ns)",
+                 number, line, stim_cycle, int'(entry[31:0]), int'(entry[63:32]), taken, bound);
+        if (entry !== expected)
+          fail($sformatf("COEF_READ %0d with the regions closed reads applied %0d shadow %0d, expected applied %0d shadow %0d",
+                         number, int'(entry[31:0]), int'(entry[63:32]), int'(expected[31:0]), int'(expected[63:32])));
+        continue;
+      end
       $display("%s of context %0d from line %0d to %0d: count %0d sum %0d small %0d, maint_busy clear after %0.1f ns (bound %0.1f ns)",
                op_name(op), number, line, stim_cycle, entry[19:0], entry[47:20], entry[63:48], taken, bound);
       if (op == OP_STATS_READ && entry !== expected)
@@ -1941,10 +2010,11 @@
         passes = 2;
         activity = '{BUS_STATS, BUS_STATS};
       end
-      "gaps", "lead", "freeze", "limits": loads.push_back(test_name);
-      "delays": loads = '{"delays_long", "delays_short"};
-      "held": begin
-        loads.push_back("held");
+      "lead", "freeze", "limits": loads.push_back(test_name);
+      "gaps": loads = '{"gaps", "windows"};
+      "settings": loads = '{"delays_long", "delays_short", "freeze"};
+      "held", "grad": begin
+        loads.push_back(test_name);
         activity[0] = BUS_CLOSED;
       end
       "reset_short": test_reset_short();
@@ -1955,7 +2025,7 @@
 
     foreach (loads[n]) begin
       load_case(loads[n]);
-      if (test_name == "held") load_commands();
+      if (activity[0] == BUS_CLOSED) load_commands();
       find_busy_window();
       find_hot_context();
       for (int p = 0; p < passes; p++) begin

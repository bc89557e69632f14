--- a/tb/tb_dugong_tae.sv
+++ b/tb/tb_dugong_tae.sv
@@ -374,6 +374,7 @@
   bit            job_follow = 0;
   logic [31:0]   job_status = '0;
   bit            job_found = 0;
+  realtime       job_found_time = 0.0;
   int            job_polls = 0;
   logic [3:0]    job_op = '0;
   int            job_index = 0;
@@ -426,7 +427,10 @@
         job_status = hrdata;
         job_polls++;
         if (status_trace.size() < 4096) status_trace.push_back(job_status);
-        if ((job_status & job_mask) == job_want) job_found = 1;
+        if ((job_status & job_mask) == job_want) begin
+          job_found = 1;
+          job_found_time = $realtime;
+        end
       end
       if (job_found || job_polls >= job_limit) begin
         if (job_found && job_follow) begin
@@ -1160,6 +1164,7 @@
   localparam int BUS_STATS = 2;
   localparam int BUS_RESET_CH = 3;
   localparam int BUS_RESET_H = 4;
+  localparam int BUS_CLOSED = 5;
 
   task automatic stimulus_pass(int activity);
     stim_abort = 0;
@@ -1174,6 +1179,7 @@
           BUS_STATS: post_stats_commands();
           BUS_RESET_CH: reset_ch_in_traffic();
           BUS_RESET_H: reset_h_in_traffic();
+          BUS_CLOSED: closed_commands();
           default: ;
         endcase
       end
@@ -1694,8 +1700,7 @@
   // sector window and F the first cycle after it with sec_gate low. Decisions that start before the
   // window, and a sector whose decisions run on past the tail, break the lead and tail rules on
   // purpose. Only then does a region that stays open while it should be closed show at the ports,
-  // as steps counted outside that range or as the event held at the extractor's output when the
-  // regions close, counted again while it waits there.
+  // as steps counted outside that range.
   localparam int OPEN_STEPS = 100;
   localparam int OPEN_RISE = 60;
   localparam int LATE_FALL = 16 + SATURATION_ALIGN + 40;
@@ -1767,9 +1772,143 @@
     reg_expect(ADDR_STATUS, 32'h0, 32'h1 << ST_GRAD_OVERRUN, "after the decisions past the tail");
   endtask
 
+  // statistics commands of maint.hex, issued while the regions are closed
+  localparam int COMMAND_DEPTH = 16;
+  localparam int REGION_TAIL = 128;
+  localparam int CLOSE_SETTLE = 4;
+  localparam int SYNC_CYCLES = 3;
+  localparam int CLOSED_COMMAND_CYCLES = 10;
+  localparam int CLEAR_SLOT_CYCLES = 7;
+
+  logic [127:0] command_mem [0:COMMAND_DEPTH-1];
+  int           command_total = 0;
+
+  task automatic load_commands();
+    for (int i = 0; i < COMMAND_DEPTH; i++) command_mem[i] = '0;
+    $readmemh({"tests/cases/", case_name, "/maint.hex"}, command_mem);
+    command_total = 0;
+    while (command_total < COMMAND_DEPTH && command_mem[command_total][83:80] != 4'd0) command_total++;
+    if (command_total == 0) give_up({"tests/cases/", case_name, "/maint.hex is missing or empty"});
+  endtask
+
+  // no sec_gate in the lines that the regions could still be taking steps from
+  function automatic bit regions_closed(int line);
+    for (int c = line; c >= 0 && c >= line - align_delay - REGION_TAIL - CLOSE_SETTLE; c--)
+      if (c < stim_cycles && stim_mem[c][87]) return 0;
+    return 1;
+  endfunction
+
+  // From the hclk edge that lands MAINT_CMD to the STATUS read that shows maint_busy clear: the request
+  // crosses to clk_ch and the command completes there, the acknowledge crosses back, the request falls
+  // one hclk cycle later and crosses, the acknowledge falls one clk_ch cycle later and crosses back, and
+  // maint_busy clears one hclk cycle later. Each two-flop synchronizer takes up to three cycles.
+  function automatic realtime closed_command_bound(int command_cycles);
+    return real'(SYNC_CYCLES + command_cycles + SYNC_CYCLES + 1) * period_ns
+         + real'(SYNC_CYCLES + 1 + SYNC_CYCLES + 1) * 2.0 * HCLK_HALF + BUS_DELAY;
+  endfunction
+
+  // STATS_CLEAR_ALL takes its first slot within the bound of a single command and each of the other 511
+  // within 7 cycles of the one before, so 10 + 511 x 7 = 3,587 clk_ch cycles between the crossings. With
+  // the crossings above that is 3,414.3 ns at a clk_ch period of 0.941 ns.
+  function automatic realtime clear_all_bound();
+    return closed_command_bound(CLOSED_COMMAND_CYCLES + (CONTEXTS - 1) * CLEAR_SLOT_CYCLES);
+  endfunction
+
+  // clk_ch reset with the regions closed: rst_ch_n stays low until STATUS shows the reset, and the hclk
+  // end pushes the configuration again before it sets ch_ready
+  task automatic closed_reset(int line);
+    logic [31:0] status;
+    logic [31:0] unused;
+    bit found;
+    int polls;
+    bit error;
+    bit seen_clear;
+    bit seen_push;
+
+    #(0.77);
+    rst_ch_n = 1'b0;
+    h_next();
+    wait_status(32'h1 << ST_CH_RESET, 32'h1 << ST_CH_RESET, 16, "clk_ch reset with the regions closed not seen", status);
+    rst_ch_n = 1'b1;
+    h_next();
+
+    poll_status(32'h1 << ST_CH_READY, 32'h1 << ST_CH_READY, 2000, 0, 0, '0, '0, status, found, polls, unused, error);
+    if (!found) give_up("ch_ready did not return after the clk_ch reset with the regions closed");
+    seen_clear = 0;
+    seen_push = 0;
+    foreach (status_trace[i]) begin
+      if (!status_trace[i][ST_CH_RESET]) seen_clear = 1;
+      if (seen_clear && status_trace[i][ST_PUSH_BUSY]) seen_push = 1;
+    end
+    if (!seen_push) fail("ch_ready returned with no push seen after the clk_ch reset with the regions closed");
+    for (int i = 0; i < 6; i++)
+      reg_expect(CONFIG_ORDER[i], cfg_mem[i], field_mask(CONFIG_ORDER[i]), "configuration after the clk_ch reset with the regions closed");
+    $display("clk_ch reset from line %0d, ch_ready again in line %0d", line, stim_cycle);
+  endtask
+
+  task automatic closed_commands();
+    for (int i = 0; i < command_total; i++) begin
+      int line;
+      logic [3:0] op;
+      int number;
+      logic [63:0] expected;
+      logic [63:0] entry;
+      logic [31:0] status;
+      logic [31:0] unused;
+      bit error;
+      int waits;
+      bit found;
+      int polls;
+      realtime bound;
+      realtime landed;
+      realtime taken;
+
+      line = int'(command_mem[i][127:96]);
+      op = command_mem[i][83:80];
+      number = int'(command_mem[i][72:64]);
+      expected = command_mem[i][63:0];
+      bound = (op == OP_STATS_CLEAR_ALL) ? clear_all_bound() : closed_command_bound(CLOSED_COMMAND_CYCLES);
+      while (stim_running && stim_cycle < line) h_next();
+      if (!stim_running || !regions_closed(stim_cycle))
+        give_up($sformatf("%s of context %0d: line %0d is not in a stretch with the regions closed", op_name(op), number, line));
+      if (command_mem[i][84]) begin
+        closed_reset(line);
+        if (!stim_running || !regions_closed(stim_cycle))
+          give_up($sformatf("clk_ch reset from line %0d ended in line %0d, with the regions open", line, stim_cycle));
+      end
+
+      ahb_transfer(1, ADDR_MAINT_CMD, maint_word(op, number), 3'd2, unused, error, waits);
+      landed = bus_step_time - BUS_DELAY;
+      if (error) give_up($sformatf("%s of context %0d with the regions closed got ERROR", op_name(op), number));
+      poll_status(32'h1 << ST_MAINT_BUSY, 32'h0, int'(bound / (2.0 * HCLK_HALF)) + 4, 1, 0, ADDR_MAINT_RDATA0, '0,
+                  status, found, polls, entry[31:0], error);
+      if (!found) begin
+        $display("ERROR %0.3f ns: %s of context %0d issued with the regions closed is still busy %0.1f ns after its write, bound %0.1f ns",
+                 $realtime, op_name(op), number, $realtime - landed, bound);
+        $display("BENCH FAIL: %s of context %0d with the regions closed still busy after %0.1f ns, bound %0.1f ns",
+                 op_name(op), number, $realtime - landed, bound);
+        $finish;
+      end
+      taken = job_found_time - landed;
+      if (taken > bound) fail($sformatf("%s of context %0d with the regions closed took %0.1f ns, bound %0.1f ns", op_name(op), number, taken, bound));
+      if (status[ST_MAINT_DONE] !== 1'b1 || status[ST_MAINT_ABORTED] !== 1'b0)
+        fail($sformatf("%s of context %0d with the regions closed ended with STATUS 0x%03h", op_name(op), number, status));
+      if (error) fail("MAINT_RDATA0 read got ERROR");
+      reg_read(ADDR_MAINT_RDATA1, entry[63:32]);
+      if (!regions_closed(stim_cycle))
+        fail($sformatf("%s of context %0d completed after line %0d, with the regions open", op_name(op), number, stim_cycle));
+
+      $display("%s of context %0d from line %0d to %0d: count %0d sum %0d small %0d, maint_busy clear after %0.1f ns (bound %0.1f ns)",
+               op_name(op), number, line, stim_cycle, entry[19:0], entry[47:20], entry[63:48], taken, bound);
+      if (op == OP_STATS_READ && entry !== expected)
+        fail($sformatf("%s of context %0d with the regions closed reads count %0d sum %0d small %0d, expected count %0d sum %0d small %0d",
+                       op_name(op), number, entry[19:0], entry[47:20], entry[63:48], expected[19:0], expected[47:20], expected[63:48]));
+    end
+  endtask
+
   // tests
   initial begin
-    string load;
+    string loads [$];
     string override;
     int passes;
     int activity [2];
@@ -1777,46 +1916,50 @@
 
     void'($value$plusargs("test=%s", test_name));
     $display("test %s, clk_ch period %0.3f ns", test_name, period_ns);
-    load = "";
     passes = 1;
     activity = '{BUS_MONITOR, BUS_MONITOR};
     finish = '{1, 1};
     case (test_name)
       "workload": begin
-        load = "workload";
+        loads.push_back("workload");
         activity[0] = BUS_QUIET;
       end
       "reset_ch": begin
-        load = "short";
+        loads.push_back("short");
         passes = 2;
         activity[0] = BUS_RESET_CH;
         finish[0] = 0;
       end
       "reset_h": begin
-        load = "short";
+        loads.push_back("short");
         passes = 2;
         activity[0] = BUS_RESET_H;
         finish[0] = 0;
       end
       "stats_rmw": begin
-        load = "hotctx";
+        loads.push_back("hotctx");
         passes = 2;
         activity = '{BUS_STATS, BUS_STATS};
       end
-      "gaps", "lead", "freeze", "limits": load = test_name;
-      "delays": load = "delays_long";
+      "gaps", "lead", "freeze", "limits": loads.push_back(test_name);
+      "delays": loads = '{"delays_long", "delays_short"};
+      "held": begin
+        loads.push_back("held");
+        activity[0] = BUS_CLOSED;
+      end
       "reset_short": test_reset_short();
       "idle_ahb": test_idle_ahb();
       default: fail({"unknown test ", test_name});
     endcase
-    if ($value$plusargs("case=%s", override)) load = override;
+    if ($value$plusargs("case=%s", override)) loads = '{override};
 
-    if (load != "") begin
-      load_case(load);
+    foreach (loads[n]) begin
+      load_case(loads[n]);
+      if (test_name == "held") load_commands();
       find_busy_window();
       find_hot_context();
       for (int p = 0; p < passes; p++) begin
-        if (p > 0) $display("pass %0d of case %s", p + 1, load);
+        if (p > 0) $display("pass %0d of case %s", p + 1, loads[n]);
         loose_context = -1;
         post_total = 0;
         if (test_name == "stats_rmw") begin

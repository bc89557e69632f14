--- a/tb/tb_dugong_tae.sv
+++ b/tb/tb_dugong_tae.sv
@@ -5,8 +5,8 @@
   timeunit 1ns;
   timeprecision 1ps;
 
-  localparam int STIM_DEPTH = 1 << 18;
-  localparam int STROBE_DEPTH = 256;
+  localparam int STIM_DEPTH = 1 << 20;
+  localparam int STROBE_DEPTH = 512;
   localparam int POLL_LIMIT = 40000;
   // generous bound on the cycles from the east ports to a statistics bank
   localparam int EVENT_REACH = 48;
@@ -215,12 +215,12 @@
   logic signed [11:0] thr_small = 12'sh100;
   bit           stats_freeze = 0;
 
-  // the cases of release 2.3 are written into its patched copy
-  localparam string HISTORY_CASES = "build/eco5/src/tests/cases/";
+  // the model of the patched copy writes every case of the release there
+  localparam string CASES = "build/rel24/src/tests/cases/";
 
   function automatic string case_folder(string name);
-    if (name.len() > 8 && name.substr(0, 7) == "history/") return {HISTORY_CASES, name, "/"};
-    return {"tests/cases/", name, "/"};
+    if (name.len() > 6 && name.substr(0, 5) == "build/") return {name, "/"};
+    return {CASES, name, "/"};
   endfunction
 
   task automatic load_case(string name);
@@ -1327,6 +1327,80 @@
     join
   endtask
 
+  // hresetn while a STATS_CLEAR_ALL runs in clk_ch, each time after the case has put events into every context
+  localparam int CLEAR_POINTS = 7;
+  localparam int CLEAR_DELAYS [CLEAR_POINTS] = '{10, 11, 150, 300, 301, 450, 600};
+  localparam int CLEAR_LENGTHS [CLEAR_POINTS] = '{1, 6, 3, 2, 6, 5, 4};
+  // a clear takes about 7 clk_ch cycles a context, so ch_ready sooner than 6 a context shows a cut clear
+  localparam int CLEAR_SLOT_LEAST = 6;
+  localparam int CLEAR_SETTLE = CONTEXTS * 9 + 16;
+
+  task automatic clear_met_by_hresetn(int delay, int length);
+    maint_result_t result;
+    logic [31:0] status;
+    logic [31:0] unused;
+    bit error;
+    int waits;
+    bit found;
+    int polls;
+    realtime accepted;
+    realtime earliest;
+    int since;
+    int kept;
+    int first_kept;
+
+    ahb_transfer(1, ADDR_MAINT_CMD, maint_word(OP_STATS_CLEAR_ALL, 0), 3'd2, unused, error, waits);
+    if (error) give_up($sformatf("STATS_CLEAR_ALL before hresetn at %0d got ERROR", delay));
+    accepted = bus_step_time - BUS_DELAY;
+    earliest = accepted + real'(CONTEXTS * CLEAR_SLOT_LEAST) * period_ns;
+
+    // STATUS in every cycle up to hresetn, with the clear still running
+    poll_status(32'h1 << ST_MAINT_BUSY, 32'h0, delay - 1, 0, 0, '0, '0, status, found, polls, unused, error);
+    if (found) give_up($sformatf("STATS_CLEAR_ALL no longer busy %0d hclk cycles after it was accepted", polls));
+    coef_checks_on = 0;
+    hresetn = 1'b0;
+    repeat (length) h_next();
+    hresetn = 1'b1;
+
+    poll_status(32'h1 << ST_CH_READY, 32'h1 << ST_CH_READY, 4000, 0, 0, '0, '0, status, found, polls, unused, error);
+    if (!found) give_up($sformatf("ch_ready did not return after hresetn %0d hclk cycles into STATS_CLEAR_ALL", delay));
+    since = int'((job_found_time - accepted) / period_ns);
+    if (job_found_time < earliest)
+      fail($sformatf("hresetn %0d hclk cycles into STATS_CLEAR_ALL for %0d cycles: ch_ready back %0d clk_ch cycles after the clear was accepted, before a clear of %0d contexts could end (%0d)",
+                     delay, length, since, CONTEXTS, CONTEXTS * CLEAR_SLOT_LEAST));
+    if (!push_before_ready()) fail("ch_ready returned after hresetn in STATS_CLEAR_ALL with no push seen");
+
+    ch_wait(CLEAR_SETTLE);
+    h_next();
+    kept = 0;
+    first_kept = -1;
+    for (int number = 0; number < CONTEXTS; number++) begin
+      logic [63:0] entry;
+      maint_ok(OP_STATS_READ, number, '0, result);
+      entry = {result.rdata1, result.rdata0};
+      if (entry !== 64'h0) begin
+        kept++;
+        if (first_kept < 0) first_kept = number;
+      end
+    end
+    $display("hresetn %0d hclk cycles into STATS_CLEAR_ALL for %0d cycles: ch_ready after %0d clk_ch cycles, %0d contexts not cleared",
+             delay, length, since, kept);
+    if (kept > 0)
+      fail($sformatf("hresetn %0d hclk cycles into STATS_CLEAR_ALL for %0d cycles: %0d of %0d contexts kept their entries, the first context %0d",
+                     delay, length, kept, CONTEXTS, first_kept));
+  endtask
+
+  task automatic test_reset_clear();
+    load_case("collisions/contexts");
+    case_setup();
+    for (int point = 0; point < CLEAR_POINTS; point++) begin
+      stimulus_pass(BUS_QUIET);
+      if (point == 0) case_finish(0);
+      else ch_wait(align_delay + 300);
+      clear_met_by_hresetn(CLEAR_DELAYS[point], CLEAR_LENGTHS[point]);
+    end
+  endtask
+
   // short clk_ch reset pulses, each with a SHADOW_COMMIT under way
   task automatic test_reset_short();
     int values[COEFS];
@@ -1978,7 +2052,7 @@
   endtask
 
   // statistics commands of maint.hex, issued while the regions are closed
-  localparam int COMMAND_DEPTH = 32;
+  localparam int COMMAND_DEPTH = 1024;
   localparam int REGION_TAIL = 128;
   localparam int CLOSE_SETTLE = 4;
   localparam int SYNC_CYCLES = 3;
@@ -2159,6 +2233,14 @@
                          number, int'(entry[31:0]), int'(entry[63:32]), int'(expected[31:0]), int'(expected[63:32])));
         continue;
       end
+      if (op == OP_DIAG_READ) begin
+        $display("DIAG_READ from line %0d to %0d: %0d updates, %0d mismatches", line, stim_cycle, entry[47:32], entry[15:0]);
+        if (entry !== expected)
+          fail($sformatf("DIAG_READ from line %0d with the regions closed gives %0d updates and %0d mismatches, expected %0d and %0d",
+                         line, entry[47:32], entry[15:0], expected[47:32], expected[15:0]));
+        continue;
+      end
+      if (op == OP_FLAGS_CLEAR) continue;
       $display("%s of context %0d from line %0d to %0d: count %0d sum %0d small %0d, maint_busy clear after %0.1f ns (bound %0.1f ns)",
                op_name(op), number, line, stim_cycle, entry[19:0], entry[47:20], entry[63:48], taken, bound);
       if (op == OP_STATS_READ && entry !== expected)
@@ -2497,7 +2579,7 @@
     int last_case;
     int cases;
 
-    load_sweep("tests/cases/sweep/", 0);
+    load_sweep({CASES, "sweep/"}, 0);
     both_resets();
     wait_ready("before the sweep");
     for (int i = 0; i < 6; i++) configuration[i] = cfg_mem[i];
@@ -2553,7 +2635,7 @@
     int cases;
     int by_event [5];
 
-    load_sweep({HISTORY_CASES, "sweep_events/"}, 1);
+    load_sweep({CASES, "sweep_events/"}, 1);
     for (int i = 0; i < 6; i++) configuration[i] = cfg_mem[i];
     write_configuration(configuration);
     failed = 0;
@@ -2621,9 +2703,15 @@
         activity[0] = BUS_CLOSED;
       end
       "closed": begin
-        loads = '{"held", "grad", "history/grad_eq", "history/overrun_eq", "history/strobe_eq_4", "history/strobe_eq_5"};
+        loads = '{"held", "grad", "history/grad_eq", "history/overrun_eq", "history/strobe_eq_4", "history/strobe_eq_5",
+                  "collisions/last_eq", "collisions/last_tgt", "collisions/range", "collisions/held"};
+        activity[0] = BUS_CLOSED;
+      end
+      "met_sectors": begin
+        loads = '{"collisions/last_eq", "collisions/last_tgt", "collisions/range", "collisions/held"};
         activity[0] = BUS_CLOSED;
       end
+      "reset_clear": test_reset_clear();
       "reset_short": test_reset_short();
       "idle_ahb": test_idle_ahb();
       "sweep": test_sweep(0);
@@ -2666,6 +2754,7 @@
     if (test_name == "gaps") overrun_sectors();
     if (test_name == "lead") closed_regions();
     if (test_name == "limits") saturate_statistics();
+    if (test_name == "reset_h") test_reset_clear();
     finish_run();
   end
 

--- a/tb/tb_dugong_tae.sv
+++ b/tb/tb_dugong_tae.sv
@@ -1037,6 +1037,116 @@
     reg_expect(ADDR_STATUS, 32'h0, (32'h1 << ST_STROBE_MISS) | (32'h1 << ST_SHADOW_COMPLETE) | (32'h1 << ST_GRAD_OVERRUN),
                "strobe in the first cycle after the clk_ch reset");
     expect_outputs(reset_values, 1, 1, "outputs after the clk_ch reset");
+    clear_reset_sweep();
+  endtask
+
+  // STATS_CLEAR with the regions closed, met by a clk_ch reset at each offset
+  // Offset k pulses rst_ch_n so that the first clk_ch edge to see it low is edge k, edge 0 being the
+  // first clk_ch edge after the hclk edge that lands MAINT_CMD. Both pass two-flop synchronizers, so
+  // k also counts the edges from the command's synchronized request to the reset request.
+  localparam int SWEEP_CONTEXT = 127;
+  localparam int SWEEP_OFFSETS = 13;
+  localparam int SWEEP_STEPS = 4;
+  localparam int SWEEP_PULSE = 3;
+  // first offsets at which the clear has written its zero, and at which it completes
+  localparam int CLEAR_WRITTEN = 4;
+  localparam int CLEAR_ANSWERED = 8;
+  // address phase, wait state and data phase of the MAINT_CMD write
+  localparam realtime COMMAND_LANDING = 3.0 * 2.0 * HCLK_HALF;
+
+  // decisions all 1 and samples at the main tap, the ML rebuild of the reset target, so that every
+  // in-sector step counts on SWEEP_CONTEXT
+  task automatic sweep_fill();
+    int lead;
+    lead = 16 + align_delay;
+    for (int c = 0; c < lead + SWEEP_STEPS + 8; c++) begin
+      ch_next();
+      eq_y = {2{cfg_mem[5][7:0]}};
+      det_surv = '1;
+      det_best = 4'hF;
+      det_dec = 2'b11;
+      sec_gate = 1'b1;
+      det_valid = (c >= lead && c < lead + SWEEP_STEPS);
+    end
+    ch_next();
+    ports_quiet();
+    ch_wait(align_delay + 300);
+  endtask
+
+  function automatic bit on_ch_edge(realtime moment);
+    realtime phase;
+    phase = moment - ch_edge_time;
+    phase = phase - period_ns * $floor(phase / period_ns);
+    return phase < 0.002 || period_ns - phase < 0.002;
+  endfunction
+
+  task automatic clear_reset_sweep();
+    maint_result_t result;
+    logic [63:0] entry;
+
+    maint_ok(OP_STATS_READ, SWEEP_CONTEXT, '0, result);
+    entry = {result.rdata1, result.rdata0};
+    for (int offset = 0; offset < SWEEP_OFFSETS; offset++) begin
+      logic [63:0] after;
+      logic [31:0] status;
+      logic [31:0] unused;
+      bit error;
+      int waits;
+      realtime landing;
+      realtime edge_zero;
+      bit written;
+      bit answered;
+      string outcome;
+
+      if (entry === 64'h0) begin
+        sweep_fill();
+        maint_ok(OP_STATS_READ, SWEEP_CONTEXT, '0, result);
+        entry = {result.rdata1, result.rdata0};
+        if (entry === 64'h0) give_up($sformatf("no step counted on context %0d before the reset at offset %0d", SWEEP_CONTEXT, offset));
+      end
+
+      // a landing edge that no clk_ch edge meets
+      h_next();
+      while (on_ch_edge(bus_step_time - BUS_DELAY + COMMAND_LANDING)) h_next();
+      landing = bus_step_time - BUS_DELAY + COMMAND_LANDING;
+
+      fork
+        ahb_transfer(1, ADDR_MAINT_CMD, maint_word(OP_STATS_CLEAR, SWEEP_CONTEXT), 3'd2, unused, error, waits);
+        begin
+          ch_next();
+          while (ch_edge_time + period_ns < landing) ch_next();
+          edge_zero = ch_edge_time + period_ns;
+          repeat (offset) ch_next();
+          rst_ch_n = 1'b0;
+          repeat (SWEEP_PULSE) ch_next();
+          rst_ch_n = 1'b1;
+        end
+      join
+      if (error) give_up($sformatf("STATS_CLEAR before the reset at offset %0d got ERROR", offset));
+      if (bus_step_time - BUS_DELAY - landing > 0.001 || landing - bus_step_time + BUS_DELAY > 0.001)
+        give_up($sformatf("STATS_CLEAR landed at %0.3f ns, expected %0.3f ns", bus_step_time - BUS_DELAY, landing));
+
+      wait_status(32'h1 << ST_CH_RESET, 32'h1 << ST_CH_RESET, 16, $sformatf("clk_ch reset at offset %0d not seen", offset), status);
+      wait_status((32'h1 << ST_CH_READY) | (32'h1 << ST_MAINT_BUSY), 32'h1 << ST_CH_READY, 2000,
+                  $sformatf("after the clk_ch reset at offset %0d", offset), status);
+      reg_expect(ADDR_MAINT_RDATA0, 32'h0, 32'hFFFF_FFFF, $sformatf("RDATA0 of STATS_CLEAR at offset %0d", offset));
+      reg_expect(ADDR_MAINT_RDATA1, 32'h0, 32'hFFFF_FFFF, $sformatf("RDATA1 of STATS_CLEAR at offset %0d", offset));
+      maint_ok(OP_STATS_READ, SWEEP_CONTEXT, '0, result);
+      after = {result.rdata1, result.rdata0};
+
+      outcome = status[ST_MAINT_DONE] ? "completed" : status[ST_MAINT_ABORTED] ? "aborted" : "neither";
+      $display("STATS_CLEAR landed at %0.3f ns, edge 0 at %0.3f ns, rst_ch_n low from edge %0d: %s, count %0d then %0d",
+               landing, edge_zero, offset, outcome, entry[19:0], after[19:0]);
+      written = offset >= CLEAR_WRITTEN;
+      answered = offset >= CLEAR_ANSWERED;
+      if (status[ST_MAINT_DONE] !== answered || status[ST_MAINT_ABORTED] !== !answered)
+        fail($sformatf("STATS_CLEAR with the reset at offset %0d ended with STATUS 0x%03h, expected %s", offset, status,
+                       answered ? "maint_done" : "maint_aborted"));
+      if (after !== (written ? 64'h0 : entry))
+        fail($sformatf("STATS_CLEAR with the reset at offset %0d left count %0d sum %0d small %0d, expected the entry %s",
+                       offset, after[19:0], after[47:20], after[63:48], written ? "cleared" : "untouched"));
+      entry = after;
+    end
   endtask
 
   // hresetn in traffic, each time with a STATS_READ a few cycles old

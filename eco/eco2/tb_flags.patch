--- a/tb/tb_dugong_tae.sv
+++ b/tb/tb_dugong_tae.sv
@@ -1454,6 +1454,70 @@
     maint_ok(OP_FLAGS_CLEAR, 0, '0, result);
     repeat (4) h_next();
     reg_expect(ADDR_STATUS, 32'h0, 32'h1 << ST_STROBE_MISS, "strobe_miss after the FLAGS_CLEAR that follows hresetn");
+    flags_clear_sweep(values);
+  endtask
+
+  // FLAGS_CLEAR met by a strobe that misses, at each offset
+  // Offset k raises sec_strobe for clk_ch edge k, edge 0 being the first clk_ch edge after the hclk edge
+  // that lands MAINT_CMD. The command's synchronized request rises at edge 1 and the clear acts at edge 3,
+  // while the miss reaches strobe_miss three edges after the strobe edge, so from offset 0 on it stays set.
+  localparam int MISS_FIRST = -4;
+  localparam int MISS_LAST = 4;
+  localparam int MISS_KEPT = 0;
+  // address phase, wait state and data phase of the MAINT_CMD write
+  localparam realtime FLAGS_LANDING = 3.0 * 2.0 * HCLK_HALF;
+  localparam realtime EDGE_CLEARANCE = 0.1;
+
+  task automatic flags_clear_sweep(int values[COEFS]);
+    logic [31:0] status;
+    reg_expect(ADDR_STATUS, 32'h0, 32'h1 << ST_SHADOW_COMPLETE, "shadow set before the FLAGS_CLEAR sweep");
+    for (int offset = MISS_FIRST; offset <= MISS_LAST; offset++) begin
+      logic [31:0] unused;
+      bit error;
+      int waits;
+      realtime landing;
+      realtime phase;
+      longint edge_zero;
+      bit kept;
+
+      // the flag set by an earlier miss, so that a clear that does not act shows
+      strobe_and_check(values, $sformatf("strobe before the FLAGS_CLEAR at offset %0d", offset));
+      wait_status(32'h1 << ST_STROBE_MISS, 32'h1 << ST_STROBE_MISS, 16, $sformatf("strobe before the FLAGS_CLEAR at offset %0d", offset), status);
+
+      // a landing edge clear of every clk_ch edge
+      forever begin
+        h_next();
+        landing = bus_step_time - BUS_DELAY + FLAGS_LANDING;
+        phase = landing - ch_edge_time;
+        phase = phase - period_ns * $floor(phase / period_ns);
+        if (phase > EDGE_CLEARANCE && period_ns - phase > EDGE_CLEARANCE) break;
+      end
+      edge_zero = ch_edge + 1 + longint'($floor((landing - ch_edge_time) / period_ns));
+
+      fork
+        ahb_transfer(1, ADDR_MAINT_CMD, maint_word(OP_FLAGS_CLEAR, 0), 3'd2, unused, error, waits);
+        begin
+          while (ch_edge < edge_zero + offset - 1) ch_next();
+          sec_strobe = 1'b1;
+          ch_next();
+          sec_strobe = 1'b0;
+        end
+      join
+      if (error) give_up($sformatf("FLAGS_CLEAR at offset %0d got ERROR", offset));
+      if (bus_step_time - BUS_DELAY - landing > 0.001 || landing - bus_step_time + BUS_DELAY > 0.001)
+        give_up($sformatf("FLAGS_CLEAR landed at %0.3f ns, expected %0.3f ns", bus_step_time - BUS_DELAY, landing));
+
+      wait_status(32'h1 << ST_MAINT_BUSY, 32'h0, 200, $sformatf("FLAGS_CLEAR at offset %0d", offset), status);
+      if (status[ST_MAINT_DONE] !== 1'b1 || status[ST_MAINT_ABORTED] !== 1'b0)
+        fail($sformatf("FLAGS_CLEAR at offset %0d ended with STATUS 0x%03h", offset, status));
+      repeat (4) h_next();
+      reg_read(ADDR_STATUS, status);
+      kept = offset >= MISS_KEPT;
+      $display("FLAGS_CLEAR landed at %0.3f ns, strobe at edge %0d: strobe_miss %b", landing, offset, status[ST_STROBE_MISS]);
+      if (status[ST_STROBE_MISS] !== kept)
+        fail($sformatf("strobe at edge %0d of a FLAGS_CLEAR left strobe_miss %b, expected %b", offset, status[ST_STROBE_MISS], kept));
+    end
+    expect_outputs(values, 1, 1, "outputs after the FLAGS_CLEAR sweep");
   endtask
 
   // one context driven to the limit of each statistics field, in three sectors of constant ports

--- a/tb/tb_dugong_tae.sv
+++ b/tb/tb_dugong_tae.sv
@@ -189,8 +189,13 @@
     finish_run();
   endtask
 
+  // the sweep's runs take about 2 us a case
+  localparam realtime SWEEP_WATCHDOG_NS = 40000000.0;
+
   initial begin
-    #(WATCHDOG_NS);
+    string name;
+    if ($value$plusargs("test=%s", name) && name == "sweep") #(SWEEP_WATCHDOG_NS);
+    else #(WATCHDOG_NS);
     $display("ERROR %0.3f ns: watchdog", $realtime);
     $display("BENCH FAIL: watchdog");
     $finish;
@@ -2149,6 +2154,307 @@
     end
   endtask
 
+  // sector ends across the regions' close, tests/cases/sweep
+  localparam int SWEEP_DEPTH = 8192;
+  localparam int SWEEP_SETS = 256;
+  localparam int SWEEP_WINDOW = 200;
+  localparam int SWEEP_WINDOW_CYCLES = 24;
+  localparam int SWEEP_PROBE = SWEEP_WINDOW - 1;
+  localparam int SWEEP_LAST_STROBE = 424;
+  localparam int SWEEP_END = 432;
+  localparam int SWEEP_EARLIER_BIT = 89;
+  localparam int SWEEP_STROBE = 1;
+  localparam int SWEEP_COEF_READ = 2;
+  // the STATUS synchronizers, in hclk cycles
+  localparam int STATUS_LAG = 4;
+  // failing cases after which the run stops, unless +sweep_all
+  localparam int SWEEP_FAIL_LIMIT = 20;
+
+  logic [127:0] sweep_mem [0:SWEEP_DEPTH-1];
+  logic [31:0]  set_mem [0:SWEEP_SETS*COEFS-1];
+  int           sweep_total = 0;
+  int           sweep_last = 0;
+  int           sweep_misses = 0;
+  string        sweep_first = "";
+  bit           probe_done = 0;
+  bit           sweep_verbose = 0;
+
+  task automatic load_sweep();
+    string folder;
+    int lines;
+    folder = "tests/cases/sweep/";
+    case_name = "sweep";
+    for (int i = 0; i < 32; i++) cfg_mem[i] = 32'hDEAD_BEEF;
+    $readmemh({folder, "cfg.hex"}, cfg_mem);
+    if (cfg_mem[31] === 32'hDEAD_BEEF) give_up({folder, "cfg.hex is missing or short"});
+    lines = int'(cfg_mem[30]);
+    sweep_total = int'(cfg_mem[31]);
+    if (lines < 1 || lines > STIM_DEPTH || sweep_total < 1 || sweep_total > SWEEP_DEPTH)
+      give_up($sformatf("%scfg.hex gives %0d lines and %0d cases", folder, lines, sweep_total));
+    align_delay = int'(cfg_mem[1][8:0]);
+    stim_cycles = lines;
+    stim_mem[lines-1] = {128{1'b1}};
+    $readmemh({folder, "stim.hex"}, stim_mem);
+    if (stim_mem[lines-1][127:90] !== '0) give_up({folder, "stim.hex is missing or short"});
+    sweep_mem[sweep_total-1] = {128{1'b1}};
+    $readmemh({folder, "cases.hex"}, sweep_mem);
+    if (sweep_mem[sweep_total-1][127:100] !== '0) give_up({folder, "cases.hex is missing or short"});
+    for (int i = 0; i < SWEEP_SETS * COEFS; i++) set_mem[i] = 32'h5A5A_5A5A;
+    $readmemh({folder, "sets.hex"}, set_mem);
+    if (set_mem[COEFS-1] === 32'h5A5A_5A5A) give_up({folder, "sets.hex is missing or short"});
+    sweep_last = -1;
+    for (int c = 0; c < lines; c++) if (stim_mem[c][86]) sweep_last = c;
+    if (sweep_last < 0) give_up({folder, "stim.hex holds no sector"});
+    $display("case sweep: %0d cases, %0d lines, sector ending in line %0d, A %0d", sweep_total, lines, sweep_last, align_delay);
+  endtask
+
+  function automatic void sweep_set(int number, output int values[COEFS]);
+    for (int n = 0; n < COEFS; n++) values[n] = int'(set_mem[number*COEFS+n]);
+  endfunction
+
+  function automatic void sweep_check(bit good, string what);
+    if (good) return;
+    if (sweep_misses == 0) sweep_first = what;
+    if (sweep_verbose) $display("  %0.3f ns: %s", $realtime, what);
+    sweep_misses++;
+  endfunction
+
+  function automatic void sweep_outputs(int values[COEFS], bit eq_part, bit tgt_part, string what);
+    string difference;
+    bit good;
+    good = outputs_match(values, eq_part, tgt_part, difference);
+    sweep_check(good, {what, ": ", difference});
+  endfunction
+
+  function automatic string sweep_label(logic [127:0] word);
+    string text;
+    text = $sformatf("%s, L = F + A + %0d", word[8] ? "complete set" : "no complete set", word[7:0]);
+    case (int'(word[10:9]))
+      SWEEP_STROBE: text = {text, $sformatf(", strobe at F + A + %0d", word[18:11])};
+      SWEEP_COEF_READ: text = {text, $sformatf(", COEF_READ %0d at F + A + %0d", word[23:19], word[18:11])};
+      default: text = {text, ", no strobe or COEF_READ"};
+    endcase
+    return text;
+  endfunction
+
+  task automatic sweep_reset();
+    logic [31:0] status;
+    #(0.77);
+    rst_ch_n = 1'b0;
+    h_next();
+    wait_status(32'h1 << ST_CH_RESET, 32'h1 << ST_CH_RESET, 16, "clk_ch reset before a sweep case", status);
+    rst_ch_n = 1'b1;
+    h_next();
+    wait_status((32'h1 << ST_CH_READY) | (32'h1 << ST_MAINT_BUSY), 32'h1 << ST_CH_READY, 2000, "ch_ready after the clk_ch reset",
+                status);
+  endtask
+
+  // the lines of a case after pad idle cycles; the outputs are checked around each strobe's load
+  task automatic sweep_lines(logic [127:0] word, int base, int pad);
+    int fall;
+    int strobes[$];
+    int after[$];
+    int shown[COEFS];
+    int loaded[COEFS];
+    reset_coefs(shown);
+    fall = base - align_delay;
+    if (word[10:9] == 2'(SWEEP_STROBE)) begin
+      strobes.push_back(base + int'(word[18:11]));
+      after.push_back(int'(word[47:40]));
+    end
+    strobes.push_back(base + SWEEP_LAST_STROBE);
+    after.push_back(int'(word[63:56]));
+    ch_wait(pad);
+    for (int c = 0; c <= base + SWEEP_END; c++) begin
+      logic [127:0] line;
+      ch_next();
+      foreach (strobes[k]) begin
+        if (c == strobes[k] + 2)
+          sweep_outputs(shown, 1, 1, $sformatf("outputs before the load of the strobe in line %0d", strobes[k]));
+        if (c == strobes[k] + 3) begin
+          sweep_set(after[k], loaded);
+          sweep_outputs(loaded, 1, 0, $sformatf("strobe in line %0d, edge 3", strobes[k]));
+        end
+        if (c == strobes[k] + 4) begin
+          sweep_outputs(loaded, 1, 1, $sformatf("strobe in line %0d, edge 4", strobes[k]));
+          shown = loaded;
+        end
+      end
+      line = (c < stim_cycles) ? stim_mem[c] : '0;
+      drive_line(line);
+      det_valid = line[86] | (word[8] & line[SWEEP_EARLIER_BIT]);
+      sec_gate = (c < fall) || (c >= base + SWEEP_WINDOW && c < base + SWEEP_WINDOW + SWEEP_WINDOW_CYCLES);
+      sec_strobe = c inside {strobes};
+      stim_cycle = c;
+      if (c == base + SWEEP_PROBE) while (!probe_done) ch_next();
+    end
+    ch_next();
+    ports_quiet();
+    stim_running = 0;
+  endtask
+
+  task automatic sweep_bus(logic [127:0] word, int base, realtime landing);
+    logic [31:0] status;
+    logic [31:0] unused;
+    logic [63:0] entry;
+    maint_result_t result;
+    bit error;
+    int waits;
+    bit found;
+    int polls;
+
+    if (word[10:9] == 2'(SWEEP_COEF_READ)) begin
+      while (bus_step_time - BUS_DELAY + COMMAND_LANDING < landing - 0.001) h_next();
+      ahb_transfer(1, ADDR_MAINT_CMD, maint_word(OP_COEF_READ, int'(word[23:19])), 3'd2, unused, error, waits);
+      if (error || bus_step_time - BUS_DELAY - landing > 0.001 || landing - bus_step_time + BUS_DELAY > 0.001)
+        give_up($sformatf("COEF_READ of %s landed at %0.3f ns, expected %0.3f ns", sweep_label(word), bus_step_time - BUS_DELAY,
+                          landing));
+      poll_status(32'h1 << ST_MAINT_BUSY, 32'h0, 200, 1, 0, ADDR_MAINT_RDATA0, '0, status, found, polls, entry[31:0], error);
+      reg_read(ADDR_MAINT_RDATA1, entry[63:32]);
+      sweep_check(found && status[ST_MAINT_DONE] === 1'b1, $sformatf("COEF_READ ended with STATUS 0x%03h", status));
+      sweep_check(int'(entry[31:0]) == int'(signed'(word[73:64])) && int'(entry[63:32]) == int'(signed'(word[83:74])),
+                  $sformatf("COEF_READ %0d reads applied %0d shadow %0d, expected applied %0d shadow %0d", word[23:19],
+                            int'(entry[31:0]), int'(entry[63:32]), int'(signed'(word[73:64])), int'(signed'(word[83:74]))));
+    end
+
+    // with the regions closed, on the line before the next window
+    while (stim_cycle < base + SWEEP_PROBE) h_next();
+    repeat (STATUS_LAG) h_next();
+    reg_read(ADDR_STATUS, status);
+    sweep_check(status[ST_SHADOW_COMPLETE] === word[25] && status[ST_STROBE_MISS] === word[26] && status[ST_GRAD_OVERRUN] === 1'b0,
+                $sformatf("STATUS 0x%03h before the next window, expected shadow_complete %b strobe_miss %b", status, word[25],
+                          word[26]));
+    maint_ok(OP_DIAG_READ, 0, '0, result);
+    sweep_check(result.rdata1 === 32'(word[28:27]) && result.rdata0 === 32'(word[91:84]),
+                $sformatf("DIAG_READ before the next window gives %0d updates and %0d mismatches, expected %0d and %0d",
+                          result.rdata1, result.rdata0, word[28:27], word[91:84]));
+    probe_done = 1;
+  endtask
+
+  task automatic sweep_case(int number);
+    logic [127:0] word;
+    logic [31:0] status;
+    maint_result_t result;
+    int shadow[COEFS];
+    int applied[COEFS];
+    int base;
+    int moment;
+    int pad;
+    realtime landing;
+
+    word = sweep_mem[number];
+    base = sweep_last - int'(word[7:0]);
+    moment = base + int'(word[18:11]);
+    sweep_misses = 0;
+    probe_done = 0;
+    sweep_reset();
+
+    // a COEF_READ lands at an hclk edge inside its cycle, clear of both clk_ch edges, after as many idle cycles
+    // ahead of line 0 as that takes
+    ch_next();
+    pad = 0;
+    landing = 0.0;
+    if (word[10:9] == 2'(SWEEP_COEF_READ)) begin
+      for (pad = 0; pad < 32; pad++) begin
+        realtime sampling;
+        sampling = ch_edge_time + real'(pad + moment + 2) * period_ns;
+        landing = HCLK_PHASE + 2.0 * HCLK_HALF * $floor((sampling - HCLK_PHASE - 0.0005) / (2.0 * HCLK_HALF));
+        if (sampling - landing > EDGE_CLEARANCE && sampling - landing < period_ns - EDGE_CLEARANCE) break;
+      end
+      if (pad == 32) give_up($sformatf("no landing edge for %s", sweep_label(word)));
+    end
+
+    stim_cycle = -1;
+    stim_running = 1;
+    fork
+      sweep_lines(word, base, pad);
+      sweep_bus(word, base, landing);
+    join
+
+    ch_wait(8);
+    h_next();
+    repeat (STATUS_LAG) h_next();
+    sweep_set(int'(word[55:48]), shadow);
+    sweep_set(int'(word[63:56]), applied);
+    reg_read(ADDR_STATUS, status);
+    sweep_check(status[ST_SHADOW_COMPLETE] === word[29] && status[ST_STROBE_MISS] === word[30] && status[ST_GRAD_OVERRUN] === 1'b0,
+                $sformatf("STATUS 0x%03h after the case, expected shadow_complete %b strobe_miss %b", status, word[29], word[30]));
+    for (int n = 0; n < COEFS; n++) begin
+      maint_ok(OP_COEF_READ, n, '0, result);
+      sweep_check(int'(result.rdata0) == applied[n] && int'(result.rdata1) == shadow[n],
+                  $sformatf("COEF_READ %0d after the case reads applied %0d shadow %0d, expected applied %0d shadow %0d", n,
+                            int'(result.rdata0), int'(result.rdata1), applied[n], shadow[n]));
+    end
+    maint_ok(OP_DIAG_READ, 0, '0, result);
+    sweep_check(result.rdata1 === 32'(word[32:31]) && result.rdata0 === 32'(word[99:92]),
+                $sformatf("DIAG_READ after the case gives %0d updates and %0d mismatches, expected %0d and %0d", result.rdata1,
+                          result.rdata0, word[32:31], word[99:92]));
+    sweep_outputs(applied, 1, 1, "outputs after the case");
+  endtask
+
+  // waiting runs the cases whose sector end the array registers at or next to its last edge
+  localparam int WAITING_FIRST = 119;
+  localparam int WAITING_LAST = 121;
+
+  task automatic test_sweep(bit waiting);
+    logic [31:0] configuration[6];
+    int failed;
+    int by_kind [2][3];
+    int by_end [2][3][256];
+    bit all;
+    string ends;
+    int first_case;
+    int last_case;
+    int cases;
+
+    load_sweep();
+    both_resets();
+    wait_ready("before the sweep");
+    for (int i = 0; i < 6; i++) configuration[i] = cfg_mem[i];
+    write_configuration(configuration);
+    all = $test$plusargs("sweep_all");
+    sweep_verbose = $test$plusargs("sweep_verbose");
+    first_case = 0;
+    void'($value$plusargs("sweep_first=%d", first_case));
+    last_case = sweep_total - 1;
+    if ($value$plusargs("sweep_cases=%d", last_case)) last_case = first_case + last_case - 1;
+    failed = 0;
+    cases = 0;
+    by_kind = '{default: '{default: 0}};
+    by_end = '{default: '{default: '{default: 0}}};
+    for (int number = first_case; number <= last_case && number < sweep_total; number++) begin
+      logic [127:0] word;
+      word = sweep_mem[number];
+      if (waiting && (word[7:0] < 8'(WAITING_FIRST) || word[7:0] > 8'(WAITING_LAST))) continue;
+      cases++;
+      sweep_case(number);
+      if (sweep_misses > 0) begin
+        errors++;
+        failed++;
+        by_kind[word[8]][word[10:9]]++;
+        by_end[word[8]][word[10:9]][word[7:0]]++;
+        $display("ERROR %0.3f ns: sweep case %0d (%s): %0d checks failed, the first: %s", $realtime, number, sweep_label(word),
+                 sweep_misses, sweep_first);
+        if (failed >= SWEEP_FAIL_LIMIT && !all) begin
+          $display("sweep stopped after %0d failing cases of %0d", failed, number + 1);
+          break;
+        end
+      end
+    end
+    $display("sweep: %0d cases, %0d failed", cases, failed);
+    for (int set = 0; set < 2; set++) begin
+      for (int kind = 0; kind < 3; kind++) begin
+        if (by_kind[set][kind] == 0) continue;
+        ends = "";
+        for (int end_cycle = 0; end_cycle < 256; end_cycle++)
+          if (by_end[set][kind][end_cycle] > 0)
+            ends = {ends, ends == "" ? "" : ", ", $sformatf("%0d (%0d)", end_cycle, by_end[set][kind][end_cycle])};
+        $display("sweep: %s, %s: %0d failed, at L - F - A (cases) %s", set ? "complete set" : "no complete set",
+                 kind == SWEEP_STROBE ? "strobe" : kind == SWEEP_COEF_READ ? "COEF_READ" : "neither", by_kind[set][kind], ends);
+      end
+    end
+  endtask
+
   // tests
   initial begin
     string loads [$];
@@ -2191,8 +2497,14 @@
         loads.push_back(test_name);
         activity[0] = BUS_CLOSED;
       end
+      "closed": begin
+        loads = '{"held", "grad"};
+        activity[0] = BUS_CLOSED;
+      end
       "reset_short": test_reset_short();
       "idle_ahb": test_idle_ahb();
+      "sweep": test_sweep(0);
+      "waiting": test_sweep(1);
       default: fail({"unknown test ", test_name});
     endcase
     if ($value$plusargs("case=%s", override)) loads = '{override};

module tb_region_clocks;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int REGIONS = 6;
  localparam int STATS = 3;
  localparam int GRAD = 4;
  localparam int UPDATE = 5;
  localparam string REGION_NAMES [REGIONS] = '{"align", "surv", "extract", "stats", "grad", "update"};

  tb_dugong_tae bench ();

  region_clock_probes probe ();

  // release
  string release_name = "";
  bit    running = 0;
  bit    grad_with_update;
  // from 2.1 a sector end that waits in the array opens the update's region and the array's
  bit    end_opens_both;

  initial begin
    void'($value$plusargs("release=%s", release_name));
    running = release_name == "1.1" || release_name == "1.2" || release_name == "2.1";
    grad_with_update = release_name == "1.2";
    end_opens_both = release_name == "2.1";
    if (!running) begin
      $display("region_clocks: cannot run, release '%s' is not 1.1, 1.2 or 2.1", release_name);
      $finish;
    end
  end

  // terms of one cycle
  typedef struct packed {
    logic [REGIONS-1:0] reset;
    logic               sec_gate;
    logic               tail_run;
    logic               extract_on;
    logic [3:0]         event_bank;
    logic               event_read;
    logic               event_add;
    logic               event_write;
    logic               stats_request;
    logic               stats_done;
    logic               update_busy;
    logic               shadow_complete;
    logic               strobe;
    logic               load;
    logic               coef_request;
    logic               coef_done;
    logic               sector_end;
  } terms_t;

  function automatic terms_t sample();
    terms_t t;
    t.reset = {probe.reset_update, probe.reset_grad, probe.reset_stats, probe.reset_extract, probe.reset_surv, probe.reset_align};
    t.sec_gate = probe.sec_gate;
    t.tail_run = probe.tail_run;
    t.extract_on = probe.extract_on;
    t.event_bank = {probe.event_bank_3, probe.event_bank_2, probe.event_bank_1, probe.event_bank_0};
    t.event_read = probe.event_read;
    t.event_add = probe.event_add;
    t.event_write = probe.event_write;
    t.stats_request = probe.stats_request;
    t.stats_done = probe.stats_done;
    t.update_busy = probe.update_busy;
    t.shadow_complete = probe.shadow_complete;
    t.strobe = probe.strobe;
    t.load = probe.load;
    t.coef_request = probe.coef_request;
    t.coef_done = probe.coef_done;
    t.sector_end = probe.sector_end;
    return t;
  endfunction

  // reasons a region is open
  localparam int REASONS = 11;
  localparam int BY_RESET = 0;
  localparam int BY_WINDOW = 1;
  localparam int BY_EXTRACT_LAST = 2;
  localparam int BY_EVENT = 3;
  localparam int BY_STATS_REQUEST = 4;
  localparam int BY_UPDATE = 5;
  localparam int BY_SHADOW = 6;
  localparam int BY_STROBE = 7;
  localparam int BY_COEF_REQUEST = 8;
  localparam int BY_SECTOR_END = 9;
  localparam int BY_WAITING_END = 10;
  localparam string REASON_NAMES [REASONS] = '{"reset", "window", "extractor's last", "event in the pipeline",
                                               "statistics request", "update", "shadow set", "strobe or load",
                                               "coefficient request", "sector end with the update open",
                                               "waiting sector end"};

  function automatic logic [REASONS-1:0] reasons(terms_t t, int region);
    logic [REASONS-1:0] r;
    r = '0;
    r[BY_RESET] = t.reset[region];
    r[BY_WINDOW] = t.sec_gate | t.tail_run;
    case (region)
      STATS: begin
        r[BY_EXTRACT_LAST] = t.extract_on;
        r[BY_EVENT] = |{t.event_bank, t.event_read, t.event_add, t.event_write};
        r[BY_STATS_REQUEST] = t.stats_request | t.stats_done;
      end
      GRAD: begin
        r[BY_UPDATE] = t.update_busy;
        r[BY_SECTOR_END] = grad_with_update & t.sector_end
                         & |{t.reset[UPDATE], t.sec_gate, t.tail_run, t.update_busy, t.shadow_complete, t.strobe,
                             t.load, t.coef_request, t.coef_done};
        r[BY_WAITING_END] = end_opens_both & t.sector_end;
      end
      UPDATE: begin
        r[BY_UPDATE] = t.update_busy;
        r[BY_SHADOW] = t.shadow_complete;
        r[BY_STROBE] = t.strobe | t.load;
        r[BY_COEF_REQUEST] = t.coef_request | t.coef_done;
        r[BY_WAITING_END] = end_opens_both & t.sector_end;
      end
      default: ;
    endcase
    return r;
  endfunction

  function automatic string describe(terms_t t, int region);
    string text;
    text = $sformatf("reset %b, sec_gate %b, tail_run %b", t.reset[region], t.sec_gate, t.tail_run);
    case (region)
      STATS: text = {text, $sformatf(", extractor en_q %b, events %b read %b add %b write %b, request %b done %b",
                                     t.extract_on, t.event_bank, t.event_read, t.event_add, t.event_write,
                                     t.stats_request, t.stats_done)};
      GRAD: text = {text, $sformatf(", update busy %b%s%s", t.update_busy,
                                    grad_with_update ? $sformatf(", sector end %b, update reset %b, shadow complete %b, strobe %b, load %b, request %b done %b",
                                                                 t.sector_end, t.reset[UPDATE], t.shadow_complete, t.strobe, t.load,
                                                                 t.coef_request, t.coef_done) : "",
                                    end_opens_both ? $sformatf(", sector end %b", t.sector_end) : "")};
      UPDATE: text = {text, $sformatf(", update busy %b, shadow complete %b, strobe %b, load %b, request %b done %b%s",
                                      t.update_busy, t.shadow_complete, t.strobe, t.load, t.coef_request, t.coef_done,
                                      end_opens_both ? $sformatf(", sector end %b", t.sector_end) : "")};
      default: ;
    endcase
    return text;
  endfunction

  // rising edges of each regional clock
  wire [REGIONS-1:0] gclk = {probe.gclk_update, probe.gclk_grad, probe.gclk_stats,
                             probe.gclk_extract, probe.gclk_surv, probe.gclk_align};
  int unsigned rises [REGIONS];

  for (genvar r = 0; r < REGIONS; r++) begin : g_rises
    initial rises[r] = 0;
    always @(posedge gclk[r]) rises[r]++;
  end

  // Each clk_ch cycle is judged at its falling edge. The edge that opened it passes the region's gate
  // exactly when the rule held two cycles earlier, since the wrapper's enable register takes the rule
  // at the next edge and the gate's latch holds it for the edge after.
  terms_t      history [2];
  bit          known [2] = '{0, 0};
  bit          started = 0;
  bit          failed = 0;
  longint      unchecked = 0;
  int unsigned seen [REGIONS] = '{default: 0};
  longint      checked [REGIONS] = '{default: 0};
  longint      opened [REGIONS] = '{default: 0};
  longint      alone [REGIONS][REASONS] = '{default: '{default: 0}};

  task automatic mismatch(int region, string what, terms_t t);
    $display("region_clocks: FAILED in %s at %0.3f ns, the %s clock %s at clk_ch edge %0d, its terms two cycles before: %s",
             bench.test_name, bench.ch_edge_time, REGION_NAMES[region], what, bench.ch_edge, describe(t, region));
    failed = 1;
    $finish;
  endtask

  function automatic bit rules_known(terms_t t);
    for (int r = 0; r < REGIONS; r++)
      if ($isunknown(|reasons(t, r))) return 0;
    return 1;
  endfunction

  always @(negedge bench.clk_ch) begin
    terms_t now;
    now = sample();

    if (known[1]) begin
      for (int r = 0; r < REGIONS; r++) begin
        logic [REASONS-1:0] why;
        logic rule;
        int unsigned passed;
        why = reasons(history[1], r);
        rule = |why;
        passed = rises[r] - seen[r];
        if (passed > 1) mismatch(r, $sformatf("rose %0d times", passed), history[1]);
        else if ($isunknown(rule)) mismatch(r, "has an unknown rule", history[1]);
        else if (rule && passed == 0) mismatch(r, "stopped the edge with its rule true", history[1]);
        else if (!rule && passed == 1) mismatch(r, "passed the edge with its rule false", history[1]);
        checked[r]++;
        if (rule) begin
          opened[r]++;
          if ($countones(why) == 1) alone[r][$clog2(why)]++;
        end
      end
    end else begin
      unchecked++;
    end

    started = started || rules_known(now);
    for (int r = 0; r < REGIONS; r++) seen[r] = rises[r];
    history[1] = history[0];
    known[1] = known[0];
    history[0] = now;
    known[0] = started;
  end

  // a clock unknown once the check runs
  always @(gclk) begin
    if (known[1] && !failed) begin
      for (int r = 0; r < REGIONS; r++)
        if ($isunknown(gclk[r])) mismatch(r, "is unknown", history[1]);
    end
  end

  final begin
    if (running && !failed && checked[0] == 0) begin
      $display("region_clocks: cannot run, the rules stayed unknown in all %0d clk_ch cycles of %s", unchecked, bench.test_name);
    end else if (running && !failed) begin
      string counts;
      counts = "";
      for (int r = 0; r < REGIONS; r++)
        counts = {counts, r == 0 ? "" : ", ", $sformatf("%s %0d (%0d)", REGION_NAMES[r], checked[r], opened[r])};
      $display("region_clocks: %s from clk_ch edge %0d, edges checked (open) %s", bench.test_name, unchecked + 1, counts);

      // reasons that held a region open alone
      for (int r = 0; r < REGIONS; r++) begin
        string sole;
        sole = "";
        for (int n = 0; n < REASONS; n++)
          if (alone[r][n] > 0) sole = {sole, sole == "" ? "" : ", ", $sformatf("%s %0d", REASON_NAMES[n], alone[r][n])};
        $display("%s open by one reason alone: %s", REGION_NAMES[r], sole == "" ? "none" : sole);
      end
    end
  end

endmodule

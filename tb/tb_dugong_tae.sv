module tb_dugong_tae;

  import tb_tae_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int STIM_DEPTH = 1 << 18;
  localparam int STROBE_DEPTH = 256;
  localparam int POLL_LIMIT = 40000;
  // generous bound on the cycles from the east ports to a statistics bank
  localparam int EVENT_REACH = 48;
  localparam realtime DRIVE_DELAY = 0.1;
  localparam realtime BUS_DELAY = 0.3;
  localparam realtime HCLK_HALF = 2.0;
  localparam realtime HCLK_PHASE = 1.713;
  localparam realtime WATCHDOG_NS = 4000000.0;

  // clocks
  real     period_ns = 0.941;
  logic    clk_ch = 1'b0;
  logic    hclk = 1'b0;
  longint  ch_edge = 0;
  realtime ch_edge_time = 0.0;
  // while set, clk_ch stays low after its current cycle
  bit      ch_stopped = 0;

  initial begin
    realtime low;
    realtime high;
    void'($value$plusargs("period_ns=%f", period_ns));
    low = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    high = period_ns - low;
    forever begin
      #(low);
      if (ch_stopped) wait (!ch_stopped);
      clk_ch = 1'b1;
      #(high);
      clk_ch = 1'b0;
    end
  end

  initial begin
    #(HCLK_PHASE);
    forever begin
      hclk = 1'b1;
      #(HCLK_HALF);
      hclk = 1'b0;
      #(HCLK_HALF);
    end
  end

  // scan_clk runs in every test, and with test_mode low neither tree may see it
  localparam realtime SCAN_HALF = 5.0;
  localparam realtime SCAN_PHASE = 0.37;

  logic scan_clk = 1'b0;

  initial begin
    #(SCAN_PHASE);
    forever begin
      scan_clk = 1'b1;
      #(SCAN_HALF);
      scan_clk = 1'b0;
      #(SCAN_HALF);
    end
  end

  always @(posedge clk_ch) begin
    ch_edge = ch_edge + 1;
    ch_edge_time = $realtime;
  end

  longint h_edge = 0;

  always @(posedge hclk) begin
    h_edge = h_edge + 1;
  end

  // design ports
  logic        rst_ch_n = 1'b1;
  logic        det_valid = 1'b0;
  logic [1:0]  det_dec = '0;
  logic [31:0] det_surv = '0;
  logic [3:0]  det_best = '0;
  logic [31:0] det_tgt;
  logic [15:0] eq_raw0 = '0;
  logic [15:0] eq_raw1 = '0;
  logic [15:0] eq_y = '0;
  logic [EQ_COEFS*10-1:0] eq_coef;
  logic        sec_gate = 1'b0;
  logic        sec_strobe = 1'b0;
  logic [15:0] scan_out;

  logic        hresetn = 1'b1;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [2:0]  hburst = '0;
  logic [3:0]  hprot = 4'b0011;
  logic [31:0] hwdata = '0;
  logic        hready;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;

  // single slave on the bus
  assign hready = hreadyout;

  dugong_tae dut (
    .clk_ch    (clk_ch),
    .scan_clk  (scan_clk),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (16'h0000),
    .scan_out  (scan_out),
    .det_valid (det_valid),
    .det_dec   (det_dec),
    .det_surv  (det_surv),
    .det_best  (det_best),
    .det_tgt   (det_tgt),
    .eq_raw0   (eq_raw0),
    .eq_raw1   (eq_raw1),
    .eq_y      (eq_y),
    .eq_coef   (eq_coef),
    .rst_ch_n  (rst_ch_n),
    .sec_gate  (sec_gate),
    .sec_strobe(sec_strobe),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hburst    (hburst),
    .hprot     (hprot),
    .hwdata    (hwdata),
    .hready    (hready),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp)
  );

  int port_failures;

  tb_port_checks checks (
    .clk_ch    (clk_ch),
    .rst_ch_n  (rst_ch_n),
    .sec_strobe(sec_strobe),
    .eq_coef   (eq_coef),
    .det_tgt   (det_tgt),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hready    (hready),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .failures  (port_failures)
  );

  // verdict
  int    errors = 0;
  string test_name = "workload";

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  task automatic finish_run();
    int total;
    total = errors + port_failures;
    $display("test %s ended at %0.1f ns", test_name, $realtime);
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors, %0d of them port rules", total, port_failures);
    $finish;
  endtask

  task automatic give_up(string message);
    fail(message);
    finish_run();
  endtask

  initial begin
    #(WATCHDOG_NS);
    $display("ERROR %0.3f ns: watchdog", $realtime);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // case files
  logic [31:0]  cfg_mem [0:31];
  logic [127:0] stim_mem [0:STIM_DEPTH-1];
  logic [31:0]  event_mem [0:STIM_DEPTH-1];
  logic [31:0]  coef_mem [0:STROBE_DEPTH*25-1];
  logic [63:0]  stats_mem [0:CONTEXTS-1];
  logic [31:0]  diag_mem [0:1];
  string        case_name = "";
  int           stim_cycles = 0;
  int           strobe_total = 0;
  int           align_delay = 64;
  logic signed [11:0] thr_small = 12'sh100;
  bit           stats_freeze = 0;

  task automatic load_case(string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    case_name = name;
    for (int i = 0; i < 32; i++) cfg_mem[i] = 32'hDEAD_BEEF;
    $readmemh({folder, "cfg.hex"}, cfg_mem);
    if (cfg_mem[31] === 32'hDEAD_BEEF) give_up({folder, "cfg.hex is missing or short"});
    stim_cycles = int'(cfg_mem[30]);
    strobe_total = int'(cfg_mem[31]);
    if (stim_cycles < 1 || stim_cycles > STIM_DEPTH) give_up($sformatf("case %s: %0d stimulus cycles, at most %0d fit", name, stim_cycles, STIM_DEPTH));
    if (strobe_total < 0 || strobe_total > STROBE_DEPTH) give_up($sformatf("case %s: %0d strobes, at most %0d fit", name, strobe_total, STROBE_DEPTH));
    align_delay = int'(cfg_mem[1][8:0]);
    thr_small = signed'(cfg_mem[3][11:0]);
    stats_freeze = cfg_mem[0][2];

    stim_mem[stim_cycles-1] = {128{1'b1}};
    $readmemh({folder, "stim.hex"}, stim_mem);
    if (stim_mem[stim_cycles-1][127:89] !== '0) give_up({folder, "stim.hex is missing or short"});
    event_mem[stim_cycles-1] = 32'h003F_F000;
    $readmemh({folder, "events.hex"}, event_mem);
    if (event_mem[stim_cycles-1][21:12] !== '0) give_up({folder, "events.hex is missing or short"});
    if (strobe_total > 0) begin
      coef_mem[strobe_total*25-1] = 32'h5A5A_5A5A;
      $readmemh({folder, "coef.hex"}, coef_mem);
      if (coef_mem[strobe_total*25-1] === 32'h5A5A_5A5A) give_up({folder, "coef.hex is missing or short"});
    end
    stats_mem[CONTEXTS-1] = 64'hDEAD_BEEF_DEAD_BEEF;
    $readmemh({folder, "stats.hex"}, stats_mem);
    if (stats_mem[CONTEXTS-1] === 64'hDEAD_BEEF_DEAD_BEEF) give_up({folder, "stats.hex is missing or short"});
    diag_mem[1] = 32'hDEAD_BEEF;
    $readmemh({folder, "diag.hex"}, diag_mem);
    if (diag_mem[1] === 32'hDEAD_BEEF) give_up({folder, "diag.hex is missing or short"});
    $display("case %s: %0d cycles, %0d strobes, A %0d, D %0d", name, stim_cycles, strobe_total, align_delay, cfg_mem[2][8:0]);
  endtask

  function automatic void case_coefs(output int values[COEFS]);
    for (int n = 0; n < COEFS; n++) values[n] = int'(cfg_mem[6+n]);
  endfunction

  function automatic void strobe_coefs(int strobe, output int values[COEFS]);
    for (int n = 0; n < COEFS; n++) values[n] = int'(coef_mem[25*strobe+1+n]);
  endfunction

  function automatic void reset_coefs(output int values[COEFS]);
    for (int n = 0; n < COEFS; n++) values[n] = coef_reset(n);
  endfunction

  // coefficient sets for runs without a case
  function automatic void pattern_coefs(int seed, output int values[COEFS]);
    for (int n = 0; n < EQ_COEFS; n++) values[n] = ((n * 37 + seed * 101 + 7) % 1024) - 512;
    for (int n = EQ_COEFS; n < COEFS; n++) values[n] = ((n * 53 + seed * 29 + 3) % 256) - 128;
    values[(seed % EQ_COEFS)] = (seed % 2 == 0) ? -512 : 511;
    values[EQ_COEFS + (seed % 4)] = (seed % 2 == 0) ? 127 : -128;
  endfunction

  // channel side
  task automatic ch_next();
    @(posedge clk_ch);
    #(DRIVE_DELAY);
  endtask

  task automatic ch_wait(int cycles);
    repeat (cycles) ch_next();
  endtask

  function automatic void drive_line(logic [127:0] line);
    eq_raw0 = line[15:0];
    eq_raw1 = line[31:16];
    eq_y = line[47:32];
    det_surv = line[79:48];
    det_best = line[83:80];
    det_dec = line[85:84];
    det_valid = line[86];
    sec_gate = line[87];
    sec_strobe = line[88];
  endfunction

  function automatic void ports_quiet();
    drive_line('0);
  endfunction

  function automatic bit outputs_match(int values[COEFS], bit eq_part, bit tgt_part, output string difference);
    difference = "";
    for (int n = 0; n < EQ_COEFS && eq_part; n++) begin
      if (eq_coef[10*n +: 10] !== 10'(values[n])) begin
        difference = $sformatf("eq_coef tap %0d is %0d, expected %0d", n, eq_tap(eq_coef, n), values[n]);
        return 0;
      end
    end
    for (int i = 0; i < 4 && tgt_part; i++) begin
      if (det_tgt[8*i +: 8] !== 8'(values[EQ_COEFS+i])) begin
        difference = $sformatf("det_tgt g%0d is %0d, expected %0d", i + 1, tgt_tap(det_tgt, i), values[EQ_COEFS+i]);
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic void expect_outputs(int values[COEFS], bit eq_part, bit tgt_part, string what);
    string difference;
    if (!outputs_match(values, eq_part, tgt_part, difference)) fail({what, ": ", difference});
  endfunction

  // one strobe pulse, with eq_coef checked two edges and det_tgt three edges after the edge that samples it
  task automatic strobe_and_check(int values[COEFS], string what);
    longint sampled;
    ch_next();
    sec_strobe = 1'b1;
    sampled = ch_edge + 1;
    ch_next();
    sec_strobe = 1'b0;
    while (ch_edge < sampled + 2) ch_next();
    expect_outputs(values, 1, 0, {what, ", edge 3"});
    ch_next();
    expect_outputs(values, 1, 1, {what, ", edge 4"});
  endtask

  // bus side
  realtime bus_step_time = -1.0;

  task automatic h_next();
    @(posedge hclk);
    #(BUS_DELAY);
    bus_step_time = $realtime;
  endtask

  function automatic void bus_idle();
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    haddr = '0;
    hsize = 3'd2;
  endfunction

  function automatic void bus_address(bit write, logic [11:0] address, logic [2:0] size);
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr = address;
    hsize = size;
  endfunction

  // Every transfer is made by the one agent process below, so that its code is built once.
  // A caller fills the job fields at a bus step and waits until the agent clears job_kind.
  localparam int JOB_NONE = 0;
  localparam int JOB_SEQUENCE = 1;
  localparam int JOB_POLL = 2;
  localparam int JOB_MAINT = 3;

  int            job_kind = JOB_NONE;
  int            job_count = 1;
  bit            job_write [4];
  logic [11:0]   job_address [4];
  logic [31:0]   job_wdata [4];
  logic [2:0]    job_size [4];
  logic [31:0]   job_rdata [4];
  bit            job_error [4];
  int            job_waits [4];
  logic [31:0]   job_mask = '0;
  logic [31:0]   job_want = '0;
  int            job_limit = 0;
  bit            job_follow = 0;
  logic [31:0]   job_status = '0;
  bit            job_found = 0;
  int            job_polls = 0;
  logic [3:0]    job_op = '0;
  int            job_index = 0;
  maint_result_t job_result;
  logic [31:0]   status_trace [$];

  // data phase of a transfer whose address phase was taken at the last edge
  task automatic agent_data_phase(input int slot);
    hwdata = job_write[slot] ? job_wdata[slot] : 32'hC0DE_F00D;
    job_waits[slot] = 0;
    while (hreadyout !== 1'b1) begin
      if (hresp !== 1'b1) job_waits[slot]++;
      if (job_waits[slot] > 2000) begin
        fail($sformatf("transfer to 0x%03h held for 2000 cycles", job_address[slot]));
        break;
      end
      h_next();
    end
    job_rdata[slot] = hrdata;
    job_error[slot] = (hresp === 1'b1);
    h_next();
  endtask

  // transfers back to back, each address phase offered in the data phase of the one before
  task automatic agent_sequence();
    if (hreadyout !== 1'b1) fail("address phase offered while hreadyout is low");
    bus_address(job_write[0], job_address[0], job_size[0]);
    h_next();
    for (int i = 0; i < job_count; i++) begin
      if (i + 1 < job_count) bus_address(job_write[i+1], job_address[i+1], job_size[i+1]);
      else bus_idle();
      agent_data_phase(i);
    end
  endtask

  // STATUS read in every cycle; with job_follow the transfer in slot 0 is offered in the very
  // cycle whose data phase carries the matching status
  task automatic agent_poll();
    bit open;
    open = 0;
    job_found = 0;
    job_polls = 0;
    job_status = '0;
    job_rdata[0] = '0;
    job_error[0] = 0;
    status_trace.delete();
    forever begin
      if (open) begin
        if (hreadyout !== 1'b1 || hresp !== 1'b0) fail("STATUS read not answered at once");
        job_status = hrdata;
        job_polls++;
        if (status_trace.size() < 4096) status_trace.push_back(job_status);
        if ((job_status & job_mask) == job_want) job_found = 1;
      end
      if (job_found || job_polls >= job_limit) begin
        if (job_found && job_follow) begin
          bus_address(job_write[0], job_address[0], 3'd2);
          h_next();
          bus_idle();
          agent_data_phase(0);
        end else begin
          bus_idle();
          h_next();
        end
        break;
      end
      bus_address(0, ADDR_STATUS, 3'd2);
      open = 1;
      h_next();
    end
  endtask

  // maintenance command, polled to completion
  task automatic agent_maint();
    job_result.error = 0;
    job_result.status = '0;
    job_result.rdata0 = '0;
    job_result.rdata1 = '0;
    job_count = 1;
    job_size[0] = 3'd2;
    if (job_op == OP_SHADOW_WRITE) begin
      job_write[0] = 1;
      job_address[0] = ADDR_MAINT_WDATA;
      agent_sequence();
      if (job_error[0]) fail("MAINT_WDATA write got ERROR");
    end
    job_write[0] = 1;
    job_address[0] = ADDR_MAINT_CMD;
    job_wdata[0] = maint_word(job_op, job_index);
    agent_sequence();
    job_result.error = job_error[0];
    if (job_result.error) return;

    job_mask = 32'h1 << ST_MAINT_BUSY;
    job_want = 32'h0;
    job_limit = POLL_LIMIT;
    job_follow = 1;
    job_write[0] = 0;
    job_address[0] = ADDR_MAINT_RDATA0;
    agent_poll();
    job_result.status = job_status;
    job_result.rdata0 = job_rdata[0];
    if (!job_found) begin
      fail($sformatf("%s %0d still busy after %0d reads", op_name(job_op), job_index, job_polls));
      return;
    end
    if (job_error[0]) fail("MAINT_RDATA0 read got ERROR");
    job_address[0] = ADDR_MAINT_RDATA1;
    agent_sequence();
    if (job_error[0]) fail("MAINT_RDATA1 read got ERROR");
    job_result.rdata1 = job_rdata[0];
  endtask

  initial begin
    forever begin
      wait (job_kind != JOB_NONE);

      // a caller coming from the channel side starts at the next bus step
      if ($realtime != bus_step_time) h_next();
      case (job_kind)
        JOB_SEQUENCE: agent_sequence();
        JOB_POLL: agent_poll();
        JOB_MAINT: agent_maint();
        default: ;
      endcase
      job_kind = JOB_NONE;
    end
  end

  task automatic bus_job(int kind);
    job_kind = kind;
    wait (job_kind == JOB_NONE);
  endtask

  // one transfer, started at a bus step with no data phase open
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata, input logic [2:0] size,
                              output logic [31:0] rdata, output bit error, output int waits);
    job_count = 1;
    job_write[0] = write;
    job_address[0] = address;
    job_wdata[0] = wdata;
    job_size[0] = size;
    bus_job(JOB_SEQUENCE);
    rdata = job_rdata[0];
    error = job_error[0];
    waits = job_waits[0];
  endtask

  task automatic ahb_sequence(input int count, input bit write[4], input logic [11:0] address[4], input logic [31:0] wdata[4],
                              output logic [31:0] rdata[4], output bit error[4], output int waits[4]);
    job_count = count;
    job_write = write;
    job_address = address;
    job_wdata = wdata;
    job_size = '{3'd2, 3'd2, 3'd2, 3'd2};
    bus_job(JOB_SEQUENCE);
    rdata = job_rdata;
    error = job_error;
    waits = job_waits;
  endtask

  task automatic poll_status(input logic [31:0] mask, input logic [31:0] want, input int limit,
                             input bit follow, input bit follow_write, input logic [11:0] follow_address, input logic [31:0] follow_wdata,
                             output logic [31:0] status, output bit found, output int polls,
                             output logic [31:0] follow_rdata, output bit follow_error);
    job_mask = mask;
    job_want = want;
    job_limit = limit;
    job_follow = follow;
    job_write[0] = follow_write;
    job_address[0] = follow_address;
    job_wdata[0] = follow_wdata;
    bus_job(JOB_POLL);
    status = job_status;
    found = job_found;
    polls = job_polls;
    follow_rdata = job_rdata[0];
    follow_error = job_error[0];
  endtask

  task automatic maint(input logic [3:0] op, input int index, input logic [31:0] wdata, output maint_result_t result);
    job_op = op;
    job_index = index;
    job_wdata[0] = wdata;
    bus_job(JOB_MAINT);
    result = job_result;
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] value);
    logic [31:0] rdata;
    bit error;
    int waits;
    ahb_transfer(1, address, value, 3'd2, rdata, error, waits);
    if (error) fail($sformatf("write of 0x%08h to 0x%03h got ERROR", value, address));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    bit error;
    int waits;
    ahb_transfer(0, address, 32'h0, 3'd2, value, error, waits);
    if (error) fail($sformatf("read of 0x%03h got ERROR", address));
    if (waits != 0) fail($sformatf("read of 0x%03h had %0d wait states", address, waits));
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask)) fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)", what, address, value, expected, mask));
  endtask

  task automatic expect_error(bit write, logic [11:0] address, logic [31:0] value, logic [2:0] size, string what);
    logic [31:0] rdata;
    bit error;
    int waits;
    ahb_transfer(write, address, value, size, rdata, error, waits);
    if (!error) fail($sformatf("%s: %s of 0x%03h (size %0d) got OKAY, expected ERROR", what, write ? "write" : "read", address, size));
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] want, input int limit, input string what, output logic [31:0] status);
    bit found;
    int polls;
    logic [31:0] unused;
    bit unused_error;
    poll_status(mask, want, limit, 0, 0, '0, '0, status, found, polls, unused, unused_error);
    if (!found) fail($sformatf("%s: STATUS 0x%03h after %0d reads", what, status, polls));
  endtask

  task automatic wait_ready(string what);
    logic [31:0] status;
    wait_status(32'h1 << ST_CH_READY, 32'h1 << ST_CH_READY, 2000, {what, ": ch_ready never set"}, status);
    if (status[ST_CH_READY] !== 1'b1) give_up({what, ": no ch_ready"});
  endtask

  task automatic maint_ok(input logic [3:0] op, input int index, input logic [31:0] wdata, output maint_result_t result);
    maint(op, index, wdata, result);
    if (result.error) fail($sformatf("%s %0d: MAINT_CMD got ERROR", op_name(op), index));
    else if (result.status[ST_MAINT_DONE] !== 1'b1 || result.status[ST_MAINT_ABORTED] !== 1'b0)
      fail($sformatf("%s %0d: ended with STATUS 0x%03h, expected maint_done and no abort", op_name(op), index, result.status));
  endtask

  task automatic write_shadows(int values[COEFS]);
    maint_result_t result;
    for (int n = 0; n < COEFS; n++) maint_ok(OP_SHADOW_WRITE, n, 32'(values[n]), result);
  endtask

  task automatic expect_coef_read(int index, int applied, int shadow, string what);
    maint_result_t result;
    maint_ok(OP_COEF_READ, index, '0, result);
    if (int'(result.rdata0) != applied) fail($sformatf("%s: COEF_READ %0d applied %0d, expected %0d", what, index, int'(result.rdata0), applied));
    if (int'(result.rdata1) != shadow) fail($sformatf("%s: COEF_READ %0d shadow %0d, expected %0d", what, index, int'(result.rdata1), shadow));
  endtask

  task automatic expect_coef_reads(int applied[COEFS], int shadow[COEFS], string what);
    for (int n = 0; n < COEFS; n++) expect_coef_read(n, applied[n], shadow[n], what);
  endtask

  // resets
  task automatic both_resets();
    h_next();
    ports_quiet();
    bus_idle();
    hresetn = 1'b0;
    #(0.77);
    rst_ch_n = 1'b0;
    repeat (12) h_next();
    #(1.31);
    rst_ch_n = 1'b1;
    h_next();
    hresetn = 1'b1;
  endtask

  // STATUS bits 5 to 8 follow clk_ch, so only the given bits are held to 0
  task automatic check_register_resets(string what, bit skip_wdata, logic [31:0] status_mask);
    for (int r = 0; r < REGISTERS; r++) begin
      logic [11:0] address;
      address = register_address(r);
      if (address == ADDR_STATUS) reg_expect(address, 32'h0, status_mask | 32'hFFFF_FE00, what);
      else if (!(skip_wdata && address == ADDR_MAINT_WDATA)) reg_expect(address, reset_value(address), 32'hFFFF_FFFF, what);
    end
  endtask

  localparam logic [11:0] CONFIG_ORDER [6] = '{ADDR_CTRL, ADDR_ALIGN_DELAY, ADDR_SURV_DELAY, ADDR_THRESH, ADDR_STEP, ADDR_TGT_MAIN};

  task automatic write_configuration(logic [31:0] values[6]);
    logic [31:0] status;
    for (int i = 0; i < 6; i++) reg_write(CONFIG_ORDER[i], values[i]);
    for (int i = 0; i < 6; i++) reg_expect(CONFIG_ORDER[i], values[i], field_mask(CONFIG_ORDER[i]), "configuration readback");
    wait_status(32'h1 << ST_PUSH_BUSY, 32'h0, 200, "configuration push", status);
  endtask

  // case step 1
  task automatic case_setup();
    int values[COEFS];
    logic [31:0] configuration[6];
    logic [31:0] status;
    maint_result_t result;
    both_resets();
    check_register_resets("after both resets", 0, 32'h1D);
    wait_ready("after both resets");
    for (int i = 0; i < 6; i++) configuration[i] = cfg_mem[i];
    write_configuration(configuration);
    maint_ok(OP_STATS_CLEAR_ALL, 0, '0, result);
    case_coefs(values);
    write_shadows(values);
    maint_ok(OP_SHADOW_COMMIT, 0, '0, result);
    wait_status(32'h1 << ST_SHADOW_COMPLETE, 32'h1 << ST_SHADOW_COMPLETE, 16, "initial shadow set", status);
    strobe_and_check(values, "initial coefficients");
    ch_wait(8);
  endtask

  // stimulus pass
  int      stim_cycle = -1;
  bit      stim_running = 0;
  bit      stim_abort = 0;
  bit      coef_checks_on = 1;
  int      strobe_count = 0;
  int      coef_next = 0;
  int      tgt_next = 0;
  longint  strobe_edges [STROBE_DEPTH];
  bit      any_miss = 0;
  realtime first_miss_time = 0.0;
  longint  valid_cycles = 0;
  int      busy_first = -1;
  int      busy_last = -1;
  realtime busy_start_time = 0.0;
  realtime busy_end_time = 0.0;

  function automatic void check_strobe_outputs();
    int values[COEFS];
    while (coef_next < strobe_count && coef_next < strobe_total && ch_edge >= strobe_edges[coef_next] + 2) begin
      if (coef_checks_on) begin
        strobe_coefs(coef_next, values);
        expect_outputs(values, 1, 0, $sformatf("strobe %0d (%s), edge 3", coef_next, coef_mem[25*coef_next][0] ? "miss" : "load"));
      end
      coef_next++;
    end
    while (tgt_next < strobe_count && tgt_next < strobe_total && ch_edge >= strobe_edges[tgt_next] + 3) begin
      if (coef_checks_on) begin
        strobe_coefs(tgt_next, values);
        expect_outputs(values, 0, 1, $sformatf("strobe %0d, edge 4", tgt_next));
      end
      tgt_next++;
    end
  endfunction

  task automatic drive_stimulus();
    strobe_count = 0;
    coef_next = 0;
    tgt_next = 0;
    any_miss = 0;
    valid_cycles = 0;
    for (int c = 0; c < stim_cycles && !stim_abort; c++) begin
      ch_next();
      check_strobe_outputs();
      drive_line(stim_mem[c]);
      stim_cycle = c;
      if (stim_mem[c][86]) valid_cycles++;
      if (c == busy_first) busy_start_time = $realtime;
      if (c == busy_last) busy_end_time = $realtime;
      if (stim_mem[c][88]) begin
        if (strobe_count < STROBE_DEPTH) strobe_edges[strobe_count] = ch_edge + 1;
        if (strobe_count < strobe_total && coef_mem[25*strobe_count][0] && !any_miss) begin
          any_miss = 1;
          first_miss_time = ch_edge_time + period_ns;
        end
        strobe_count++;
      end
    end
    ch_next();
    ports_quiet();
    stim_cycle = stim_cycles;
    for (int i = 0; i < 4; i++) begin
      check_strobe_outputs();
      ch_next();
    end
    if (!stim_abort && strobe_count != strobe_total) fail($sformatf("stim.hex holds %0d strobes, cfg.hex says %0d", strobe_count, strobe_total));
    stim_running = 0;
  endtask

  // STATUS read now and then during a pass
  task automatic monitor_status();
    logic [31:0] status;
    realtime asked;
    h_next();
    while (stim_running) begin
      asked = $realtime;
      reg_read(ADDR_STATUS, status);
      if (status[ST_CH_READY] !== 1'b1 || status[ST_CH_RESET] !== 1'b0 || status[ST_MAINT_BUSY] !== 1'b0)
        fail($sformatf("STATUS 0x%03h during the stimulus", status));
      if (status[ST_GRAD_OVERRUN] !== 1'b0) fail("grad_overrun set during the stimulus");
      if (status[ST_STROBE_MISS] === 1'b1 && (!any_miss || asked < first_miss_time))
        fail("strobe_miss set before any strobe missed");
      if (status[ST_STROBE_MISS] !== 1'b1 && any_miss && asked > first_miss_time + 4.0 * period_ns + 5.0 * 2.0 * HCLK_HALF)
        fail("strobe_miss not set after a strobe missed");
      repeat (5) h_next();
    end
  endtask

  // case step 3
  logic [63:0] stats_seen [0:CONTEXTS-1];
  int          loose_context = -1;

  task automatic case_finish(bit figures);
    maint_result_t result;
    logic [31:0] status;
    longint count_sum;
    int mismatches;
    realtime idle_start;
    realtime idle_end;

    ch_wait(align_delay + 300);
    if (figures) begin
      idle_start = $realtime;
      ch_wait(2000);
      idle_end = $realtime;
      $display("FIGURE busy_start_ns %0.3f", busy_start_time);
      $display("FIGURE busy_end_ns %0.3f", busy_end_time);
      $display("FIGURE idle_start_ns %0.3f", idle_start);
      $display("FIGURE idle_end_ns %0.3f", idle_end);
    end

    h_next();
    count_sum = 0;
    mismatches = 0;
    for (int number = 0; number < CONTEXTS; number++) begin
      maint_ok(OP_STATS_READ, number, '0, result);
      stats_seen[number] = {result.rdata1, result.rdata0};
      count_sum += longint'(result.rdata0[19:0]);
      if (number != loose_context && stats_seen[number] !== stats_mem[number]) begin
        mismatches++;
        if (mismatches <= 8)
          fail($sformatf("case %s: context %0d (type %0d, pattern 0x%02h) reads count %0d sum %0d small %0d, expected count %0d sum %0d small %0d",
                         case_name, number, number / 128, number % 128,
                         stats_seen[number][19:0], stats_seen[number][47:20], stats_seen[number][63:48],
                         stats_mem[number][19:0], stats_mem[number][47:20], stats_mem[number][63:48]));
      end
    end
    if (mismatches > 8) fail($sformatf("case %s: %0d statistics entries differ in all", case_name, mismatches));

    maint_ok(OP_DIAG_READ, 0, '0, result);
    if (result.rdata0 !== diag_mem[0]) fail($sformatf("case %s: DIAG_READ mismatches %0d, expected %0d", case_name, result.rdata0, diag_mem[0]));
    if (result.rdata1 !== diag_mem[1]) fail($sformatf("case %s: DIAG_READ updates %0d, expected %0d", case_name, result.rdata1, diag_mem[1]));

    reg_read(ADDR_STATUS, status);
    if (status[ST_STROBE_MISS] !== any_miss) fail($sformatf("case %s: strobe_miss is %b after the stimulus, expected %b", case_name, status[ST_STROBE_MISS], any_miss));
    if (status[ST_GRAD_OVERRUN] !== 1'b0) fail($sformatf("case %s: grad_overrun set", case_name));

    $display("case %s: %0d events in %0d in-sector cycles, %0d statistics mismatches", case_name, count_sum, valid_cycles, mismatches);
    if (figures) begin
      if (valid_cycles == 0) fail("no in-sector cycle in the stimulus");
      else $display("FIGURE bits_per_cycle %0.4f", 2.0 * real'(count_sum) / real'(valid_cycles));
    end
  endtask

  // longest in-sector run, less its first 64 cycles
  function automatic void find_busy_window();
    int start;
    int best_start;
    int best_length;
    start = -1;
    best_start = 0;
    best_length = 0;
    for (int c = 0; c <= stim_cycles; c++) begin
      bit valid;
      valid = (c < stim_cycles) ? stim_mem[c][86] : 1'b0;
      if (valid && start < 0) start = c;
      if (!valid && start >= 0) begin
        if (c - start > best_length) begin
          best_length = c - start;
          best_start = start;
        end
        start = -1;
      end
    end
    busy_first = best_start + ((best_length > 128) ? 64 : 0);
    busy_last = best_start + best_length - 1;
  endfunction

  // first and middle cycle of the first sector
  function automatic int sector_cycle(bit middle);
    int first;
    int last;
    first = -1;
    last = stim_cycles;
    for (int c = 0; c < stim_cycles; c++) begin
      if (stim_mem[c][86] && first < 0) first = c;
      if (first >= 0 && !stim_mem[c][86]) begin
        last = c;
        break;
      end
    end
    if (first < 0) return stim_cycles / 2;
    return middle ? (first + last) / 2 : first;
  endfunction

  // statistics of one context from the events of cycles first to last - 1, starting from entry
  function automatic logic [63:0] events_into(int number, int first, int last, logic [63:0] entry);
    for (int c = (first < 0 ? 0 : first); c < last && c < stim_cycles; c++) begin
      if (event_mem[c][31] && int'(event_mem[c][30:22]) == number && !stats_freeze)
        entry = stats_add(entry, signed'(event_mem[c][11:0]), thr_small);
    end
    return entry;
  endfunction

  int hot_context = 0;
  int hot_cycles [$];

  function automatic void find_hot_context();
    int histogram[CONTEXTS];
    int best;
    foreach (histogram[i]) histogram[i] = 0;
    for (int c = 0; c < stim_cycles; c++) if (event_mem[c][31]) histogram[event_mem[c][30:22]]++;
    best = 0;
    for (int i = 0; i < CONTEXTS; i++) if (histogram[i] > histogram[best]) best = i;
    hot_context = best;
    hot_cycles.delete();
    for (int c = 0; c < stim_cycles; c++) if (event_mem[c][31] && int'(event_mem[c][30:22]) == best) hot_cycles.push_back(c);
    $display("hot context %0d (type %0d, pattern 0x%02h) with %0d events", best, best / 128, best % 128, histogram[best]);
  endfunction

  function automatic int hot_post_cycle(int numerator, int denominator);
    int index;
    if (hot_cycles.size() == 0) return stim_cycles / 2;
    index = (hot_cycles.size() * numerator) / denominator;
    return hot_cycles[index] - 12;
  endfunction

  // a statistics command posted while the stimulus runs, and the cycles in which its slot can fall
  int          post_low [8];
  int          post_high [8];
  logic [3:0]  post_op [8];
  logic [63:0] post_value [8];
  int          post_total = 0;

  task automatic post_stats_commands();
    maint_result_t result;
    for (int i = 0; i < post_total; i++) begin
      while (stim_running && stim_cycle < post_low[i]) h_next();
      post_low[i] = stim_cycle - EVENT_REACH;
      maint_ok(post_op[i], hot_context, '0, result);
      post_high[i] = stim_cycle + 1;
      post_value[i] = {result.rdata1, result.rdata0};
      $display("%s of context %0d, slot within cycles %0d to %0d: count %0d", op_name(post_op[i]), hot_context, post_low[i], post_high[i], result.rdata0[19:0]);
    end
  endtask

  // reads without a clear: the value after some prefix of the context's events
  function automatic void check_posted_reads();
    for (int i = 0; i < post_total; i++) begin
      logic [63:0] entry;
      bit matched;
      int in_window;
      entry = events_into(hot_context, 0, post_low[i], '0);
      matched = (entry === post_value[i]);
      in_window = 0;
      for (int b = (post_low[i] < 0 ? 0 : post_low[i]); b < post_high[i]; b++) begin
        if (b < stim_cycles && event_mem[b][31] && int'(event_mem[b][30:22]) == hot_context) in_window++;
        entry = events_into(hot_context, b, b + 1, entry);
        if (entry === post_value[i]) matched = 1;
      end
      if (in_window == 0) $display("note: no event of context %0d fell inside the window of read %0d", hot_context, i);
      if (!matched) fail($sformatf("STATS_READ of context %0d in traffic returned count %0d sum %0d small %0d, which no prefix of its events up to a cycle in %0d to %0d gives",
                                   hot_context, post_value[i][19:0], post_value[i][47:20], post_value[i][63:48], post_low[i], post_high[i]));
    end
  endfunction

  // a clear, then a read: some clear point fits both the read and the final entry
  function automatic void check_cleared_context();
    bit fits;
    fits = 0;
    for (int b = (post_low[0] < 0 ? 0 : post_low[0]); b < post_high[0] && !fits; b++) begin
      logic [63:0] entry;
      bit read_fits;
      entry = events_into(hot_context, b, post_low[1], '0);
      read_fits = (entry === post_value[1]);
      for (int r = (post_low[1] < 0 ? 0 : post_low[1]); r < post_high[1] && !read_fits; r++) begin
        entry = events_into(hot_context, r, r + 1, entry);
        read_fits = (entry === post_value[1]);
      end
      if (read_fits && events_into(hot_context, b, stim_cycles, '0) === stats_seen[hot_context]) fits = 1;
    end
    if (!fits) fail($sformatf("context %0d after STATS_CLEAR in traffic: read count %0d and final count %0d fit no clear point in cycles %0d to %0d",
                              hot_context, post_value[1][19:0], stats_seen[hot_context][19:0], post_low[0], post_high[0]));
  endfunction

  // clk_ch reset in the middle of a sector, with a STATS_CLEAR_ALL under way
  task automatic reset_ch_in_traffic();
    maint_result_t result;
    logic [31:0] status;
    logic [31:0] unused;
    int reset_values[COEFS];
    int target;
    bit error;
    int waits;
    bit found;
    int polls;
    bit seen_clear;
    bit seen_push;

    reset_coefs(reset_values);
    target = sector_cycle(1);
    while (stim_running && stim_cycle < target - 40) h_next();
    ahb_transfer(1, ADDR_MAINT_CMD, maint_word(OP_STATS_CLEAR_ALL, 0), 3'd2, unused, error, waits);
    if (error) fail("STATS_CLEAR_ALL in traffic got ERROR");
    while (stim_running && stim_cycle < target) h_next();
    reg_read(ADDR_STATUS, status);
    if (status[ST_MAINT_BUSY] !== 1'b1) fail("STATS_CLEAR_ALL already finished when the reset was to meet it");

    coef_checks_on = 0;
    #(0.77);
    rst_ch_n = 1'b0;
    h_next();

    wait_status(32'h1 << ST_CH_RESET, 32'h1 << ST_CH_RESET, 16, "clk_ch reset not seen", status);
    if (status[ST_CH_READY] !== 1'b0) fail("ch_ready still set during the clk_ch reset");
    wait_status(32'h1 << ST_MAINT_BUSY, 32'h0, 200, "command pending at the reset", status);
    if (status[ST_MAINT_ABORTED] !== 1'b1 || status[ST_MAINT_DONE] !== 1'b0)
      fail($sformatf("command pending at the reset ended with STATUS 0x%03h, not aborted alone", status));
    reg_expect(ADDR_MAINT_RDATA0, 32'h0, 32'hFFFF_FFFF, "RDATA0 of the aborted command");
    reg_expect(ADDR_MAINT_RDATA1, 32'h0, 32'hFFFF_FFFF, "RDATA1 of the aborted command");
    expect_outputs(reset_values, 1, 1, "outputs during the clk_ch reset");

    expect_error(1, ADDR_MAINT_CMD, maint_word(OP_DIAG_READ, 0), 3'd2, "MAINT_CMD during the clk_ch reset");
    reg_expect(ADDR_STATUS, 32'h0, 32'h1 << ST_MAINT_BUSY, "no command after the refused MAINT_CMD");
    for (int i = 0; i < 6; i++) reg_expect(CONFIG_ORDER[i], cfg_mem[i], field_mask(CONFIG_ORDER[i]), "configuration read during the clk_ch reset");
    repeat (30) h_next();
    expect_outputs(reset_values, 1, 1, "outputs late in the clk_ch reset");

    // release between edges; the first edge that sees it high also samples a strobe
    stim_abort = 1;
    while (stim_running) h_next();
    ch_next();
    #(period_ns * 0.4);
    rst_ch_n = 1'b1;
    sec_strobe = 1'b1;
    ch_next();
    sec_strobe = 1'b0;
    h_next();

    poll_status(32'h1 << ST_CH_READY, 32'h1 << ST_CH_READY, 2000, 1, 1, ADDR_MAINT_CMD, maint_word(OP_DIAG_READ, 0),
                status, found, polls, unused, error);
    if (!found) give_up("ch_ready did not return after the clk_ch reset");
    seen_clear = 0;
    seen_push = 0;
    foreach (status_trace[i]) begin
      if (status_trace[i][ST_CH_READY] && status_trace[i][ST_CH_RESET]) fail("ch_ready together with ch_reset");
      if (!status_trace[i][ST_CH_RESET]) seen_clear = 1;
      if (seen_clear && status_trace[i][ST_PUSH_BUSY]) seen_push = 1;
      if (status_trace[i][ST_CH_READY] && !seen_push) fail($sformatf("ch_ready returned with no push seen after the reset (STATUS 0x%03h)", status_trace[i]));
    end
    if (error) fail("MAINT_CMD in the first cycle after ch_ready got ERROR");
    wait_status(32'h1 << ST_MAINT_BUSY, 32'h0, 200, "DIAG_READ after the clk_ch reset", status);
    if (status[ST_MAINT_DONE] !== 1'b1 || status[ST_MAINT_ABORTED] !== 1'b0) fail($sformatf("DIAG_READ after the clk_ch reset ended with STATUS 0x%03h", status));
    reg_expect(ADDR_MAINT_RDATA0, 32'h0, 32'hFFFF_FFFF, "mismatch count after the clk_ch reset");
    reg_expect(ADDR_MAINT_RDATA1, 32'h0, 32'hFFFF_FFFF, "update count after the clk_ch reset");
    repeat (4) h_next();
    reg_expect(ADDR_STATUS, 32'h0, (32'h1 << ST_STROBE_MISS) | (32'h1 << ST_SHADOW_COMPLETE) | (32'h1 << ST_GRAD_OVERRUN),
               "strobe in the first cycle after the clk_ch reset");
    expect_outputs(reset_values, 1, 1, "outputs after the clk_ch reset");
  endtask

  // hresetn in traffic, each time with a STATS_READ a few cycles old
  task automatic reset_h_in_traffic();
    int delays[6];
    int target;
    delays = '{0, 1, 2, 3, 5, 9};
    target = sector_cycle(0) + 8;
    while (stim_running && stim_cycle < target) h_next();
    foreach (delays[d]) begin
      logic [31:0] unused;
      logic [31:0] status;
      bit error;
      int waits;
      int since;
      longint released;
      int index;
      logic [EQ_COEFS*10-1:0] coef_before;
      logic [31:0] tgt_before;
      maint_result_t result;
      bit found;
      int polls;

      $display("hresetn %0d after a STATS_READ, %s", delays[d], stim_running ? $sformatf("stimulus cycle %0d", stim_cycle) : "after the stimulus");
      ahb_transfer(1, ADDR_MAINT_CMD, maint_word(OP_STATS_READ, (d * 97) % CONTEXTS), 3'd2, unused, error, waits);
      if (error) fail("STATS_READ before hresetn got ERROR");
      repeat (delays[d]) h_next();
      coef_checks_on = 0;
      hresetn = 1'b0;
      repeat (3) h_next();

      // first cycle after hresetn
      hresetn = 1'b1;
      released = h_edge;
      ahb_transfer(1, ADDR_MAINT_WDATA, 32'h100 + d, 3'd2, unused, error, waits);
      if (error || waits != 0) fail("write in the first cycle after hresetn not accepted at once");
      reg_expect(ADDR_STATUS, 32'h0, 32'h1F, "STATUS just after hresetn");
      expect_error(1, ADDR_MAINT_CMD, maint_word(OP_COEF_READ, 0), 3'd2, "MAINT_CMD before ch_ready");

      poll_status(32'h1 << ST_CH_READY, 32'h1 << ST_CH_READY, 2000, 0, 0, '0, '0, status, found, polls, unused, error);
      if (!found) give_up("ch_ready did not return after hresetn");
      since = int'(h_edge - released);
      if (since < 10) fail($sformatf("ch_ready %0d cycles after hresetn, before any resynchronization", since));
      if (!push_before_ready()) fail("ch_ready returned after hresetn with no push seen");
      check_register_resets("after hresetn", 1, 32'h1C);
      reg_expect(ADDR_MAINT_WDATA, 32'h100 + d, 32'hFFFF_FFFF, "write in the first cycle after hresetn");

      // the next command gets its own answer, read from a nonzero coefficient so that a stale one shows
      index = (d * 5 + 3) % COEFS;
      for (int n = 0; n < COEFS && applied_now(index) == 0; n++) index = (index + 1) % COEFS;
      coef_before = eq_coef;
      tgt_before = det_tgt;
      maint_ok(OP_COEF_READ, index, '0, result);
      if (index < EQ_COEFS) begin
        if (int'(result.rdata0) != eq_tap(coef_before, index) && int'(result.rdata0) != eq_tap(eq_coef, index))
          fail($sformatf("COEF_READ %0d after hresetn returned 0x%08h, applied value is %0d", index, result.rdata0, eq_tap(eq_coef, index)));
      end else begin
        if (int'(result.rdata0) != tgt_tap(tgt_before, index - EQ_COEFS) && int'(result.rdata0) != tgt_tap(det_tgt, index - EQ_COEFS))
          fail($sformatf("COEF_READ %0d after hresetn returned 0x%08h, applied value is %0d", index, result.rdata0, tgt_tap(det_tgt, index - EQ_COEFS)));
      end
    end
    stim_abort = 1;
    while (stim_running) h_next();
    frozen_before_hresetn();
  endtask

  function automatic int applied_now(int index);
    return (index < EQ_COEFS) ? eq_tap(eq_coef, index) : tgt_tap(det_tgt, index - EQ_COEFS);
  endfunction

  function automatic bit push_before_ready();
    foreach (status_trace[i]) begin
      if (status_trace[i][ST_PUSH_BUSY]) return 1;
      if (status_trace[i][ST_CH_READY]) return 0;
    end
    return 0;
  endfunction

  // in-sector steps from the case's lines, timed for A = 64
  task automatic drive_burst(int first_line, int steps);
    int lead;
    lead = 16 + 64;
    for (int c = 0; c < lead + steps + 8; c++) begin
      ch_next();
      drive_line(stim_mem[(first_line + c) % stim_cycles]);
      sec_gate = (c < steps + 24);
      det_valid = (c >= lead && c < lead + steps);
      sec_strobe = 1'b0;
    end
    ch_next();
    ports_quiet();
  endtask

  localparam int BURST_STEPS = 96;

  // hresetn alone must push the reset CTRL, which clears stats_freeze
  task automatic frozen_before_hresetn();
    maint_result_t result;
    logic [31:0] status;
    longint count_sum;

    reg_write(ADDR_CTRL, 32'h4);
    wait_status(32'h1 << ST_PUSH_BUSY, 32'h0, 200, "push of CTRL with stats_freeze", status);
    hresetn = 1'b0;
    repeat (3) h_next();
    hresetn = 1'b1;
    wait_ready("after hresetn with the statistics frozen");
    reg_expect(ADDR_CTRL, 32'h3, 32'hFFFF_FFFF, "CTRL after hresetn");
    maint_ok(OP_STATS_CLEAR_ALL, 0, '0, result);

    drive_burst(sector_cycle(1), BURST_STEPS);
    ch_wait(64 + 300);
    h_next();
    count_sum = 0;
    for (int number = 0; number < CONTEXTS; number++) begin
      maint_ok(OP_STATS_READ, number, '0, result);
      count_sum += longint'(result.rdata0[19:0]);
    end
    if (count_sum != BURST_STEPS)
      fail($sformatf("%0d events counted from %0d in-sector steps after hresetn, which cleared stats_freeze", count_sum, BURST_STEPS));
  endtask

  localparam int BUS_QUIET = 0;
  localparam int BUS_MONITOR = 1;
  localparam int BUS_STATS = 2;
  localparam int BUS_RESET_CH = 3;
  localparam int BUS_RESET_H = 4;

  task automatic stimulus_pass(int activity);
    stim_abort = 0;
    coef_checks_on = 1;
    stim_cycle = -1;
    stim_running = 1;
    fork
      drive_stimulus();
      begin
        case (activity)
          BUS_MONITOR: monitor_status();
          BUS_STATS: post_stats_commands();
          BUS_RESET_CH: reset_ch_in_traffic();
          BUS_RESET_H: reset_h_in_traffic();
          default: ;
        endcase
      end
    join
  endtask

  // short clk_ch reset pulses, each with a SHADOW_COMMIT under way
  task automatic test_reset_short();
    int values[COEFS];
    int reset_values[COEFS];
    realtime widths[3];
    int delays[3];
    maint_result_t result;
    logic [31:0] status;
    logic [31:0] unused;

    widths = '{2.7, 1.6, 3.7};
    delays = '{1, 0, 3};
    reset_coefs(reset_values);
    both_resets();
    check_register_resets("after both resets", 0, 32'h1D);
    wait_ready("after both resets");

    for (int p = 0; p < 3; p++) begin
      bit error;
      int waits;
      bit seen;
      bit found;
      int polls;
      bit busy_before;
      logic [31:0] trace [$];

      pattern_coefs(p + 1, values);
      write_shadows(values);
      maint_ok(OP_SHADOW_COMMIT, 0, '0, result);
      strobe_and_check(values, $sformatf("coefficients before pulse %0d", p));
      maint_ok(OP_SHADOW_COMMIT, 0, '0, result);
      wait_status(32'h1 << ST_SHADOW_COMPLETE, 32'h1 << ST_SHADOW_COMPLETE, 16, "shadow set before the pulse", status);

      ahb_transfer(1, ADDR_MAINT_CMD, maint_word(OP_SHADOW_COMMIT, 0), 3'd2, unused, error, waits);
      if (error) fail("SHADOW_COMMIT before the pulse got ERROR");
      repeat (delays[p]) h_next();
      fork
        begin
          #(1.1);
          rst_ch_n = 1'b0;
          #(widths[p]);
          rst_ch_n = 1'b1;
        end
        poll_status((32'h1 << ST_CH_RESET) | (32'h1 << ST_CH_READY), 32'h1 << ST_CH_RESET, 12, 0, 0, '0, '0, status, found, polls, unused, error);
      join
      seen = 0;
      foreach (status_trace[i]) if (status_trace[i][ST_CH_RESET] || !status_trace[i][ST_CH_READY]) seen = 1;
      if (!seen) fail($sformatf("clk_ch reset of %0.1f ns not seen in STATUS", widths[p]));
      trace = status_trace;

      wait_status((32'h1 << ST_CH_READY) | (32'h1 << ST_MAINT_BUSY), 32'h1 << ST_CH_READY, 2000, "after the short reset", status);
      trace = {trace, status_trace};
      busy_before = 1;
      foreach (trace[i]) begin
        if (!busy_before && trace[i][ST_MAINT_BUSY]) fail("maint_busy rose again after the short reset");
        busy_before = trace[i][ST_MAINT_BUSY];
      end
      if (status[ST_MAINT_DONE] === status[ST_MAINT_ABORTED]) fail($sformatf("SHADOW_COMMIT across the short reset ended with STATUS 0x%03h", status));
      expect_outputs(reset_values, 1, 1, $sformatf("outputs after the reset of %0.1f ns", widths[p]));

      repeat (100) h_next();
      reg_expect(ADDR_STATUS, 32'h0, 32'h1 << ST_SHADOW_COMPLETE, "shadow set after the short reset (replayed commit)");
      reg_expect(ADDR_STATUS, 32'h0, 32'h1 << ST_STROBE_MISS, "strobe_miss after the short reset");
      strobe_and_check(reset_values, "strobe after the short reset");
      wait_status(32'h1 << ST_STROBE_MISS, 32'h1 << ST_STROBE_MISS, 16, "strobe after the short reset", status);
      maint_ok(OP_FLAGS_CLEAR, 0, '0, result);
      repeat (4) h_next();
      reg_expect(ADDR_STATUS, 32'h0, 32'h1 << ST_STROBE_MISS, "strobe_miss after FLAGS_CLEAR");
    end

    // still working
    pattern_coefs(7, values);
    write_shadows(values);
    maint_ok(OP_SHADOW_COMMIT, 0, '0, result);
    strobe_and_check(values, "coefficients after the short resets");
    expect_coef_reads(values, values, "after the short resets");
  endtask

  // refused transfers, each with the transfer that must get ERROR
  localparam int REFUSALS = 15;
  localparam bit          REFUSED_WRITE [REFUSALS] = '{0, 1, 0, 1, 1, 1, 0, 0, 1, 1, 1, 1, 1, 1, 1};
  localparam logic [11:0] REFUSED_ADDRESS [REFUSALS] = '{12'h030, 12'h030, 12'hFFC, 12'h7F0, ADDR_CTRL, ADDR_TGT_MAIN, ADDR_ID,
                                                         ADDR_STATUS, ADDR_ID, ADDR_STATUS, ADDR_MAINT_RDATA0, ADDR_MAINT_RDATA1,
                                                         ADDR_MAINT_CMD, ADDR_MAINT_CMD, ADDR_MAINT_CMD};
  localparam logic [31:0] REFUSED_DATA [REFUSALS] = '{32'h0, 32'h1, 32'h0, 32'h1, 32'h4, 32'h11, 32'h0, 32'h0, 32'h0, 32'hFFFF_FFFF,
                                                      32'h1234_5678, 32'h1234_5678, 32'h0000_0300, 32'h0000_0309, 32'hFFFF_FFFF};
  localparam logic [2:0]  REFUSED_SIZE [REFUSALS] = '{3'd2, 3'd2, 3'd2, 3'd2, 3'd0, 3'd1, 3'd1, 3'd3, 3'd2, 3'd2, 3'd2, 3'd2, 3'd2, 3'd2, 3'd2};

  task automatic test_idle_ahb();
    int values[COEFS];
    int other[COEFS];
    int reset_values[COEFS];
    maint_result_t result;
    logic [31:0] status;
    logic [31:0] unused;
    logic [31:0] configuration[6];
    bit error;
    int waits;
    bit sequence_write[4];
    logic [11:0] sequence_address[4];
    logic [31:0] sequence_wdata[4];
    logic [31:0] sequence_rdata[4];
    bit sequence_error[4];
    int sequence_waits[4];

    reset_coefs(reset_values);
    both_resets();
    expect_error(1, ADDR_MAINT_CMD, maint_word(OP_FLAGS_CLEAR, 0), 3'd2, "MAINT_CMD in the first cycle after the resets");
    check_register_resets("after both resets", 0, 32'h1D);
    wait_ready("after both resets");

    // refused transfers change nothing
    for (int i = 0; i < REFUSALS; i++) expect_error(REFUSED_WRITE[i], REFUSED_ADDRESS[i], REFUSED_DATA[i], REFUSED_SIZE[i], $sformatf("refused transfer %0d", i));
    check_register_resets("after refused transfers", 0, 32'h1C);

    // configuration fields
    for (int r = 0; r < REGISTERS; r++) begin
      logic [11:0] address;
      address = register_address(r);
      if (is_config(address) || address == ADDR_MAINT_WDATA) begin
        reg_write(address, 32'hFFFF_FFFF);
        reg_expect(address, field_mask(address), 32'hFFFF_FFFF, "all ones, unused bits read 0");
      end
    end
    wait_status(32'h1 << ST_PUSH_BUSY, 32'h0, 200, "pushes of the all-ones configuration", status);

    // a write while a push is in flight; the read between lets the push request rise first
    sequence_write = '{1, 0, 1, 0};
    sequence_address = '{ADDR_CTRL, ADDR_ID, ADDR_THRESH, ADDR_ID};
    sequence_wdata = '{32'h1, 32'h0, 32'h0123_0456, 32'h0};
    ahb_sequence(3, sequence_write, sequence_address, sequence_wdata, sequence_rdata, sequence_error, sequence_waits);
    if (sequence_error[0] || sequence_error[1] || sequence_error[2]) fail("configuration writes in sequence got ERROR");
    if (sequence_waits[0] != 0) fail($sformatf("configuration write with no push in flight waited %0d cycles", sequence_waits[0]));
    if (sequence_waits[2] == 0) fail("configuration write during a push did not wait for its acknowledge");
    reg_expect(ADDR_STATUS, 32'h1 << ST_PUSH_BUSY, 32'h1 << ST_PUSH_BUSY, "second push after the waiting write");
    wait_status(32'h1 << ST_PUSH_BUSY, 32'h0, 200, "pushes after the waiting write", status);
    reg_expect(ADDR_CTRL, 32'h1, 32'hFFFF_FFFF, "first write of the sequence");
    reg_expect(ADDR_THRESH, 32'h0123_0456, 32'hFFFF_FFFF, "write that waited");

    // writes back to back
    sequence_write = '{1, 1, 1, 1};
    sequence_address = '{ADDR_STEP, ADDR_TGT_MAIN, ADDR_SURV_DELAY, ADDR_ALIGN_DELAY};
    sequence_wdata = '{32'h0A0B, 32'h31, 32'd17, 32'd300};
    ahb_sequence(4, sequence_write, sequence_address, sequence_wdata, sequence_rdata, sequence_error, sequence_waits);
    if (sequence_error[0] || sequence_error[1] || sequence_error[2] || sequence_error[3]) fail("configuration writes back to back got ERROR");
    $display("configuration writes back to back waited %0d, %0d, %0d, %0d cycles", sequence_waits[0], sequence_waits[1], sequence_waits[2], sequence_waits[3]);
    wait_status(32'h1 << ST_PUSH_BUSY, 32'h0, 200, "pushes after the writes back to back", status);
    for (int i = 0; i < 4; i++) reg_expect(sequence_address[i], sequence_wdata[i], 32'hFFFF_FFFF, "writes back to back");
    configuration = '{32'h3, 32'd64, 32'd32, 32'h0200_0100, 32'h0C0C, 32'h20};
    write_configuration(configuration);

    // a command while another is in flight
    ahb_transfer(1, ADDR_MAINT_CMD, maint_word(OP_STATS_CLEAR_ALL, 0), 3'd2, unused, error, waits);
    if (error) fail("STATS_CLEAR_ALL got ERROR");
    reg_expect(ADDR_STATUS, 32'h1 << ST_MAINT_BUSY, 32'h1 << ST_MAINT_BUSY, "STATS_CLEAR_ALL in flight");
    expect_error(1, ADDR_MAINT_CMD, maint_word(OP_DIAG_READ, 0), 3'd2, "MAINT_CMD while busy");
    reg_expect(ADDR_MAINT_CMD, maint_word(OP_STATS_CLEAR_ALL, 0), 32'hFFFF_FFFF, "MAINT_CMD after the refused write");
    wait_status(32'h1 << ST_MAINT_BUSY, 32'h0, POLL_LIMIT, "STATS_CLEAR_ALL", status);
    if (status[ST_MAINT_DONE] !== 1'b1 || status[ST_MAINT_ABORTED] !== 1'b0) fail($sformatf("STATS_CLEAR_ALL ended with STATUS 0x%03h", status));
    for (int number = 0; number < CONTEXTS; number += 73) begin
      maint_ok(OP_STATS_READ, number, '0, result);
      if ({result.rdata1, result.rdata0} !== 64'h0) fail($sformatf("context %0d not cleared", number));
    end
    maint_ok(OP_STATS_CLEAR, 5, '0, result);
    maint_ok(OP_DIAG_READ, 0, '0, result);
    if (result.rdata0 !== 32'h0 || result.rdata1 !== 32'h0) fail($sformatf("DIAG_READ with no traffic: %0d, %0d", result.rdata0, result.rdata1));

    // coefficients through the maintenance port; indices past the set alias no coefficient
    expect_coef_reads(reset_values, reset_values, "after reset");
    expect_coef_read(COEFS, 0, 0, "index past the set");
    expect_coef_read(31, 0, 0, "index past the set");
    expect_coef_read(300, 0, 0, "index past the set");
    pattern_coefs(3, values);
    write_shadows(values);
    maint_ok(OP_SHADOW_WRITE, 32 + 8, 32'h0155, result);
    maint_ok(OP_SHADOW_WRITE, 31, 32'h02AA, result);
    maint_ok(OP_SHADOW_WRITE, 256 + 21, 32'h0033, result);
    expect_coef_reads(reset_values, values, "shadows written");
    reg_expect(ADDR_STATUS, 32'h0, 32'h1 << ST_SHADOW_COMPLETE, "shadow set before SHADOW_COMMIT");
    maint_ok(OP_SHADOW_COMMIT, 0, '0, result);
    wait_status(32'h1 << ST_SHADOW_COMPLETE, 32'h1 << ST_SHADOW_COMPLETE, 16, "SHADOW_COMMIT", status);

    // the strobe finds every region closed
    ch_wait(4000);
    strobe_and_check(values, "strobe with the regions closed");
    repeat (4) h_next();
    reg_expect(ADDR_STATUS, 32'h0, (32'h1 << ST_SHADOW_COMPLETE) | (32'h1 << ST_STROBE_MISS), "after the loading strobe");
    expect_coef_reads(values, values, "after the strobe");

    // strobes that find the set incomplete
    ch_wait(200);
    strobe_and_check(values, "strobe with the set taken");
    wait_status(32'h1 << ST_STROBE_MISS, 32'h1 << ST_STROBE_MISS, 16, "strobe with the set taken", status);
    maint_ok(OP_FLAGS_CLEAR, 0, '0, result);
    repeat (4) h_next();
    reg_expect(ADDR_STATUS, 32'h0, 32'h1 << ST_STROBE_MISS, "strobe_miss after FLAGS_CLEAR");

    // a command after FLAGS_CLEAR leaves a new sticky flag set
    strobe_and_check(values, "strobe with the set taken after FLAGS_CLEAR");
    wait_status(32'h1 << ST_STROBE_MISS, 32'h1 << ST_STROBE_MISS, 16, "strobe with the set taken after FLAGS_CLEAR", status);
    maint_ok(OP_DIAG_READ, 0, '0, result);
    repeat (4) h_next();
    reg_expect(ADDR_STATUS, 32'h1 << ST_STROBE_MISS, 32'h1 << ST_STROBE_MISS, "strobe_miss after DIAG_READ that follows FLAGS_CLEAR");
    maint_ok(OP_FLAGS_CLEAR, 0, '0, result);
    repeat (4) h_next();
    reg_expect(ADDR_STATUS, 32'h0, 32'h1 << ST_STROBE_MISS, "strobe_miss after the second FLAGS_CLEAR");
    pattern_coefs(4, other);
    maint_ok(OP_SHADOW_WRITE, 2, 32'(other[2]), result);
    maint_ok(OP_SHADOW_COMMIT, 0, '0, result);
    maint_ok(OP_SHADOW_WRITE, 22, 32'(other[22]), result);
    repeat (4) h_next();
    reg_expect(ADDR_STATUS, 32'h0, 32'h1 << ST_SHADOW_COMPLETE, "SHADOW_WRITE after SHADOW_COMMIT");
    ch_wait(500);
    strobe_and_check(values, "strobe after the mark was cleared");
    wait_status(32'h1 << ST_STROBE_MISS, 32'h1 << ST_STROBE_MISS, 16, "strobe after the mark was cleared", status);
    expect_coef_read(2, values[2], other[2], "shadow after a missed strobe");
    expect_coef_read(22, values[22], other[22], "shadow after a missed strobe");

    // committed again, loaded after a second idle stretch
    values[2] = other[2];
    values[22] = other[22];
    maint_ok(OP_SHADOW_COMMIT, 0, '0, result);
    ch_wait(3000);
    strobe_and_check(values, "second strobe with the regions closed");
    maint_ok(OP_DIAG_READ, 0, '0, result);
    if (result.rdata0 !== 32'h0 || result.rdata1 !== 32'h0) fail($sformatf("DIAG_READ after the idle stretch: %0d, %0d", result.rdata0, result.rdata1));

    // clk_ch is stopped around a FLAGS_CLEAR and gives one edge while its request is up, so clk_ch
    // takes the request and sees it fall in the next cycle, when hresetn has already cancelled it
    strobe_and_check(values, "strobe with the set taken before hresetn");
    wait_status(32'h1 << ST_STROBE_MISS, 32'h1 << ST_STROBE_MISS, 16, "strobe with the set taken before hresetn", status);
    ch_stopped = 1;
    ahb_transfer(1, ADDR_MAINT_CMD, maint_word(OP_FLAGS_CLEAR, 0), 3'd2, unused, error, waits);
    if (error) fail("FLAGS_CLEAR before hresetn got ERROR");
    hresetn = 1'b0;
    #(HCLK_HALF);
    ch_stopped = 0;
    #(0.1);
    ch_stopped = 1;
    h_next();
    ch_stopped = 0;
    repeat (2) h_next();
    hresetn = 1'b1;
    wait_ready("after hresetn with a command seen at one clk_ch edge");
    reg_expect(ADDR_STATUS, 32'h1 << ST_STROBE_MISS,
               (32'h1 << ST_STROBE_MISS) | (32'h1 << ST_MAINT_BUSY) | (32'h1 << ST_MAINT_DONE) | (32'h1 << ST_MAINT_ABORTED),
               "FLAGS_CLEAR cancelled by hresetn");
    maint_ok(OP_FLAGS_CLEAR, 0, '0, result);
    repeat (4) h_next();
    reg_expect(ADDR_STATUS, 32'h0, 32'h1 << ST_STROBE_MISS, "strobe_miss after the FLAGS_CLEAR that follows hresetn");
  endtask

  // one context driven to the limit of each statistics field, in three sectors of constant ports
  localparam int SATURATION_CONTEXT = 127;
  localparam int SATURATION_SECTORS [3] = '{70000, 830000, 150000};
  localparam int SATURATION_TARGET [5] = '{32, 14, 5, 2, -1};
  localparam int SATURATION_ALIGN = 64;
  localparam longint COUNT_LIMIT = (64'd1 << 20) - 1;
  localparam longint SUM_LIMIT = (64'd1 << 28) - 1;
  localparam longint SMALL_LIMIT = (64'd1 << 16) - 1;

  task automatic saturate_statistics();
    int values[COEFS];
    logic [31:0] configuration[6];
    maint_result_t result;
    int level;
    int margin;
    int lead;
    longint steps;

    // all decisions 1, every survivor choice 3 and samples on the ML rebuild, so every event has
    // the competitor with bit 2s-3 flipped: type 0, pattern all ones, margin 4 x (sum of g^2) >>> 4
    level = 0;
    margin = 0;
    foreach (SATURATION_TARGET[i]) begin
      level += SATURATION_TARGET[i];
      margin += SATURATION_TARGET[i] * SATURATION_TARGET[i];
    end
    margin = (4 * margin) >>> 4;

    // THR_SMALL 2047 counts every event as small, THR_GRAD -2048 keeps the gradient array out
    configuration = '{32'h0, 32'(SATURATION_ALIGN), 32'd32, 32'h0800_07FF, 32'h0C0C, 32'(SATURATION_TARGET[0])};
    write_configuration(configuration);
    reset_coefs(values);
    for (int i = 0; i < 4; i++) values[EQ_COEFS+i] = SATURATION_TARGET[i+1];
    write_shadows(values);
    maint_ok(OP_SHADOW_COMMIT, 0, '0, result);
    strobe_and_check(values, "target for the saturation sectors");
    maint_ok(OP_STATS_CLEAR_ALL, 0, '0, result);

    lead = 16 + SATURATION_ALIGN;
    steps = 0;
    foreach (SATURATION_SECTORS[n]) begin
      logic [63:0] entry;
      longint count;
      longint total;
      longint small_count;

      for (int c = 0; c < lead + SATURATION_SECTORS[n] + 8; c++) begin
        ch_next();
        eq_raw0 = {8'(level), 8'(level)};
        eq_raw1 = {8'(level), 8'(level)};
        eq_y = {8'(level), 8'(level)};
        det_surv = '1;
        det_best = 4'hF;
        det_dec = 2'b11;
        sec_gate = 1'b1;
        det_valid = (c >= lead && c < lead + SATURATION_SECTORS[n]);
      end
      ch_next();
      ports_quiet();
      ch_wait(SATURATION_ALIGN + 300);
      steps += SATURATION_SECTORS[n];

      count = (steps < COUNT_LIMIT) ? steps : COUNT_LIMIT;
      total = (steps * margin < SUM_LIMIT) ? steps * margin : SUM_LIMIT;
      small_count = (steps < SMALL_LIMIT) ? steps : SMALL_LIMIT;
      maint_ok(OP_STATS_READ, SATURATION_CONTEXT, '0, result);
      entry = {result.rdata1, result.rdata0};
      $display("saturation sector %0d: %0d events, context %0d reads count %0d sum %0d small %0d",
               n, steps, SATURATION_CONTEXT, entry[19:0], entry[47:20], entry[63:48]);
      if (longint'(entry[19:0]) != count || longint'(entry[47:20]) != total || longint'(entry[63:48]) != small_count)
        fail($sformatf("after %0d events of margin %0d, context %0d reads count %0d sum %0d small %0d, expected count %0d sum %0d small %0d",
                       steps, margin, SATURATION_CONTEXT, entry[19:0], entry[47:20], entry[63:48], count, total, small_count));
    end
    if (steps < COUNT_LIMIT) fail("the saturation sectors are too short to reach the count limit");

    for (int number = 0; number < CONTEXTS; number++) begin
      if (number == SATURATION_CONTEXT) continue;
      maint_ok(OP_STATS_READ, number, '0, result);
      if ({result.rdata1, result.rdata0} !== 64'h0) fail($sformatf("context %0d changed by the saturation sectors", number));
    end
  endtask

  // ports of a step on the ML rebuild of SATURATION_TARGET, as in the saturation sectors
  function automatic void drive_ones(int level, int raw0, int raw1, logic [3:0] best);
    eq_raw0 = {8'(raw0), 8'(raw0)};
    eq_raw1 = {8'(raw1), 8'(raw1)};
    eq_y = {8'(level), 8'(level)};
    det_surv = '1;
    det_best = best;
    det_dec = 2'b11;
  endfunction

  function automatic int ones_level();
    int level;
    level = 0;
    foreach (SATURATION_TARGET[i]) level += SATURATION_TARGET[i];
    return level;
  endfunction

  function automatic int ones_margin();
    int margin;
    margin = 0;
    foreach (SATURATION_TARGET[i]) margin += SATURATION_TARGET[i] * SATURATION_TARGET[i];
    return (4 * margin) >>> 4;
  endfunction

  // THR_GRAD one above the margin gives every event the weight 1, EQ_SHIFT 0 adds the sums whole, and
  // with raw samples of 1 and -1 each accumulated event moves reader 0 by +3 and reader 1 by -3
  localparam int ONES_RAW [2] = '{1, -1};
  localparam int ONES_STEP [2] = '{3, -3};

  function automatic void ones_start(output int values[COEFS]);
    for (int j = 0; j < EQ_TAPS; j++) begin
      values[j] = -480 + 7 * j;
      values[EQ_TAPS + j] = 480 - 7 * j;
    end
    for (int i = 0; i < 4; i++) values[EQ_COEFS + i] = SATURATION_TARGET[i + 1];
  endfunction

  function automatic void ones_update(int applied[COEFS], int events, output int values[COEFS]);
    values = applied;
    for (int n = 0; n < EQ_COEFS; n++) begin
      values[n] = applied[n] + ONES_STEP[n / EQ_TAPS] * events;
      if (values[n] > 511) values[n] = 511;
      if (values[n] < -512) values[n] = -512;
    end
  endfunction

  task automatic ones_setup(int values[COEFS], string what);
    logic [31:0] configuration[6];
    maint_result_t result;
    int threshold;
    threshold = ones_margin() + 1;
    configuration = '{32'h1, 32'(SATURATION_ALIGN), 32'd32, {4'h0, 12'(threshold), 4'h0, 12'(threshold)}, 32'h0C00,
                      32'(SATURATION_TARGET[0])};
    write_configuration(configuration);
    write_shadows(values);
    maint_ok(OP_SHADOW_COMMIT, 0, '0, result);
    strobe_and_check(values, what);
    maint_ok(OP_STATS_CLEAR_ALL, 0, '0, result);
    maint_ok(OP_FLAGS_CLEAR, 0, '0, result);
    repeat (4) h_next();
    reg_expect(ADDR_STATUS, 32'h0, (32'h1 << ST_GRAD_OVERRUN) | (32'h1 << ST_STROBE_MISS) | (32'h1 << ST_SHADOW_COMPLETE), what);
  endtask

  // every context but SATURATION_CONTEXT stays 0, and that one holds this many events of the margin
  task automatic expect_ones_counted(longint events, string what);
    maint_result_t result;
    logic [63:0] entry;
    int others;
    others = 0;
    for (int number = 0; number < CONTEXTS; number++) begin
      maint_ok(OP_STATS_READ, number, '0, result);
      entry = {result.rdata1, result.rdata0};
      if (number == SATURATION_CONTEXT) begin
        if (longint'(entry[19:0]) != events || longint'(entry[47:20]) != events * ones_margin() || longint'(entry[63:48]) != events)
          fail($sformatf("%s: context %0d reads count %0d sum %0d small %0d, expected %0d events of margin %0d", what,
                         number, entry[19:0], entry[47:20], entry[63:48], events, ones_margin()));
      end else if (entry !== 64'h0) begin
        others++;
      end
    end
    if (others > 0) fail($sformatf("%s: %0d other contexts counted events", what, others));
  endtask

  task automatic expect_diag(int mismatches, int updates, string what);
    maint_result_t result;
    maint_ok(OP_DIAG_READ, 0, '0, result);
    if (int'(result.rdata0) != mismatches || int'(result.rdata1) != updates)
      fail($sformatf("%s: DIAG_READ gives %0d mismatches and %0d updates, expected %0d and %0d", what,
                     result.rdata0, result.rdata1, mismatches, updates));
  endtask

  // Two sectors with det_valid low for only OVERRUN_GAP cycles between them, so that the second
  // sector's first steps reach the gradient array while the first update runs.
  localparam int OVERRUN_STEPS [2] = '{100, 200};
  localparam int OVERRUN_GAP = 10;
  // in-sector steps of cycles L + 5 to L + 30 after a sector's last in-sector cycle L meet its update
  localparam int UPDATE_FIRST = 5;
  localparam int UPDATE_LAST = 2 * EQ_TAPS + 10;
  localparam int LOAD_DISTANCE = 160;
  // the flag's register, the STATUS synchronizer and one poll, in clk_ch cycles
  localparam int OVERRUN_REACH = 40;

  int phase_cycle = -1;

  task automatic overrun_sectors();
    int start[COEFS];
    int loaded[2][COEFS];
    maint_result_t result;
    logic [31:0] status;
    int first[2];
    int last[2];
    int strobe[2];
    int dropped;
    int updates;
    int cycles;
    int seen;

    ones_start(start);
    ones_setup(start, "coefficients before the short gap");
    maint_ok(OP_DIAG_READ, 0, '0, result);
    updates = int'(result.rdata1);

    first[0] = 16 + SATURATION_ALIGN;
    last[0] = first[0] + OVERRUN_STEPS[0] - 1;
    first[1] = last[0] + OVERRUN_GAP + 1;
    last[1] = first[1] + OVERRUN_STEPS[1] - 1;
    foreach (strobe[k]) strobe[k] = last[k] + LOAD_DISTANCE;
    cycles = strobe[1] + 8;

    // the first strobe falls in the second sector and loads the first update, the second loads the
    // second update, which starts from the first one's values and lacks the steps that met it
    dropped = 0;
    for (int c = first[1]; c <= last[1]; c++) if (c >= last[0] + UPDATE_FIRST && c <= last[0] + UPDATE_LAST) dropped++;
    if (dropped == 0) give_up("no step of the second sector meets the first update");
    if (strobe[0] >= last[1] - 16) give_up("the first strobe after the short gap is not inside the second sector");
    ones_update(start, OVERRUN_STEPS[0], loaded[0]);
    ones_update(loaded[0], OVERRUN_STEPS[1] - dropped, loaded[1]);

    seen = -1;
    fork
      for (int c = 0; c < cycles; c++) begin
        ch_next();
        phase_cycle = c;
        drive_ones(ones_level(), ONES_RAW[0], ONES_RAW[1], 4'h0);
        sec_gate = (c <= last[1] - SATURATION_ALIGN + 8);
        det_valid = (c >= first[0] && c <= last[0]) || (c >= first[1] && c <= last[1]);
        sec_strobe = (c == strobe[0] || c == strobe[1]);
        foreach (strobe[k]) begin
          if (c == strobe[k] + 3) expect_outputs(loaded[k], 1, 0, $sformatf("strobe %0d after the short gap, edge 3", k));
          if (c == strobe[k] + 4) expect_outputs(loaded[k], 1, 1, $sformatf("strobe %0d after the short gap, edge 4", k));
        end
      end
      begin
        wait_status(32'h1 << ST_GRAD_OVERRUN, 32'h1 << ST_GRAD_OVERRUN, 400, "grad_overrun after the short gap", status);
        seen = phase_cycle;
      end
    join
    ch_next();
    ports_quiet();
    $display("short gap of %0d cycles: %0d steps met the update, grad_overrun seen in cycle %0d, %0d after the first of them",
             OVERRUN_GAP, dropped, seen, seen - first[1]);
    if (seen >= 0 && (seen <= first[1] || seen > first[1] + OVERRUN_REACH))
      fail($sformatf("grad_overrun seen in cycle %0d, the first step to meet the update was driven in cycle %0d", seen, first[1]));

    ch_wait(SATURATION_ALIGN + 300);
    reg_expect(ADDR_STATUS, 32'h1 << ST_GRAD_OVERRUN, (32'h1 << ST_GRAD_OVERRUN) | (32'h1 << ST_STROBE_MISS) | (32'h1 << ST_SHADOW_COMPLETE),
               "after the short gap");
    expect_coef_reads(loaded[1], loaded[1], "after the short gap");
    expect_ones_counted(OVERRUN_STEPS[0] + OVERRUN_STEPS[1], "after the short gap");
    expect_diag(OVERRUN_STEPS[0] + OVERRUN_STEPS[1], updates + 2, "after the short gap");

    maint_ok(OP_FLAGS_CLEAR, 0, '0, result);
    repeat (4) h_next();
    reg_expect(ADDR_STATUS, 32'h0, 32'h1 << ST_GRAD_OVERRUN, "grad_overrun after FLAGS_CLEAR");
  endtask

  // The data regions take the decisions of cycles R + 1 to F + A + 128, R being the first cycle of a
  // sector window and F the first cycle after it with sec_gate low. Decisions that start before the
  // window, and a sector whose decisions run on past the tail, break the lead and tail rules on
  // purpose. Only then does a region that stays open while it should be closed show at the ports,
  // as steps counted outside that range or as the event held at the extractor's output when the
  // regions close, counted again while it waits there.
  localparam int OPEN_STEPS = 100;
  localparam int OPEN_RISE = 60;
  localparam int LATE_FALL = 16 + SATURATION_ALIGN + 40;
  localparam int LATE_STEPS = 200;
  localparam int CLOSED_WAIT = 2000;
  localparam int TAIL_CYCLES = 128;

  task automatic closed_regions();
    int start[COEFS];
    maint_result_t result;
    int updates;
    int open_last;
    int counted;
    longint total;

    ones_start(start);
    ones_setup(start, "coefficients before the closed regions");
    maint_ok(OP_DIAG_READ, 0, '0, result);
    updates = int'(result.rdata1);
    ch_wait(SATURATION_ALIGN + 300);

    // Decisions from cycle 0 and a window of ten cycles from OPEN_RISE. The first steps after it are
    // rebuilt from stale samples, so only the sum over all contexts is known.
    for (int c = 0; c < OPEN_STEPS; c++) begin
      ch_next();
      drive_ones(ones_level(), ONES_RAW[0], ONES_RAW[1], 4'h0);
      sec_gate = (c >= OPEN_RISE && c < OPEN_RISE + 10);
      det_valid = 1'b1;
    end
    ch_next();
    ports_quiet();
    ch_wait(SATURATION_ALIGN + 300);
    total = 0;
    for (int number = 0; number < CONTEXTS; number++) begin
      maint_ok(OP_STATS_READ, number, '0, result);
      total += longint'(result.rdata0[19:0]);
    end
    counted = OPEN_STEPS - (OPEN_RISE + 1);
    if (total != counted)
      fail($sformatf("%0d events counted from decisions of cycles 0 to %0d with sec_gate high from cycle %0d, expected %0d",
                     total, OPEN_STEPS - 1, OPEN_RISE, counted));
    maint_ok(OP_STATS_CLEAR_ALL, 0, '0, result);
    maint_ok(OP_FLAGS_CLEAR, 0, '0, result);

    // a legal lead, then decisions for LATE_STEPS cycles after the regions close
    open_last = LATE_FALL + SATURATION_ALIGN + TAIL_CYCLES;
    counted = open_last - (16 + SATURATION_ALIGN) + 1;
    for (int c = 0; c <= open_last + LATE_STEPS; c++) begin
      ch_next();
      drive_ones(ones_level(), ONES_RAW[0], ONES_RAW[1], 4'h0);
      sec_gate = (c < LATE_FALL);
      det_valid = (c >= 16 + SATURATION_ALIGN);
    end
    ch_next();
    ports_quiet();
    ch_wait(CLOSED_WAIT);

    // a window with no decisions opens the regions, and the steps held in them leave
    for (int c = 0; c < 24; c++) begin
      ch_next();
      sec_gate = 1'b1;
    end
    ch_next();
    sec_gate = 1'b0;
    ch_wait(SATURATION_ALIGN + 300);

    expect_ones_counted(counted, "after the decisions past the tail");
    expect_diag(counted, updates + 2, "after the decisions past the tail");
    reg_expect(ADDR_STATUS, 32'h0, 32'h1 << ST_GRAD_OVERRUN, "after the decisions past the tail");
  endtask

  // tests
  initial begin
    string load;
    string override;
    int passes;
    int activity [2];
    bit finish [2];

    void'($value$plusargs("test=%s", test_name));
    $display("test %s, clk_ch period %0.3f ns", test_name, period_ns);
    load = "";
    passes = 1;
    activity = '{BUS_MONITOR, BUS_MONITOR};
    finish = '{1, 1};
    case (test_name)
      "workload": begin
        load = "workload";
        activity[0] = BUS_QUIET;
      end
      "reset_ch": begin
        load = "short";
        passes = 2;
        activity[0] = BUS_RESET_CH;
        finish[0] = 0;
      end
      "reset_h": begin
        load = "short";
        passes = 2;
        activity[0] = BUS_RESET_H;
        finish[0] = 0;
      end
      "stats_rmw": begin
        load = "hotctx";
        passes = 2;
        activity = '{BUS_STATS, BUS_STATS};
      end
      "gaps", "lead", "freeze", "limits": load = test_name;
      "delays": load = "delays_long";
      "reset_short": test_reset_short();
      "idle_ahb": test_idle_ahb();
      default: fail({"unknown test ", test_name});
    endcase
    if ($value$plusargs("case=%s", override)) load = override;

    if (load != "") begin
      load_case(load);
      find_busy_window();
      find_hot_context();
      for (int p = 0; p < passes; p++) begin
        if (p > 0) $display("pass %0d of case %s", p + 1, load);
        loose_context = -1;
        post_total = 0;
        if (test_name == "stats_rmw") begin
          // reads alone in the first pass, a clear and a read in the second
          post_total = (p == 0) ? 4 : 2;
          for (int i = 0; i < post_total; i++) begin
            post_op[i] = (p == 1 && i == 0) ? OP_STATS_CLEAR : OP_STATS_READ;
            post_low[i] = hot_post_cycle(i + 1, post_total + 1);
          end
          if (p == 1) loose_context = hot_context;
        end
        case_setup();
        stimulus_pass(activity[p]);
        if (finish[p]) case_finish(test_name == "workload");
        if (test_name == "stats_rmw") begin
          if (p == 0) check_posted_reads();
          else check_cleared_context();
        end
      end
    end
    if (test_name == "gaps") overrun_sectors();
    if (test_name == "lead") closed_regions();
    if (test_name == "limits") saturate_statistics();
    finish_run();
  end

endmodule

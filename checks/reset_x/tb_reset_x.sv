module tb_reset_x #(
  parameter int EQ_TAPS = 10
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_HCLK_CYCLES = 32;
  localparam int SETTLE_HCLK_CYCLES = 64;
  localparam int TAIL_HCLK_CYCLES = 64;
  localparam int REPORT_LIMIT = 8;
  localparam logic [11:0] LAST_REGISTER = 12'h02C;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_MAINT_CMD = 12'h020;
  localparam logic [11:0] ADDR_MAINT_RDATA0 = 12'h028;
  localparam logic [11:0] ADDR_MAINT_RDATA1 = 12'h02C;
  localparam logic [3:0] OP_COEF_READ = 4'd4;
  localparam logic [3:0] OP_DIAG_READ = 4'd8;
  localparam int POLL_LIMIT = 256;

  // clocks
  logic clk_ch = 1'b0;
  logic hclk = 1'b0;
  logic scan_clk = 1'b0;

  always #0.4705 clk_ch = ~clk_ch;
  always #2.0 hclk = ~hclk;
  always #5.0 scan_clk = ~scan_clk;

  // inputs
  logic         rst_ch_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = '0;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd2;
  logic [31:0]  hwdata = '0;

  // outputs
  logic [15:0]  scan_out;
  logic [31:0]  det_tgt;
  logic [2*EQ_TAPS*10-1:0] eq_coef;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;

  dugong_tae #(
    .EQ_TAPS(EQ_TAPS)
  ) dut (
    .clk_ch    (clk_ch),
    .scan_clk  (scan_clk),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (16'd0),
    .scan_out  (scan_out),
    .det_valid (1'b0),
    .det_dec   (2'd0),
    .det_surv  (32'd0),
    .det_best  (4'd0),
    .det_tgt   (det_tgt),
    .eq_raw0   (16'd0),
    .eq_raw1   (16'd0),
    .eq_y      (16'd0),
    .eq_coef   (eq_coef),
    .rst_ch_n  (rst_ch_n),
    .sec_gate  (1'b0),
    .sec_strobe(1'b0),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hburst    (3'd0),
    .hprot     (4'd0),
    .hwdata    (hwdata),
    .hready    (1'b1),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp)
  );

  // sampling after release
  logic released = 1'b0;
  int   samples = 0;
  int   unknown = 0;
  int   reads = 0;
  int   failures = 0;

  // narrower outputs are zero-extended, so only their own bits can be unknown
  task automatic note(string name, logic [255:0] value);
    int bits = 0;
    samples++;
    if (!$isunknown(value)) begin
      return;
    end
    for (int i = 0; i < 256; i++) begin
      bits += $isunknown(value[i]);
    end
    unknown++;
    if (unknown <= REPORT_LIMIT) begin
      $display("reset_x: %0d bits of %s unknown at %0.3f ns", bits, name, $realtime);
    end
  endtask

  always @(negedge clk_ch) begin
    if (released) begin
      note("det_tgt", 256'(det_tgt));
      note("eq_coef", 256'(eq_coef));
    end
  end

  always @(negedge hclk) begin
    if (released) begin
      note("hrdata", 256'(hrdata));
      note("hreadyout", 256'(hreadyout));
      note("hresp", 256'(hresp));
      note("scan_out", 256'(scan_out));
    end
  end

  // one single read, inputs driven on the falling edge
  task automatic bus_read(logic [11:0] address, output logic [31:0] value);
    @(negedge hclk);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = 1'b0;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    while (hreadyout !== 1'b1) begin
      @(negedge hclk);
    end
    value = hrdata;
    reads++;
  endtask

  // one single write, with the data phase held until the slave is ready
  task automatic bus_write(logic [11:0] address, logic [31:0] data);
    @(negedge hclk);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = 1'b1;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = data;
    while (hreadyout !== 1'b1) begin
      @(negedge hclk);
    end
    if (hresp !== 1'b0) begin
      $display("reset_x: write of %h to %h refused", data, address);
      failures++;
    end
  endtask

  // a maintenance read: the command, STATUS until maint_done, then the result words
  task automatic maint_read(logic [3:0] op, int index);
    logic [31:0] value;
    int polls = 0;
    bus_write(ADDR_MAINT_CMD, {15'd0, 9'(index), 4'd0, op});
    do begin
      bus_read(ADDR_STATUS, value);
      polls++;
    end while (value[2] !== 1'b0 && polls < POLL_LIMIT);
    if (value[3] !== 1'b1) begin
      $display("reset_x: maintenance op %0d index %0d did not complete, STATUS %h", op, index, value);
      failures++;
    end
    bus_read(ADDR_MAINT_RDATA0, value);
    bus_read(ADDR_MAINT_RDATA1, value);
  endtask

  initial begin
    logic [31:0] value;

    repeat (RESET_HCLK_CYCLES) @(posedge hclk);
    #0.5;
    hresetn = 1'b1;
    rst_ch_n = 1'b1;
    released = 1'b1;

    repeat (SETTLE_HCLK_CYCLES) @(posedge hclk);
    for (logic [11:0] address = 12'h000; address <= LAST_REGISTER; address += 12'h004) begin
      bus_read(address, value);
      if (address == 12'h008) begin
        $display("reset_x: STATUS reads %h", value);
      end
    end

    // diagnostics and coefficients through the maintenance port
    maint_read(OP_DIAG_READ, 0);
    for (int index = 0; index < 2 * EQ_TAPS + 4; index++) begin
      maint_read(OP_COEF_READ, index);
    end
    repeat (TAIL_HCLK_CYCLES) @(posedge hclk);

    if (unknown == 0 && failures == 0) begin
      $display("reset_x: passed, 0 of %0d output samples hold X or Z, %0d register reads", samples, reads);
    end else begin
      $display("reset_x: FAILED, %0d of %0d output samples hold X or Z, %0d maintenance faults", unknown, samples, failures);
      $error("outputs unknown after reset");
    end
    $finish;
  end

endmodule

module tb_scan_shift;

  timeunit 1ns;
  timeprecision 10ps;

  int cycles = 1024;

  logic        scan_clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // shift mode: both clock multiplexers on scan_clk, every gate held open, functional inputs at 0
  dugong_tae dut (
    .clk_ch    (1'b0),
    .scan_clk  (scan_clk),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .det_valid (1'b0),
    .det_dec   (2'd0),
    .det_surv  (32'd0),
    .det_best  (4'd0),
    .det_tgt   (),
    .eq_raw0   (16'd0),
    .eq_raw1   (16'd0),
    .eq_y      (16'd0),
    .eq_coef   (),
    .rst_ch_n  (1'b0),
    .sec_gate  (1'b0),
    .sec_strobe(1'b0),
    .hclk      (1'b0),
    .hresetn   (1'b0),
    .hsel      (1'b0),
    .haddr     (12'd0),
    .htrans    (2'd0),
    .hwrite    (1'b0),
    .hsize     (3'd0),
    .hburst    (3'd0),
    .hprot     (4'd0),
    .hwdata    (32'd0),
    .hready    (1'b1),
    .hrdata    (),
    .hreadyout (),
    .hresp     ()
  );

  // a random bit for every chain and cycle, with scan_out read just before the rising edge
  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = 16'($urandom);
      #4.0;
      $display("shift %0d %b %b", cycle, scan_in, scan_out);
      #1.0;
      scan_clk = 1'b1;
      #5.0;
      scan_clk = 1'b0;
    end
    $finish;
  end

endmodule

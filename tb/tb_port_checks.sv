module tb_port_checks
  import tb_tae_pkg::*;
(
  input  logic                  clk_ch,
  input  logic                  rst_ch_n,
  input  logic                  sec_strobe,
  input  logic [EQ_COEFS*10-1:0] eq_coef,
  input  logic [31:0]           det_tgt,
  input  logic                  hclk,
  input  logic                  hresetn,
  input  logic                  hsel,
  input  logic [11:0]           haddr,
  input  logic [1:0]            htrans,
  input  logic                  hwrite,
  input  logic [2:0]            hsize,
  input  logic                  hready,
  input  logic [31:0]           hrdata,
  input  logic                  hreadyout,
  input  logic                  hresp,
  output int                    failures
);

  timeunit 1ns;
  timeprecision 1ps;

  // Both domains are sampled on the falling edge, where the bench's inputs (driven just after the
  // rising edge) and the design's registered outputs are settled.

  int reported = 0;

  initial failures = 0;

  function automatic void complain(string message);
    failures++;
    reported++;
    if (reported <= 20) $display("ERROR %0.3f ns: port rule: %s", $realtime, message);
  endfunction

  // channel side
  bit                    ch_armed = 0;
  bit                    ch_seen_reset = 0;
  int                    reset_grace = 0;
  logic [3:0]            strobe_history = '0;
  logic [EQ_COEFS*10-1:0] coef_last = '0;
  logic [31:0]           tgt_last = '0;

  always @(negedge rst_ch_n) begin
    ch_seen_reset = 1;
    reset_grace = 16;
  end

  always @(posedge rst_ch_n) begin
    reset_grace = 16;
  end

  always @(negedge clk_ch) begin
    if (!rst_ch_n) begin
      ch_seen_reset = 1;
      reset_grace = 16;
    end

    if (ch_armed) begin
      a_coef_known: assert (!$isunknown(eq_coef))
        else complain("eq_coef is unknown after reset");
      a_tgt_known: assert (!$isunknown(det_tgt))
        else complain("det_tgt is unknown after reset");

      // eq_coef moves two edges after the strobe edge, det_tgt three, or in a reset
      a_coef_timing: assert (eq_coef === coef_last || strobe_history[2] || reset_grace > 0)
        else complain("eq_coef changed without a strobe two edges before");
      a_tgt_timing: assert (det_tgt === tgt_last || strobe_history[3] || reset_grace > 0)
        else complain("det_tgt changed without a strobe three edges before");
    end

    if (reset_grace > 0) reset_grace--;
    if (ch_seen_reset && rst_ch_n && reset_grace == 0) ch_armed = 1;
    strobe_history = {strobe_history[2:0], sec_strobe};
    coef_last = eq_coef;
    tgt_last = det_tgt;
  end

  // bus side
  bit         bus_live = 0;
  bit         was_reset = 0;
  bit         phase_open = 0;
  bit         phase_write = 0;
  logic [11:0] phase_addr = '0;
  bit         error_first = 0;
  int         cmd_waits = 0;

  always @(negedge hclk) begin
    if (bus_live && was_reset) begin
      a_reset_ready: assert (hreadyout === 1'b1 && hresp === 1'b0)
        else complain("hreadyout/hresp not OKAY in the first cycle after hresetn");
    end else if (bus_live) begin
      a_bus_known: assert (!$isunknown({hreadyout, hresp}))
        else complain("hreadyout or hresp unknown");
      a_idle_okay: assert (phase_open || (hreadyout === 1'b1 && hresp === 1'b0))
        else complain("wait or ERROR with no transfer in its data phase");
      a_error_second: assert (!error_first || (hresp === 1'b1 && hreadyout === 1'b1))
        else complain("ERROR response not held high with hreadyout in its second cycle");
      a_error_first: assert (!(hresp === 1'b1 && hreadyout === 1'b1) || error_first)
        else complain("ERROR response completed without its first cycle");
      a_wait_config: assert (!(hreadyout === 1'b0 && hresp === 1'b0) || (phase_write && (is_config(phase_addr) || phase_addr == 12'h020)))
        else complain($sformatf("wait state on a transfer other than a configuration or MAINT_CMD write (0x%03h)", phase_addr));
      a_wait_cmd: assert (!(phase_open && phase_write && phase_addr == 12'h020 && hreadyout === 1'b1 && hresp === 1'b0) || cmd_waits == 1)
        else complain($sformatf("MAINT_CMD write completed after %0d wait states, not one", cmd_waits));
      a_read_known: assert (!(phase_open && !phase_write && hreadyout === 1'b1 && hresp === 1'b0) || !$isunknown(hrdata))
        else complain("hrdata unknown at the end of a read");
    end

    // state for the next cycle
    if (!phase_open || hreadyout === 1'b1) cmd_waits = 0;
    else cmd_waits++;
    error_first = bus_live && !was_reset && hresp === 1'b1 && hreadyout === 1'b0;
    if (hreadyout === 1'b1) phase_open = 0;
    if (hready === 1'b1 && hsel === 1'b1 && htrans[1] === 1'b1) begin
      phase_open = 1;
      phase_write = hwrite;
      phase_addr = haddr;
    end
    was_reset = !hresetn;
    if (!hresetn) begin
      bus_live = 1;
      phase_open = 0;
      error_first = 0;
    end
  end

  a_error_pair: assert property (@(negedge hclk) disable iff (!hresetn || !bus_live)
                                 (hresp && !hreadyout) |=> (hresp && hreadyout))
    else complain("ERROR response is not two cycles long");

endmodule

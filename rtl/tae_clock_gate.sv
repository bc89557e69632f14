module tae_clock_gate (
  input  logic clk,
  input  logic en_d,
  input  logic test_en,
  output logic gclk,
  output logic ran
);

  logic en_q;

  // enable register on the ungated trunk, beside the gate
  always_ff @(posedge clk) begin
    en_q <= en_d;
  end

  // the gated clock passed the last edge
  always_ff @(posedge clk) begin
    ran <= en_q | test_en;
  end

  ICGx2_ASAP7_75t_L u_icg (
    .CLK (clk),
    .ENA (en_q),
    .SE  (test_en),
    .GCLK(gclk)
  );

endmodule

module tae_detport (
  input  logic        clk,
  input  logic        rst,
  input  logic        det_valid,
  input  logic [1:0]  det_dec,
  input  logic [31:0] det_surv,
  input  logic [3:0]  det_best,
  input  logic [31:0] tgt_in,
  output logic [31:0] det_tgt,
  output logic        valid_q,
  output logic [1:0]  dec_q,
  output logic [31:0] surv_q,
  output logic [3:0]  best_q
);

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
      dec_q   <= '0;
      surv_q  <= '0;
      best_q  <= '0;
      det_tgt <= '0;
    end else begin
      valid_q <= det_valid;
      dec_q   <= det_dec;
      surv_q  <= det_surv;
      best_q  <= det_best;
      det_tgt <= tgt_in;
    end
  end

endmodule

module tae_extract_trace (
  input  logic            clk,
  input  logic [31:0]     surv,
  input  logic [1:0]      head,
  output logic [3:0][9:0] tail
);

  // traced bits of the last five survivor words for every state, oldest in bit 0
  logic [15:0][9:0] path;

  // register exchange, one survivor word a clock
  always_ff @(posedge clk) begin
    for (int state = 0; state < 16; state++) begin
      path[state] <= {surv[2*state +: 2], path[(state % 4) * 4 + int'(surv[2*state +: 2])][9:2]};
    end
  end

  // predecessors {head, j} of the step
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      tail[j] = path[int'(head) * 4 + j];
    end
  end

endmodule

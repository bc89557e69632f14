module tae_grad_lane #(
  parameter int TERMS     = 12,
  parameter int WIDTH     = 8,
  parameter int SUM_WIDTH = 12
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic [TERMS*WIDTH-1:0] term,
  input  logic [TERMS-1:0]       pos,
  input  logic [TERMS-1:0]       neg,
  input  logic [4:0]             carry,
  input  logic [7:0]             weight,
  input  logic                   add,
  input  logic                   clear,
  output logic [31:0]            acc
);

  localparam int PRODUCT_WIDTH = SUM_WIDTH + 8;

  logic [TERMS*WIDTH-1:0]           chosen;
  logic [SUM_WIDTH-1:0]             sum;
  logic [SUM_WIDTH-1:0]             sum_q;
  logic signed [PRODUCT_WIDTH-1:0]  product;
  logic [PRODUCT_WIDTH-1:0]         product_q;
  logic [32:0]                      total;

  // a negative term enters inverted, and its +1 arrives through carry
  for (genvar i = 0; i < TERMS; i++) begin : g_term
    assign chosen[i*WIDTH +: WIDTH] = (term[i*WIDTH +: WIDTH] & {WIDTH{pos[i]}})
                                    | (~term[i*WIDTH +: WIDTH] & {WIDTH{neg[i]}});
  end

  always_comb begin
    sum = SUM_WIDTH'(carry);
    for (int i = 0; i < TERMS; i++) begin
      sum = sum + {{(SUM_WIDTH-WIDTH){chosen[i*WIDTH+WIDTH-1]}}, chosen[i*WIDTH +: WIDTH]};
    end
  end

  // window sum
  always_ff @(posedge clk) begin
    sum_q <= sum;
  end

  // weighting
  assign product = $signed(sum_q) * $signed({1'b0, weight});

  always_ff @(posedge clk) begin
    product_q <= product;
  end

  // saturating accumulate, a read clears
  assign total = {acc[31], acc} + {{(33-PRODUCT_WIDTH){product_q[PRODUCT_WIDTH-1]}}, product_q};

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      acc <= '0;
    end else if (add) begin
      if (total[32] != total[31]) begin
        acc <= {total[32], {31{~total[32]}}};
      end else begin
        acc <= total[31:0];
      end
    end
  end

endmodule

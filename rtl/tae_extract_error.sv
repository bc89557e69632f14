module tae_extract_error #(
  parameter int COUNT = 12
) (
  input  logic                  clk,
  input  logic [COUNT+3:0]      bits,
  input  logic [COUNT-1:0][7:0] samples,
  input  logic [4:0][7:0]       taps,
  output logic [COUNT-1:0][10:0] error_full,
  output logic [COUNT-1:0][8:0]  error,
  output logic [COUNT-1:0][15:0] square
);

  logic [COUNT-1:0][10:0] error_sum;
  logic [COUNT-1:0][8:0]  error_clamped;
  logic [COUNT-1:0][15:0] square_next;

  // y - r as a sum of offset-binary bytes: a tap adds g for a(k) = -1 and ~g + 1 for a(k) = +1,
  // and 1280 takes back the offsets of the six sign bits modulo 2^11
  always_comb begin
    for (int i = 0; i < COUNT; i++) begin
      error_sum[i] = 11'd1280 + {3'd0, samples[i] ^ 8'h80};
      for (int t = 0; t < 5; t++) begin
        error_sum[i] = error_sum[i] + {3'd0, taps[t] ^ {~bits[i+4-t], {7{bits[i+4-t]}}}} + 11'(bits[i+4-t]);
      end
    end
  end

  always_ff @(posedge clk) begin
    error_full <= error_sum;
  end

  // clamp to +-255, and square the value where it is inside that range
  always_comb begin
    for (int i = 0; i < COUNT; i++) begin
      error_clamped[i] = clamp_error(error_full[i]);
      square_next[i] = square_error(error_full[i]);
    end
  end

  always_ff @(posedge clk) begin
    error <= error_clamped;
    square <= square_next;
  end

  function automatic logic in_range(input logic [10:0] value);
    return value[10:8] == 3'b000 || (value[10:8] == 3'b111 && value[7:0] != 8'd0);
  endfunction

  function automatic logic [8:0] clamp_error(input logic [10:0] value);
    if (in_range(value)) begin
      return value[8:0];
    end
    return value[10] ? 9'h101 : 9'h0ff;
  endfunction

  function automatic logic [15:0] square_error(input logic [10:0] value);
    logic signed [17:0] wide;
    logic signed [17:0] product;
    wide = 18'($signed(value[8:0]));
    product = wide * wide;
    return in_range(value) ? product[15:0] : 16'd65025;
  endfunction

endmodule

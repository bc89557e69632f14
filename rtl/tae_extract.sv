module tae_extract (
  input  logic         clk,
  input  logic         rst,
  input  logic         valid_q,
  input  logic [1:0]   dec_q,
  input  logic [31:0]  surv_d,
  input  logic [3:0]   best_d,
  input  logic [15:0]  y_d,
  input  logic [15:0]  x0_d,
  input  logic [15:0]  x1_d,
  input  logic [31:0]  tgt_applied,
  input  logic [7:0]   tgt_main,
  output logic         ev_insec,
  output logic [1:0]   ev_type,
  output logic [6:0]   ev_pattern,
  output logic [11:0]  ev_margin,
  output logic [23:0]  ev_sgn,
  output logic [107:0] ev_e_ml,
  output logic [107:0] ev_e_c,
  output logic [15:0]  ev_b_ml,
  output logic [15:0]  ev_b_c,
  output logic [15:0]  ev_x0,
  output logic [15:0]  ev_x1,
  output logic         ev_best_miss
);

  // a suffix _sN holds the step N edges after its inputs, and the event leaves at N = 5

  logic [13:0]            dec_hist;
  logic                   valid_prev;
  logic [15:0]            ml_bits;
  logic [3:0]             ml_state;
  logic [1:0]             ml_pred;
  logic                   rise;
  logic [3:0][9:0]        traced;
  logic [2:0][11:0]       comp_bits;
  logic [5:0][15:0]       samples;
  logic [11:0][7:0]       window;
  logic [4:0][7:0]        taps;
  logic [3:0]             insec_pipe;
  logic [3:0]             miss_pipe;
  logic [1:0][31:0]       raw_pipe;

  logic [15:0]            ml_bits_s1;
  logic [2:0][11:0]       comp_bits_s1;
  logic [3:0][15:0]       path_bits;
  logic [2:0][1:0]        type_next;

  logic [3:0][10:0][10:0] error_full;
  logic [3:0][10:0][8:0]  error;
  logic [3:0][10:0][15:0] square;
  logic [1:0][10:0]       last_full;
  logic [1:0][8:0]        last_error;
  logic [1:0][15:0]       last_square;

  logic [15:0]            ml_bits_s2;
  logic [2:0][11:0]       comp_bits_s2;
  logic [2:0][1:0]        type_s2;
  logic [2:0][23:0]       sign_next;

  logic [15:0]            ml_bits_s3;
  logic [2:0][11:0]       comp_bits_s3;
  logic [2:0][1:0]        type_s3;
  logic [2:0][23:0]       sign_s3;
  logic [3:0]             last_select;
  logic [3:0][19:0]       distance_next;

  logic [15:0]            ml_bits_s4;
  logic [2:0][11:0]       comp_bits_s4;
  logic [2:0][1:0]        type_s4;
  logic [2:0][23:0]       sign_s4;
  logic [3:0][98:0]       error_s4;
  logic [1:0][8:0]        last_error_s4;
  logic [3:0][19:0]       distance_s4;
  logic [2:0][11:0]       margin;
  logic [1:0]             choice;
  logic [11:0]            chosen_bits;

  // ml path from the decisions of steps s-7 to s
  assign ml_bits = {dec_q, dec_hist};
  assign ml_state = ml_bits[15:12];
  assign ml_pred = ml_bits[11:10];
  assign rise = valid_q & ~valid_prev;

  always_ff @(posedge clk) begin
    dec_hist <= ml_bits[15:2];
  end

  // competitors: the three predecessors other than the ml one, in ascending order
  tae_extract_trace u_trace (
    .clk (clk),
    .surv(surv_d),
    .head(ml_state[1:0]),
    .tail(traced)
  );

  always_comb begin
    for (int slot = 0; slot < 3; slot++) begin
      logic [1:0] pred;
      pred = 2'(slot) + 2'(slot >= int'(ml_pred));
      comp_bits[slot] = {pred, traced[pred]};
    end
  end

  // flags and target latch
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_prev <= 1'b0;
      insec_pipe <= '0;
      miss_pipe <= '0;
      ev_insec <= 1'b0;
      ev_best_miss <= 1'b0;
      taps <= {32'd0, 8'd32};
    end else begin
      valid_prev <= valid_q;
      insec_pipe <= {insec_pipe[2:0], valid_q};
      miss_pipe <= {miss_pipe[2:0], valid_q & (best_d != ml_state)};
      ev_insec <= insec_pipe[3];
      ev_best_miss <= miss_pipe[3];
      if (rise) begin
        taps <= {tgt_applied, tgt_main};
      end
    end
  end

  // sample window of steps s-5 to s, oldest sample in byte 0
  always_ff @(posedge clk) begin
    samples <= {y_d, samples[5:1]};
  end

  assign window = samples;

  // raw samples of step s+3 leave with step s
  always_ff @(posedge clk) begin
    raw_pipe <= {raw_pipe[0], x1_d, x0_d};
  end

  assign ev_x0 = raw_pipe[1][15:0];
  assign ev_x1 = raw_pipe[1][31:16];

  // stage 1
  always_ff @(posedge clk) begin
    ml_bits_s1 <= ml_bits;
    comp_bits_s1 <= comp_bits;
  end

  assign path_bits[0] = ml_bits_s1;

  for (genvar slot = 0; slot < 3; slot++) begin : g_slot
    assign path_bits[slot+1] = {ml_bits_s1[15:12], comp_bits_s1[slot]};
    assign type_next[slot] = event_type(ml_bits_s1[11:4] ^ comp_bits_s1[slot][11:4]);
  end

  // stages 1 and 2: errors and squares of window positions 0 to 10 of every path
  for (genvar p = 0; p < 4; p++) begin : g_path
    tae_extract_error #(
      .COUNT(11)
    ) u_error (
      .clk       (clk),
      .bits      (path_bits[p][14:0]),
      .samples   (window[10:0]),
      .taps      (taps),
      .error_full(error_full[p]),
      .error     (error[p]),
      .square    (square[p])
    );
  end

  // position 11 depends on bit 11 alone, so two values serve all four paths
  for (genvar b = 0; b < 2; b++) begin : g_last
    tae_extract_error #(
      .COUNT(1)
    ) u_error (
      .clk       (clk),
      .bits      ({ml_bits_s1[15:12], 1'(b)}),
      .samples   (window[11]),
      .taps      (taps),
      .error_full(last_full[b]),
      .error     (last_error[b]),
      .square    (last_square[b])
    );
  end

  // stage 2: signs of r_ml - r_c = e_c - e_ml before clamping
  always_ff @(posedge clk) begin
    ml_bits_s2 <= ml_bits_s1;
    comp_bits_s2 <= comp_bits_s1;
    type_s2 <= type_next;
  end

  always_comb begin
    logic last_greater;
    logic last_equal;
    last_greater = $signed(last_full[1]) > $signed(last_full[0]);
    last_equal = last_full[1] == last_full[0];
    for (int slot = 0; slot < 3; slot++) begin
      for (int i = 0; i < 11; i++) begin
        logic greater;
        logic equal;
        greater = $signed(error_full[slot+1][i]) > $signed(error_full[0][i]);
        equal = error_full[slot+1][i] == error_full[0][i];
        sign_next[slot][2*i +: 2] = {~equal & ~greater, ~equal};
      end
      if (comp_bits_s2[slot][11] == ml_bits_s2[11] || last_equal) begin
        sign_next[slot][23:22] = 2'b00;
      end else if (comp_bits_s2[slot][11] ^ last_greater) begin
        sign_next[slot][23:22] = 2'b11;
      end else begin
        sign_next[slot][23:22] = 2'b01;
      end
    end
  end

  // stage 3: distances
  always_ff @(posedge clk) begin
    ml_bits_s3 <= ml_bits_s2;
    comp_bits_s3 <= comp_bits_s2;
    type_s3 <= type_s2;
    sign_s3 <= sign_next;
  end

  assign last_select = {comp_bits_s3[2][11], comp_bits_s3[1][11], comp_bits_s3[0][11], ml_bits_s3[11]};

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      distance_next[p] = 20'(last_square[last_select[p]]);
      for (int i = 0; i < 11; i++) begin
        distance_next[p] = distance_next[p] + 20'(square[p][i]);
      end
    end
  end

  // stage 4: margins, smallest margin with the lower slot on a tie
  always_ff @(posedge clk) begin
    ml_bits_s4 <= ml_bits_s3;
    comp_bits_s4 <= comp_bits_s3;
    type_s4 <= type_s3;
    sign_s4 <= sign_s3;
    error_s4 <= error;
    last_error_s4 <= last_error;
    distance_s4 <= distance_next;
  end

  always_comb begin
    for (int slot = 0; slot < 3; slot++) begin
      logic [20:0] difference;
      difference = {1'b0, distance_s4[slot+1]} - {1'b0, distance_s4[0]};
      if (difference[20:15] == '0 || difference[20:15] == '1) begin
        margin[slot] = difference[15:4];
      end else begin
        margin[slot] = {difference[20], {11{~difference[20]}}};
      end
    end
  end

  always_comb begin
    if ($signed(margin[0]) <= $signed(margin[1]) && $signed(margin[0]) <= $signed(margin[2])) begin
      choice = 2'd0;
    end else if ($signed(margin[1]) <= $signed(margin[2])) begin
      choice = 2'd1;
    end else begin
      choice = 2'd2;
    end
  end

  assign chosen_bits = comp_bits_s4[choice];

  // stage 5: event
  always_ff @(posedge clk) begin
    ev_margin <= margin[choice];
    ev_type <= type_s4[choice];
    ev_pattern <= (chosen_bits[11] ^ ml_bits_s4[11]) ? ml_bits_s4[14:8] : ml_bits_s4[13:7];
    ev_sgn <= sign_s4[choice];
    ev_e_ml <= {last_error_s4[ml_bits_s4[11]], error_s4[0]};
    ev_e_c <= {last_error_s4[chosen_bits[11]], error_s4[choice+1]};
    ev_b_ml <= ml_bits_s4;
    ev_b_c <= {ml_bits_s4[15:12], chosen_bits};
  end

  // 0: one bit, 1: two adjacent bits, 2: three or more in one run, 3: any other
  function automatic logic [1:0] event_type(input logic [7:0] diff);
    logic [3:0] count;
    logic [8:0] lowest;
    logic       run;
    count = '0;
    for (int i = 0; i < 8; i++) begin
      count = count + 4'(diff[i]);
    end
    lowest = {1'b0, diff & (~diff + 8'd1)};
    run = ((({1'b0, diff} + lowest) & {1'b0, diff}) == 9'd0);
    if (count == 4'd1) begin
      return 2'd0;
    end
    if (count == 4'd2 && run) begin
      return 2'd1;
    end
    if (count >= 4'd3 && run) begin
      return 2'd2;
    end
    return 2'd3;
  endfunction

endmodule

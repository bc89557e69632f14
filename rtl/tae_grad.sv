module tae_grad #(
  parameter int EQ_TAPS = 10
) (
  input  logic         clk,
  input  logic         rst,
  input  logic [11:0]  thr_grad,
  input  logic         upd_busy,
  input  logic         ev_insec,
  input  logic [11:0]  ev_margin,
  input  logic [23:0]  ev_sgn,
  input  logic [107:0] ev_e_ml,
  input  logic [107:0] ev_e_c,
  input  logic [15:0]  ev_b_ml,
  input  logic [15:0]  ev_b_c,
  input  logic [15:0]  ev_x0,
  input  logic [15:0]  ev_x1,
  input  logic         rd_en,
  input  logic [4:0]   rd_idx,
  output logic [31:0]  rd_data,
  output logic         sector_end,
  output logic         overrun
);

  localparam int CUR     = EQ_TAPS / 2;
  localparam int NUM_EQ  = 2 * EQ_TAPS;
  localparam int NUM_ACC = NUM_EQ + 4;
  // steps s+3 back to the oldest that tap EQ_TAPS-1 reaches from window position 2s-10
  localparam int DEPTH   = (16 - CUR + EQ_TAPS) / 2 + 1;

  logic [15:0]        x_hist [2][DEPTH];
  logic [7:0]         x_line [2][2*DEPTH];
  logic signed [12:0] headroom;
  logic               below;
  logic [7:0]         weight;
  logic [11:0]        sgn_pos;
  logic [11:0]        sgn_neg;
  logic [4:0]         sgn_neg_count;

  logic               take_event;
  logic               take_sum;
  logic               take_product;
  logic               insec_event;
  logic               insec_sum;
  logic               insec_product;
  logic [7:0]         weight_event;
  logic [7:0]         weight_sum;
  logic [11:0]        pos_event;
  logic [11:0]        neg_event;
  logic [4:0]         neg_count_event;
  logic [107:0]       e_ml_event;
  logic [107:0]       e_c_event;
  logic [14:0]        b_ml_event;
  logic [14:0]        b_c_event;

  logic [31:0]        acc [NUM_ACC];
  logic [31:0]        acc_word [32];

  // threshold, weight and sign decode
  assign headroom = $signed({thr_grad[11], thr_grad}) - $signed({ev_margin[11], ev_margin});
  assign below    = !headroom[12] && headroom != 13'sd0;
  assign weight   = (headroom[11:8] != 4'd0) ? 8'hff : headroom[7:0];

  always_comb begin
    sgn_neg_count = '0;
    for (int i = 0; i < 12; i++) begin
      sgn_pos[i]    = ev_sgn[2*i] & ~ev_sgn[2*i+1];
      sgn_neg[i]    = ev_sgn[2*i] & ev_sgn[2*i+1];
      sgn_neg_count = sgn_neg_count + 5'(sgn_neg[i]);
    end
  end

  // event registers
  always_ff @(posedge clk) begin
    weight_event    <= weight;
    weight_sum      <= weight_event;
    pos_event       <= sgn_pos;
    neg_event       <= sgn_neg;
    neg_count_event <= sgn_neg_count;
    e_ml_event      <= ev_e_ml;
    e_c_event       <= ev_e_c;
    b_ml_event      <= ev_b_ml[14:0];
    b_c_event       <= ev_b_c[14:0];
  end

  // event flags along the pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      take_event    <= 1'b0;
      take_sum      <= 1'b0;
      take_product  <= 1'b0;
      insec_event   <= 1'b0;
      insec_sum     <= 1'b0;
      insec_product <= 1'b0;
      overrun       <= 1'b0;
      sector_end    <= 1'b0;
    end else begin
      take_event    <= ev_insec & below & ~upd_busy;
      take_sum      <= take_event;
      take_product  <= take_sum;
      insec_event   <= ev_insec;
      insec_sum     <= insec_event;
      insec_product <= insec_sum;
      overrun       <= ev_insec & upd_busy;
      sector_end    <= insec_product & ~insec_sum;
    end
  end

  // raw sample history
  always_ff @(posedge clk) begin
    x_hist[0][0] <= ev_x0;
    x_hist[1][0] <= ev_x1;
    for (int n = 1; n < DEPTH; n++) begin
      x_hist[0][n] <= x_hist[0][n-1];
      x_hist[1][n] <= x_hist[1][n-1];
    end
  end

  // sample line of the registered event, newest position 2s+7 first
  always_comb begin
    for (int n = 0; n < DEPTH; n++) begin
      for (int q = 0; q < 2; q++) begin
        x_line[q][2*n]   = x_hist[q][n][15:8];
        x_line[q][2*n+1] = x_hist[q][n][7:0];
      end
    end
  end

  // equalizer lanes
  for (genvar q = 0; q < 2; q++) begin : g_reader
    for (genvar j = 0; j < EQ_TAPS; j++) begin : g_tap
      logic [95:0] term;

      for (genvar i = 0; i < 12; i++) begin : g_term
        assign term[8*i +: 8] = x_line[q][17 - i - CUR + j];
      end

      tae_grad_lane #(
        .TERMS    (12),
        .WIDTH    (8),
        .SUM_WIDTH(12)
      ) u_lane (
        .clk   (clk),
        .rst   (rst),
        .term  (term),
        .pos   (pos_event),
        .neg   (neg_event),
        .carry (neg_count_event),
        .weight(weight_sum),
        .add   (take_product),
        .clear (rd_en && rd_idx == 5'(q*EQ_TAPS + j)),
        .acc   (acc[q*EQ_TAPS + j])
      );
    end
  end

  // target lanes, bit b(k-i) of window position k is at index k-i-(2s-14)
  for (genvar i = 1; i <= 4; i++) begin : g_target
    logic [23:0] pos;
    logic [23:0] neg;
    logic [4:0]  neg_count;

    for (genvar k = 0; k < 12; k++) begin : g_term
      assign pos[k]      = b_ml_event[k + 4 - i];
      assign neg[k]      = ~b_ml_event[k + 4 - i];
      assign pos[12 + k] = ~b_c_event[k + 4 - i];
      assign neg[12 + k] = b_c_event[k + 4 - i];
    end

    always_comb begin
      neg_count = '0;
      for (int n = 0; n < 24; n++) begin
        neg_count = neg_count + 5'(neg[n]);
      end
    end

    tae_grad_lane #(
      .TERMS    (24),
      .WIDTH    (9),
      .SUM_WIDTH(14)
    ) u_lane (
      .clk   (clk),
      .rst   (rst),
      .term  ({e_c_event, e_ml_event}),
      .pos   (pos),
      .neg   (neg),
      .carry (neg_count),
      .weight(weight_sum),
      .add   (take_product),
      .clear (rd_en && rd_idx == 5'(NUM_EQ + i - 1)),
      .acc   (acc[NUM_EQ + i - 1])
    );
  end

  // readout
  always_comb begin
    for (int n = 0; n < 32; n++) begin
      acc_word[n] = '0;
    end
    for (int n = 0; n < NUM_ACC; n++) begin
      acc_word[n] = acc[n];
    end
  end

  always_ff @(posedge clk) begin
    if (rd_en) begin
      rd_data <= acc_word[rd_idx];
    end
  end

endmodule

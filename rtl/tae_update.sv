module tae_update #(
  parameter int EQ_TAPS = 10
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    adapt_eq,
  input  logic                    adapt_tgt,
  input  logic [4:0]              eq_shift,
  input  logic [4:0]              tgt_shift,
  input  logic                    sector_end,
  output logic                    rd_en,
  output logic [4:0]              rd_idx,
  input  logic [31:0]             rd_data,
  input  logic                    load,
  input  logic                    coef_req,
  input  logic [1:0]              coef_op,
  input  logic [4:0]              coef_idx,
  input  logic [9:0]              coef_wdata,
  output logic                    coef_done,
  output logic [31:0]             coef_rdata0,
  output logic [31:0]             coef_rdata1,
  output logic                    busy,
  output logic                    done,
  output logic                    shadow_complete,
  output logic                    strobe_miss,
  output logic [2*EQ_TAPS*10-1:0] eq_coef,
  output logic [31:0]             tgt
);

  localparam int CUR      = EQ_TAPS / 2;
  localparam int NUM_EQ   = 2 * EQ_TAPS;
  localparam int NUM_COEF = NUM_EQ + 4;
  localparam int LAST     = NUM_COEF - 1;

  logic [9:0]  eq_applied [NUM_EQ];
  logic [9:0]  eq_shadow [NUM_EQ];
  logic [7:0]  tgt_applied [4];
  logic [7:0]  tgt_shadow [4];
  logic [9:0]  applied_word [32];
  logic [9:0]  shadow_word [32];
  logic [4:0]  read_idx;
  logic [9:0]  applied_read;

  logic        start;
  logic        finish;
  logic        take_valid;
  logic [4:0]  take_idx;
  logic        take_tgt;
  logic [4:0]  shift;
  logic        adapt;
  logic [31:0] shifted;
  logic        fits;
  logic [10:0] delta;
  logic        step_valid;
  logic [4:0]  step_idx;
  logic        step_tgt;
  logic [10:0] step_delta;
  logic [9:0]  step_applied;
  logic [11:0] step_total;
  logic [9:0]  eq_result;
  logic [7:0]  tgt_result;

  logic        command;
  logic        command_write;
  logic        command_commit;
  logic        write_en;
  logic [4:0]  write_idx;
  logic [9:0]  write_value;

  // coefficient words by index, zero beyond the last
  for (genvar n = 0; n < 32; n++) begin : g_word
    if (n < NUM_EQ) begin : g_eq
      assign applied_word[n] = eq_applied[n];
      assign shadow_word[n]  = eq_shadow[n];
    end else if (n < NUM_COEF) begin : g_tgt
      assign applied_word[n] = {{2{tgt_applied[n-NUM_EQ][7]}}, tgt_applied[n-NUM_EQ]};
      assign shadow_word[n]  = {{2{tgt_shadow[n-NUM_EQ][7]}}, tgt_shadow[n-NUM_EQ]};
    end else begin : g_none
      assign applied_word[n] = '0;
      assign shadow_word[n]  = '0;
    end
  end

  // the update and the commands share the applied read
  assign read_idx     = busy ? take_idx : coef_idx;
  assign applied_read = applied_word[read_idx];

  // accumulator reads, one a cycle
  assign start  = sector_end & ~busy;
  assign finish = step_valid && step_idx == 5'(LAST);

  always_ff @(posedge clk) begin
    if (rst) begin
      busy   <= 1'b0;
      rd_en  <= 1'b0;
      rd_idx <= '0;
    end else if (start) begin
      busy   <= 1'b1;
      rd_en  <= 1'b1;
      rd_idx <= '0;
    end else begin
      if (rd_en) begin
        rd_en  <= rd_idx != 5'(LAST);
        rd_idx <= rd_idx + 5'd1;
      end
      if (finish) begin
        busy <= 1'b0;
      end
    end
  end

  // scaled gradient, clamped to 11 bits, which cannot change the saturated result
  assign take_tgt = take_idx >= 5'(NUM_EQ);
  assign shift    = take_tgt ? tgt_shift : eq_shift;
  assign adapt    = take_tgt ? adapt_tgt : adapt_eq;
  assign shifted  = $signed(rd_data) >>> shift;
  assign fits     = (&shifted[31:10]) | ~(|shifted[31:10]);
  assign delta    = fits ? shifted[10:0] : {shifted[31], {10{~shifted[31]}}};

  always_ff @(posedge clk) begin
    if (rst) begin
      take_valid <= 1'b0;
      step_valid <= 1'b0;
    end else begin
      take_valid <= rd_en;
      step_valid <= take_valid;
    end
  end

  always_ff @(posedge clk) begin
    take_idx     <= rd_idx;
    step_idx     <= take_idx;
    step_tgt     <= take_tgt;
    step_delta   <= adapt ? delta : 11'd0;
    step_applied <= applied_read;
  end

  // new coefficient with saturation
  assign step_total = {{2{step_applied[9]}}, step_applied} + {step_delta[10], step_delta};

  always_comb begin
    if ($signed(step_total) > 12'sd511) begin
      eq_result = 10'h1ff;
    end else if ($signed(step_total) < -12'sd512) begin
      eq_result = 10'h200;
    end else begin
      eq_result = step_total[9:0];
    end

    if ($signed(step_total) > 12'sd127) begin
      tgt_result = 8'h7f;
    end else if ($signed(step_total) < -12'sd128) begin
      tgt_result = 8'h80;
    end else begin
      tgt_result = step_total[7:0];
    end
  end

  // commands wait for the update and for a load in the same cycle
  assign command        = coef_req & ~coef_done & ~busy & ~sector_end & ~load;
  assign command_write  = command && coef_op == 2'd1;
  assign command_commit = command && coef_op == 2'd2;

  always_ff @(posedge clk) begin
    if (rst) begin
      coef_done <= 1'b0;
    end else if (command) begin
      coef_done <= 1'b1;
    end else if (!coef_req) begin
      coef_done <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      coef_rdata0 <= '0;
      coef_rdata1 <= '0;
    end else if (command && coef_op == 2'd0) begin
      coef_rdata0 <= {{22{applied_read[9]}}, applied_read};
      coef_rdata1 <= {{22{shadow_word[coef_idx][9]}}, shadow_word[coef_idx]};
    end
  end

  // shadow write port
  assign write_en    = step_valid | command_write;
  assign write_idx   = step_valid ? step_idx : coef_idx;
  assign write_value = !step_valid ? coef_wdata
                     : step_tgt   ? {2'b00, tgt_result}
                     :              eq_result;

  for (genvar n = 0; n < NUM_EQ; n++) begin : g_eq_coef
    localparam logic [9:0] RESET_VALUE = (n == CUR || n == EQ_TAPS + CUR) ? 10'd128 : 10'd0;

    always_ff @(posedge clk) begin
      if (rst) begin
        eq_shadow[n] <= RESET_VALUE;
      end else if (write_en && write_idx == 5'(n)) begin
        eq_shadow[n] <= write_value;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        eq_applied[n] <= RESET_VALUE;
      end else if (load && shadow_complete) begin
        eq_applied[n] <= eq_shadow[n];
      end
    end

    assign eq_coef[10*n +: 10] = eq_applied[n];
  end

  for (genvar i = 0; i < 4; i++) begin : g_tgt_coef
    always_ff @(posedge clk) begin
      if (rst) begin
        tgt_shadow[i] <= '0;
      end else if (write_en && write_idx == 5'(NUM_EQ + i)) begin
        tgt_shadow[i] <= write_value[7:0];
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        tgt_applied[i] <= '0;
      end else if (load && shadow_complete) begin
        tgt_applied[i] <= tgt_shadow[i];
      end
    end

    assign tgt[8*i +: 8] = tgt_applied[i];
  end

  // complete mark, load and pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      shadow_complete <= 1'b0;
    end else if (start) begin
      shadow_complete <= 1'b0;
    end else if (finish) begin
      shadow_complete <= 1'b1;
    end else if (load || command_write) begin
      shadow_complete <= 1'b0;
    end else if (command_commit) begin
      shadow_complete <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      done        <= 1'b0;
      strobe_miss <= 1'b0;
    end else begin
      done        <= finish;
      strobe_miss <= load & ~shadow_complete;
    end
  end

endmodule

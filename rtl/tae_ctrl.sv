module tae_ctrl #(
  parameter int EQ_TAPS = 10
) (
  input  logic        clk,
  input  logic        rst_ch_n,
  input  logic        sec_gate,
  input  logic        sec_strobe,

  output logic        rst_det,
  output logic        rst_align,
  output logic        rst_surv,
  output logic        rst_extract,
  output logic        rst_stats,
  output logic        rst_grad,
  output logic        rst_update,
  output logic        en_align,
  output logic        en_surv,
  output logic        en_extract,
  output logic        en_stats,
  output logic        en_grad,
  output logic        en_update,
  input  logic        ran_extract,
  input  logic        ran_stats,
  input  logic        ran_grad,
  input  logic        ran_update,

  output logic        cfg_adapt_eq,
  output logic        cfg_adapt_tgt,
  output logic        cfg_stats_freeze,
  output logic [8:0]  cfg_align_delay,
  output logic [8:0]  cfg_surv_delay,
  output logic [11:0] cfg_thr_small,
  output logic [11:0] cfg_thr_grad,
  output logic [4:0]  cfg_eq_shift,
  output logic [4:0]  cfg_tgt_shift,
  output logic [7:0]  cfg_tgt_main,

  input  logic        ev_best_miss,

  output logic        stats_req,
  output logic        stats_op_clear,
  output logic [8:0]  stats_ctx,
  input  logic        stats_done,
  input  logic [63:0] stats_rdata,

  input  logic        grad_overrun,

  input  logic        upd_busy,
  input  logic        upd_done,
  input  logic        upd_shadow_complete,
  input  logic        upd_strobe_miss,
  output logic        upd_load,
  output logic        coef_req,
  output logic [1:0]  coef_op,
  output logic [4:0]  coef_idx,
  output logic [9:0]  coef_wdata,
  input  logic        coef_done,
  input  logic [31:0] coef_rdata0,
  input  logic [31:0] coef_rdata1,

  input  logic        x_push_req,
  output logic        x_push_ack,
  input  logic [2:0]  x_cfg_ctrl,
  input  logic [8:0]  x_cfg_align,
  input  logic [8:0]  x_cfg_surv,
  input  logic [11:0] x_cfg_thr_small,
  input  logic [11:0] x_cfg_thr_grad,
  input  logic [4:0]  x_cfg_eq_shift,
  input  logic [4:0]  x_cfg_tgt_shift,
  input  logic [7:0]  x_cfg_tgt_main,
  input  logic        x_maint_req,
  input  logic [3:0]  x_maint_op,
  input  logic [8:0]  x_maint_idx,
  input  logic [9:0]  x_maint_wdata,
  output logic        x_maint_ack,
  output logic        x_maint_aborted,
  output logic [63:0] x_maint_rdata,
  output logic        x_ch_idle,
  output logic        x_ch_in_reset,
  input  logic        x_rst_echo,
  output logic        x_shadow_complete,
  output logic        x_strobe_miss,
  output logic        x_grad_overrun
);

  localparam int COEF_LAST = 2 * EQ_TAPS + 3;

  localparam logic [1:0] EXEC_IDLE    = 2'd0;
  localparam logic [1:0] EXEC_START   = 2'd1;
  localparam logic [1:0] EXEC_WAIT    = 2'd2;
  localparam logic [1:0] EXEC_RELEASE = 2'd3;

  logic        rst_req;
  logic        rst_echo;
  logic        ch_in_reset;
  logic        push_req;
  logic        maint_req;

  logic        sec_gate_q;
  logic        sec_strobe_q;
  logic [9:0]  tail_count;
  logic        tail_run;
  logic        active;

  logic [1:0]  exec_state;
  logic [3:0]  exec_op;
  logic        flags_clear;

  logic        strobe_miss_flag;
  logic        grad_overrun_flag;
  logic [15:0] mismatch_count;
  logic [15:0] update_count;

  // synchronizers
  tae_sync2 u_sync_rst (
    .clk(clk),
    .d  (~rst_ch_n),
    .q  (rst_req)
  );

  tae_sync2 u_sync_rst_echo (
    .clk(clk),
    .d  (x_rst_echo),
    .q  (rst_echo)
  );

  tae_sync2 u_sync_push_req (
    .clk(clk),
    .d  (x_push_req),
    .q  (push_req)
  );

  tae_sync2 u_sync_maint_req (
    .clk(clk),
    .d  (x_maint_req),
    .q  (maint_req)
  );

  // reset held until hclk has echoed it
  always_ff @(posedge clk) begin
    if (rst_req) begin
      ch_in_reset <= 1'b1;
    end else if (rst_echo) begin
      ch_in_reset <= 1'b0;
    end
  end

  assign x_ch_in_reset = ch_in_reset;

  // region resets
  always_ff @(posedge clk) begin
    rst_det <= ch_in_reset;
    rst_align <= ch_in_reset;
    rst_surv <= ch_in_reset;
    rst_extract <= ch_in_reset;
    rst_stats <= ch_in_reset;
    rst_grad <= ch_in_reset;
    rst_update <= ch_in_reset;
  end

  // sector inputs and tail
  always_ff @(posedge clk) begin
    if (ch_in_reset) begin
      sec_gate_q <= 1'b0;
      sec_strobe_q <= 1'b0;
      upd_load <= 1'b0;
      tail_count <= '0;
      tail_run <= 1'b0;
    end else begin
      sec_gate_q <= sec_gate;
      sec_strobe_q <= sec_strobe;
      upd_load <= sec_strobe_q;
      if (sec_gate_q) begin
        tail_count <= {1'b0, cfg_align_delay} + 10'd128;
      end else if (tail_run) begin
        tail_count <= tail_count - 10'd1;
      end
      tail_run <= sec_gate_q | (|tail_count[9:1]);
    end
  end

  // tail_run equals (tail_count != 0), registered to keep the enables shallow
  assign active = sec_gate_q | tail_run;

  // gate enables
  assign en_align = rst_align | active;
  assign en_surv = rst_surv | active;
  assign en_extract = rst_extract | active;
  assign en_stats = rst_stats | active | stats_req | stats_done;
  assign en_grad = rst_grad | active | upd_busy;
  assign en_update = rst_update | active | upd_busy | upd_shadow_complete | sec_strobe_q | upd_load
                   | coef_req | coef_done;

  // configuration shadows
  always_ff @(posedge clk) begin
    if (ch_in_reset) begin
      x_push_ack <= push_req;
      cfg_adapt_eq <= 1'b1;
      cfg_adapt_tgt <= 1'b1;
      cfg_stats_freeze <= 1'b0;
      cfg_align_delay <= 9'd64;
      cfg_surv_delay <= 9'd32;
      cfg_thr_small <= 12'h100;
      cfg_thr_grad <= 12'h200;
      cfg_eq_shift <= 5'd12;
      cfg_tgt_shift <= 5'd12;
      cfg_tgt_main <= 8'h20;
    end else if (push_req && !x_push_ack) begin
      x_push_ack <= 1'b1;
      cfg_adapt_eq <= x_cfg_ctrl[0];
      cfg_adapt_tgt <= x_cfg_ctrl[1];
      cfg_stats_freeze <= x_cfg_ctrl[2];
      cfg_align_delay <= x_cfg_align;
      cfg_surv_delay <= x_cfg_surv;
      cfg_thr_small <= x_cfg_thr_small;
      cfg_thr_grad <= x_cfg_thr_grad;
      cfg_eq_shift <= x_cfg_eq_shift;
      cfg_tgt_shift <= x_cfg_tgt_shift;
      cfg_tgt_main <= x_cfg_tgt_main;
    end else if (!push_req) begin
      x_push_ack <= 1'b0;
    end
  end

  // maintenance executor
  // The acknowledge stands for the done state. An answer already given keeps its data
  // through a reset, because the data must not move while the acknowledge is high.
  always_ff @(posedge clk) begin
    if (ch_in_reset) begin
      exec_state <= EXEC_IDLE;
      exec_op <= '0;
      stats_req <= 1'b0;
      stats_op_clear <= 1'b0;
      stats_ctx <= '0;
      coef_req <= 1'b0;
      coef_op <= '0;
      coef_idx <= '0;
      coef_wdata <= '0;
      x_maint_ack <= maint_req;
      if (!x_maint_ack) begin
        x_maint_aborted <= 1'b1;
        x_maint_rdata <= '0;
      end
    end else begin
      case (exec_state)
        EXEC_IDLE: begin
          if (!maint_req) begin
            x_maint_ack <= 1'b0;
          end else if (!x_maint_ack) begin
            exec_op <= x_maint_op;
            stats_ctx <= x_maint_idx;
            coef_wdata <= x_maint_wdata;
            exec_state <= EXEC_START;
          end
        end

        EXEC_START: begin
          x_maint_aborted <= 1'b0;
          x_maint_rdata <= '0;
          if (!maint_req) begin
            exec_state <= EXEC_IDLE;
          end else begin
            case (exec_op)
              4'd1, 4'd2, 4'd3: begin
                stats_req <= 1'b1;
                stats_op_clear <= exec_op != 4'd1;
                if (exec_op == 4'd3) begin
                  stats_ctx <= '0;
                end
                exec_state <= EXEC_WAIT;
              end
              4'd4, 4'd5, 4'd6: begin
                coef_req <= 1'b1;
                coef_op <= exec_op[1:0];
                coef_idx <= stats_ctx > 9'(COEF_LAST) ? 5'd31 : stats_ctx[4:0];
                exec_state <= EXEC_WAIT;
              end
              4'd8: begin
                x_maint_rdata <= {16'd0, update_count, 16'd0, mismatch_count};
                x_maint_ack <= 1'b1;
                exec_state <= EXEC_IDLE;
              end
              default: begin
                x_maint_ack <= 1'b1;
                exec_state <= EXEC_IDLE;
              end
            endcase
          end
        end

        EXEC_WAIT: begin
          if (stats_req && stats_done) begin
            x_maint_rdata <= stats_rdata;
            stats_req <= 1'b0;
            exec_state <= EXEC_RELEASE;
          end
          if (coef_req && coef_done) begin
            if (exec_op == 4'd4) begin
              x_maint_rdata <= {coef_rdata1, coef_rdata0};
            end
            coef_req <= 1'b0;
            exec_state <= EXEC_RELEASE;
          end
        end

        EXEC_RELEASE: begin
          if (!stats_done && !coef_done) begin
            if (exec_op == 4'd3 && maint_req && stats_ctx != 9'd511) begin
              stats_ctx <= stats_ctx + 9'd1;
              stats_req <= 1'b1;
              exec_state <= EXEC_WAIT;
            end else begin
              x_maint_ack <= maint_req;
              exec_state <= EXEC_IDLE;
            end
          end
        end

        default: begin
          exec_state <= EXEC_IDLE;
        end
      endcase
    end
  end

  assign flags_clear = exec_state == EXEC_START && maint_req && exec_op == 4'd7;

  // idle report
  always_ff @(posedge clk) begin
    x_ch_idle <= exec_state == EXEC_IDLE && !x_maint_ack && !maint_req && !push_req && !x_push_ack;
  end

  // sticky flags and counters
  // a region's pulse only counts when that region's clock passed the edge that made it
  always_ff @(posedge clk) begin
    if (ch_in_reset) begin
      strobe_miss_flag <= 1'b0;
      grad_overrun_flag <= 1'b0;
      mismatch_count <= '0;
      update_count <= '0;
    end else begin
      if (flags_clear) begin
        strobe_miss_flag <= upd_strobe_miss & ran_update;
        grad_overrun_flag <= grad_overrun & ran_grad;
        mismatch_count <= {15'd0, ev_best_miss & ran_extract};
      end else begin
        if (upd_strobe_miss && ran_update) begin
          strobe_miss_flag <= 1'b1;
        end
        if (grad_overrun && ran_grad) begin
          grad_overrun_flag <= 1'b1;
        end
        if (ev_best_miss && ran_extract && mismatch_count != 16'hffff) begin
          mismatch_count <= mismatch_count + 16'd1;
        end
      end
      if (upd_done && ran_update) begin
        update_count <= update_count + 16'd1;
      end
    end
  end

  assign x_shadow_complete = upd_shadow_complete;
  assign x_strobe_miss = strobe_miss_flag;
  assign x_grad_overrun = grad_overrun_flag;

endmodule

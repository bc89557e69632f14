package tb_tae_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int EQ_TAPS = 10;
  localparam int CUR = EQ_TAPS / 2;
  localparam int EQ_COEFS = 2 * EQ_TAPS;
  localparam int COEFS = 2 * EQ_TAPS + 4;
  localparam int CONTEXTS = 512;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_ALIGN_DELAY = 12'h00C;
  localparam logic [11:0] ADDR_SURV_DELAY = 12'h010;
  localparam logic [11:0] ADDR_THRESH = 12'h014;
  localparam logic [11:0] ADDR_STEP = 12'h018;
  localparam logic [11:0] ADDR_TGT_MAIN = 12'h01C;
  localparam logic [11:0] ADDR_MAINT_CMD = 12'h020;
  localparam logic [11:0] ADDR_MAINT_WDATA = 12'h024;
  localparam logic [11:0] ADDR_MAINT_RDATA0 = 12'h028;
  localparam logic [11:0] ADDR_MAINT_RDATA1 = 12'h02C;
  localparam int REGISTERS = 12;

  // maintenance operations
  localparam logic [3:0] OP_STATS_READ = 4'd1;
  localparam logic [3:0] OP_STATS_CLEAR = 4'd2;
  localparam logic [3:0] OP_STATS_CLEAR_ALL = 4'd3;
  localparam logic [3:0] OP_COEF_READ = 4'd4;
  localparam logic [3:0] OP_SHADOW_WRITE = 4'd5;
  localparam logic [3:0] OP_SHADOW_COMMIT = 4'd6;
  localparam logic [3:0] OP_FLAGS_CLEAR = 4'd7;
  localparam logic [3:0] OP_DIAG_READ = 4'd8;

  // STATUS bits
  localparam int ST_CH_READY = 0;
  localparam int ST_PUSH_BUSY = 1;
  localparam int ST_MAINT_BUSY = 2;
  localparam int ST_MAINT_DONE = 3;
  localparam int ST_MAINT_ABORTED = 4;
  localparam int ST_SHADOW_COMPLETE = 5;
  localparam int ST_STROBE_MISS = 6;
  localparam int ST_GRAD_OVERRUN = 7;
  localparam int ST_CH_RESET = 8;

  typedef struct {
    bit          error;
    logic [31:0] status;
    logic [31:0] rdata0;
    logic [31:0] rdata1;
  } maint_result_t;

  function automatic logic [11:0] register_address(int number);
    return 12'(number * 4);
  endfunction

  function automatic bit is_config(logic [11:0] address);
    return address inside {ADDR_CTRL, ADDR_ALIGN_DELAY, ADDR_SURV_DELAY, ADDR_THRESH, ADDR_STEP, ADDR_TGT_MAIN};
  endfunction

  function automatic bit is_writable(logic [11:0] address);
    return is_config(address) || address inside {ADDR_MAINT_CMD, ADDR_MAINT_WDATA};
  endfunction

  function automatic logic [31:0] field_mask(logic [11:0] address);
    case (address)
      ADDR_ID: return 32'hFFFF_FFFF;
      ADDR_CTRL: return 32'h0000_0007;
      ADDR_STATUS: return 32'h0000_01FF;
      ADDR_ALIGN_DELAY: return 32'h0000_01FF;
      ADDR_SURV_DELAY: return 32'h0000_01FF;
      ADDR_THRESH: return 32'h0FFF_0FFF;
      ADDR_STEP: return 32'h0000_1F1F;
      ADDR_TGT_MAIN: return 32'h0000_00FF;
      ADDR_MAINT_CMD: return 32'h0001_FF0F;
      ADDR_MAINT_WDATA: return 32'h0000_03FF;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic logic [31:0] reset_value(logic [11:0] address);
    case (address)
      ADDR_ID: return 32'h7AE0_0000 | 32'(EQ_TAPS);
      ADDR_CTRL: return 32'h0000_0003;
      ADDR_ALIGN_DELAY: return 32'd64;
      ADDR_SURV_DELAY: return 32'd32;
      ADDR_THRESH: return 32'h0200_0100;
      ADDR_STEP: return 32'h0000_0C0C;
      ADDR_TGT_MAIN: return 32'h0000_0020;
      default: return 32'h0;
    endcase
  endfunction

  function automatic string op_name(logic [3:0] op);
    case (op)
      OP_STATS_READ: return "STATS_READ";
      OP_STATS_CLEAR: return "STATS_CLEAR";
      OP_STATS_CLEAR_ALL: return "STATS_CLEAR_ALL";
      OP_COEF_READ: return "COEF_READ";
      OP_SHADOW_WRITE: return "SHADOW_WRITE";
      OP_SHADOW_COMMIT: return "SHADOW_COMMIT";
      OP_FLAGS_CLEAR: return "FLAGS_CLEAR";
      OP_DIAG_READ: return "DIAG_READ";
      default: return $sformatf("op %0d", op);
    endcase
  endfunction

  function automatic logic [31:0] maint_word(logic [3:0] op, int index);
    return {15'b0, 9'(index), 4'b0, op};
  endfunction

  // coefficient values, sign-extended
  function automatic int coef_reset(int index);
    return (index == CUR || index == EQ_TAPS + CUR) ? 128 : 0;
  endfunction

  function automatic int coef_field(int index, logic [9:0] value);
    if (index < EQ_COEFS) return int'(signed'(value));
    return int'(signed'(value[7:0]));
  endfunction

  function automatic int eq_tap(logic [EQ_COEFS*10-1:0] coef, int index);
    return int'(signed'(coef[10*index +: 10]));
  endfunction

  function automatic int tgt_tap(logic [31:0] tgt, int index);
    return int'(signed'(tgt[8*index +: 8]));
  endfunction

  // statistics entry after one event
  function automatic logic [63:0] stats_add(logic [63:0] entry, logic signed [11:0] margin, logic signed [11:0] thr_small);
    logic [19:0] count;
    logic [27:0] sum;
    logic [15:0] small_count;
    logic [28:0] wide;
    count = entry[19:0];
    sum = entry[47:20];
    small_count = entry[63:48];
    if (count != 20'hF_FFFF) count = count + 1'b1;
    wide = {1'b0, sum} + ((margin > 0) ? 29'(margin) : 29'd0);
    sum = wide[28] ? 28'hFFF_FFFF : wide[27:0];
    if (margin < thr_small && small_count != 16'hFFFF) small_count = small_count + 1'b1;
    return {small_count, sum, count};
  endfunction

endpackage

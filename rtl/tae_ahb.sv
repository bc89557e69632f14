module tae_ahb #(
  parameter int EQ_TAPS = 10
) (
  input  logic        clk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  output logic        x_push_req,
  input  logic        x_push_ack,
  output logic [2:0]  x_cfg_ctrl,
  output logic [8:0]  x_cfg_align,
  output logic [8:0]  x_cfg_surv,
  output logic [11:0] x_cfg_thr_small,
  output logic [11:0] x_cfg_thr_grad,
  output logic [4:0]  x_cfg_eq_shift,
  output logic [4:0]  x_cfg_tgt_shift,
  output logic [7:0]  x_cfg_tgt_main,
  output logic        x_maint_req,
  output logic [3:0]  x_maint_op,
  output logic [8:0]  x_maint_idx,
  output logic [9:0]  x_maint_wdata,
  input  logic        x_maint_ack,
  input  logic        x_maint_aborted,
  input  logic [63:0] x_maint_rdata,
  input  logic        x_ch_idle,
  input  logic        x_ch_in_reset,
  output logic        x_rst_echo,
  input  logic        x_shadow_complete,
  input  logic        x_strobe_miss,
  input  logic        x_grad_overrun
);

  // register word addresses
  localparam logic [3:0] REG_ID          = 4'd0;
  localparam logic [3:0] REG_CTRL        = 4'd1;
  localparam logic [3:0] REG_STATUS      = 4'd2;
  localparam logic [3:0] REG_ALIGN_DELAY = 4'd3;
  localparam logic [3:0] REG_SURV_DELAY  = 4'd4;
  localparam logic [3:0] REG_THRESH      = 4'd5;
  localparam logic [3:0] REG_STEP        = 4'd6;
  localparam logic [3:0] REG_TGT_MAIN    = 4'd7;
  localparam logic [3:0] REG_MAINT_CMD   = 4'd8;
  localparam logic [3:0] REG_MAINT_WDATA = 4'd9;
  localparam logic [3:0] REG_MAINT_RDATA0 = 4'd10;
  localparam logic [3:0] REG_MAINT_RDATA1 = 4'd11;

  // data phase states
  localparam logic [2:0] DATA_IDLE     = 3'd0;
  localparam logic [2:0] DATA_READ     = 3'd1;
  localparam logic [2:0] DATA_WRITE    = 3'd2;
  localparam logic [2:0] DATA_CFG_WAIT = 3'd3;
  localparam logic [2:0] DATA_CMD_WAIT = 3'd4;
  localparam logic [2:0] DATA_ERROR    = 3'd5;

  localparam logic [31:0] ID_VALUE = {24'h7AE000, 8'(EQ_TAPS)};

  logic        push_ack;
  logic        maint_ack;
  logic        ch_idle;
  logic        ch_reset;
  logic        shadow_complete;
  logic        strobe_miss;
  logic        grad_overrun;

  // register file
  logic [2:0]  ctrl_reg;
  logic [8:0]  align_reg;
  logic [8:0]  surv_reg;
  logic [11:0] thr_small_reg;
  logic [11:0] thr_grad_reg;
  logic [4:0]  eq_shift_reg;
  logic [4:0]  tgt_shift_reg;
  logic [7:0]  tgt_main_reg;
  logic [9:0]  maint_wdata_reg;
  logic [31:0] maint_rdata0;
  logic [31:0] maint_rdata1;
  logic [31:0] status;

  // bus decode
  logic        access;
  logic [3:0]  access_reg;
  logic        access_mapped;
  logic        access_writable;
  logic        access_cfg;
  logic        access_error;
  logic        cmd_op_valid;
  logic        cmd_allowed;

  logic [2:0]  data_state;
  logic [3:0]  data_reg;
  logic        land;
  logic        land_cfg;
  logic        land_cmd;
  logic [31:0] read_value;

  // handshakes
  logic        dirty;
  logic        resync;
  logic        resync_push;
  logic        ch_ready;
  logic        ch_usable;
  logic [3:0]  idle_count;
  logic        push_start;
  logic        push_next;
  logic        maint_busy;
  logic        maint_done;
  logic        maint_aborted;

  // synchronizers
  tae_sync2 u_sync_push_ack (
    .clk(clk),
    .d  (x_push_ack),
    .q  (push_ack)
  );

  tae_sync2 u_sync_maint_ack (
    .clk(clk),
    .d  (x_maint_ack),
    .q  (maint_ack)
  );

  tae_sync2 u_sync_ch_idle (
    .clk(clk),
    .d  (x_ch_idle),
    .q  (ch_idle)
  );

  tae_sync2 u_sync_ch_in_reset (
    .clk(clk),
    .d  (x_ch_in_reset),
    .q  (ch_reset)
  );

  tae_sync2 u_sync_shadow_complete (
    .clk(clk),
    .d  (x_shadow_complete),
    .q  (shadow_complete)
  );

  tae_sync2 u_sync_strobe_miss (
    .clk(clk),
    .d  (x_strobe_miss),
    .q  (strobe_miss)
  );

  tae_sync2 u_sync_grad_overrun (
    .clk(clk),
    .d  (x_grad_overrun),
    .q  (grad_overrun)
  );

  // address phase decode
  assign access = hsel & htrans[1] & hready;
  assign access_reg = haddr[5:2];
  assign access_mapped = haddr[11:6] == '0 && haddr[1:0] == 2'b00 && access_reg <= REG_MAINT_RDATA1;
  assign access_cfg = access_reg == REG_CTRL || (access_reg >= REG_ALIGN_DELAY && access_reg <= REG_TGT_MAIN);
  assign access_writable = access_cfg || access_reg == REG_MAINT_CMD || access_reg == REG_MAINT_WDATA;
  assign access_error = !access_mapped || hsize != 3'b010 || (hwrite && !access_writable);

  // MAINT_CMD checks
  // The op only arrives with HWDATA, so a MAINT_CMD write takes one wait state to decide
  // between OKAY and ERROR. A path from HWDATA to HRESP would not fit the bus budgets.
  assign cmd_op_valid = hwdata[3:0] != 4'd0 && hwdata[3:0] <= 4'd8;
  assign cmd_allowed = cmd_op_valid && !maint_busy && ch_usable;

  // ch_ready falls one cycle after the synchronized reset, so the reset itself masks it
  assign ch_usable = ch_ready && !ch_reset;

  // writes land at the end of the cycle that completes them
  assign land = data_state == DATA_WRITE && hreadyout;
  assign land_cfg = land && data_reg != REG_MAINT_CMD && data_reg != REG_MAINT_WDATA;
  assign land_cmd = land && data_reg == REG_MAINT_CMD;

  // push control
  // After either reset the push waits for eight idle reports in a row. After hresetn this lets
  // a cancelled command drain, and after a clk_ch reset it outlasts an echo left high by that reset.
  assign push_start = !x_push_req && !push_ack && (resync ? idle_count == 4'd8 && !ch_reset : dirty);
  assign push_next = push_start || (x_push_req && !push_ack);

  // data phase
  always_ff @(posedge clk) begin
    if (!hresetn) begin
      data_state <= DATA_IDLE;
      data_reg <= '0;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end else if (hreadyout) begin
      hresp <= 1'b0;
      if (!access) begin
        data_state <= DATA_IDLE;
      end else begin
        data_reg <= access_reg;
        if (access_error) begin
          data_state <= DATA_ERROR;
          hreadyout <= 1'b0;
          hresp <= 1'b1;
        end else if (!hwrite) begin
          data_state <= DATA_READ;
        end else if (access_reg == REG_MAINT_CMD) begin
          data_state <= DATA_CMD_WAIT;
          hreadyout <= 1'b0;
        end else if (access_cfg && push_next) begin
          data_state <= DATA_CFG_WAIT;
          hreadyout <= 1'b0;
        end else begin
          data_state <= DATA_WRITE;
        end
      end
    end else begin
      case (data_state)
        DATA_CFG_WAIT: begin
          if (!x_push_req || push_ack) begin
            data_state <= DATA_WRITE;
            hreadyout <= 1'b1;
          end
        end
        DATA_CMD_WAIT: begin
          if (cmd_allowed) begin
            data_state <= DATA_WRITE;
            hreadyout <= 1'b1;
          end else begin
            data_state <= DATA_ERROR;
            hresp <= 1'b1;
          end
        end
        default: begin
          hreadyout <= 1'b1;
        end
      endcase
    end
  end

  // register writes
  always_ff @(posedge clk) begin
    if (!hresetn) begin
      ctrl_reg <= 3'b011;
      align_reg <= 9'd64;
      surv_reg <= 9'd32;
      thr_small_reg <= 12'h100;
      thr_grad_reg <= 12'h200;
      eq_shift_reg <= 5'd12;
      tgt_shift_reg <= 5'd12;
      tgt_main_reg <= 8'h20;
      x_maint_op <= '0;
      x_maint_idx <= '0;
      maint_wdata_reg <= '0;
    end else if (land) begin
      case (data_reg)
        REG_CTRL: begin
          ctrl_reg <= hwdata[2:0];
        end
        REG_ALIGN_DELAY: begin
          align_reg <= hwdata[8:0];
        end
        REG_SURV_DELAY: begin
          surv_reg <= hwdata[8:0];
        end
        REG_THRESH: begin
          thr_small_reg <= hwdata[11:0];
          thr_grad_reg <= hwdata[27:16];
        end
        REG_STEP: begin
          eq_shift_reg <= hwdata[4:0];
          tgt_shift_reg <= hwdata[12:8];
        end
        REG_TGT_MAIN: begin
          tgt_main_reg <= hwdata[7:0];
        end
        REG_MAINT_CMD: begin
          x_maint_op <= hwdata[3:0];
          x_maint_idx <= hwdata[16:8];
        end
        REG_MAINT_WDATA: begin
          maint_wdata_reg <= hwdata[9:0];
        end
        default: begin
        end
      endcase
    end
  end

  // configuration push
  // The crossing bus is a copy taken as the push starts, so the register file is free
  // again as soon as the acknowledge has returned.
  always_ff @(posedge clk) begin
    if (!hresetn) begin
      x_push_req <= 1'b0;
      dirty <= 1'b0;
      resync <= 1'b1;
      resync_push <= 1'b0;
      ch_ready <= 1'b0;
      idle_count <= '0;
      x_rst_echo <= 1'b0;
      x_cfg_ctrl <= 3'b011;
      x_cfg_align <= 9'd64;
      x_cfg_surv <= 9'd32;
      x_cfg_thr_small <= 12'h100;
      x_cfg_thr_grad <= 12'h200;
      x_cfg_eq_shift <= 5'd12;
      x_cfg_tgt_shift <= 5'd12;
      x_cfg_tgt_main <= 8'h20;
    end else begin
      x_rst_echo <= ch_reset;

      if (!ch_idle || ch_reset) begin
        idle_count <= '0;
      end else if (idle_count != 4'd8) begin
        idle_count <= idle_count + 4'd1;
      end

      if (push_start) begin
        x_push_req <= 1'b1;
        dirty <= land_cfg;
        resync_push <= resync;
        x_cfg_ctrl <= ctrl_reg;
        x_cfg_align <= align_reg;
        x_cfg_surv <= surv_reg;
        x_cfg_thr_small <= thr_small_reg;
        x_cfg_thr_grad <= thr_grad_reg;
        x_cfg_eq_shift <= eq_shift_reg;
        x_cfg_tgt_shift <= tgt_shift_reg;
        x_cfg_tgt_main <= tgt_main_reg;
      end else begin
        if (land_cfg) begin
          dirty <= 1'b1;
        end
        if (x_push_req && push_ack) begin
          x_push_req <= 1'b0;
          resync_push <= 1'b0;
        end
      end

      if (ch_reset) begin
        resync <= 1'b1;
      end else if (push_start) begin
        resync <= 1'b0;
      end

      if (ch_reset) begin
        ch_ready <= 1'b0;
      end else if (x_push_req && push_ack && resync_push && !resync) begin
        ch_ready <= 1'b1;
      end
    end
  end

  // maintenance command
  always_ff @(posedge clk) begin
    if (!hresetn) begin
      x_maint_req <= 1'b0;
      x_maint_wdata <= '0;
      maint_busy <= 1'b0;
      maint_done <= 1'b0;
      maint_aborted <= 1'b0;
      maint_rdata0 <= '0;
      maint_rdata1 <= '0;
    end else if (land_cmd) begin
      x_maint_req <= 1'b1;
      x_maint_wdata <= maint_wdata_reg;
      maint_busy <= 1'b1;
      maint_done <= 1'b0;
      maint_aborted <= 1'b0;
    end else if (x_maint_req) begin
      if (maint_ack) begin
        x_maint_req <= 1'b0;
        maint_done <= !x_maint_aborted;
        maint_aborted <= x_maint_aborted;
        maint_rdata0 <= x_maint_rdata[31:0];
        maint_rdata1 <= x_maint_rdata[63:32];
      end
    end else if (!maint_ack) begin
      maint_busy <= 1'b0;
    end
  end

  // read data
  assign status = {23'd0, ch_reset, grad_overrun, strobe_miss, shadow_complete, maint_aborted, maint_done,
                   maint_busy, dirty | x_push_req | push_ack, ch_usable};

  always_comb begin
    case (data_reg)
      REG_ID:           read_value = ID_VALUE;
      REG_CTRL:         read_value = {29'd0, ctrl_reg};
      REG_STATUS:       read_value = status;
      REG_ALIGN_DELAY:  read_value = {23'd0, align_reg};
      REG_SURV_DELAY:   read_value = {23'd0, surv_reg};
      REG_THRESH:       read_value = {4'd0, thr_grad_reg, 4'd0, thr_small_reg};
      REG_STEP:         read_value = {19'd0, tgt_shift_reg, 3'd0, eq_shift_reg};
      REG_TGT_MAIN:     read_value = {24'd0, tgt_main_reg};
      REG_MAINT_CMD:    read_value = {15'd0, x_maint_idx, 4'd0, x_maint_op};
      REG_MAINT_WDATA:  read_value = {22'd0, maint_wdata_reg};
      REG_MAINT_RDATA0: read_value = maint_rdata0;
      REG_MAINT_RDATA1: read_value = maint_rdata1;
      default:          read_value = '0;
    endcase
  end

  assign hrdata = data_state == DATA_READ ? read_value : '0;

endmodule

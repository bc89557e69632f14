module dugong_tae #(
  parameter int EQ_TAPS = 10
) (
  input  logic                     clk_ch,
  input  logic                     scan_clk,
  input  logic                     test_mode,
  input  logic                     scan_en,
  input  logic [15:0]              scan_in,
  output logic [15:0]              scan_out,

  input  logic                     det_valid,
  input  logic [1:0]               det_dec,
  input  logic [31:0]              det_surv,
  input  logic [3:0]               det_best,
  output logic [31:0]              det_tgt,

  input  logic [15:0]              eq_raw0,
  input  logic [15:0]              eq_raw1,
  input  logic [15:0]              eq_y,
  output logic [2*EQ_TAPS*10-1:0]  eq_coef,

  input  logic                     rst_ch_n,
  input  logic                     sec_gate,
  input  logic                     sec_strobe,

  input  logic                     hclk,
  input  logic                     hresetn,
  input  logic                     hsel,
  input  logic [11:0]              haddr,
  input  logic [1:0]               htrans,
  input  logic                     hwrite,
  input  logic [2:0]               hsize,
  input  logic [2:0]               hburst,
  input  logic [3:0]               hprot,
  input  logic [31:0]              hwdata,
  input  logic                     hready,
  output logic [31:0]              hrdata,
  output logic                     hreadyout,
  output logic                     hresp
);

  // clocks
  logic clk_tree;
  logic hclk_tree;
  logic gclk_align;
  logic gclk_surv;
  logic gclk_extract;
  logic gclk_stats;
  logic gclk_grad;
  logic gclk_update;

  // region resets and enables
  logic rst_det;
  logic rst_align;
  logic rst_surv;
  logic rst_extract;
  logic rst_stats;
  logic rst_grad;
  logic rst_update;
  logic en_align;
  logic en_surv;
  logic en_extract;
  logic en_stats;
  logic en_grad;
  logic en_update;
  logic ran_align;
  logic ran_surv;
  logic ran_extract;
  logic ran_stats;
  logic ran_grad;
  logic ran_update;

  // configuration in clk_ch
  logic        cfg_adapt_eq;
  logic        cfg_adapt_tgt;
  logic        cfg_stats_freeze;
  logic [8:0]  cfg_align_delay;
  logic [8:0]  cfg_surv_delay;
  logic [11:0] cfg_thr_small;
  logic [11:0] cfg_thr_grad;
  logic [4:0]  cfg_eq_shift;
  logic [4:0]  cfg_tgt_shift;
  logic [7:0]  cfg_tgt_main;

  // detector port registers
  logic        det_valid_q;
  logic [1:0]  det_dec_q;
  logic [31:0] det_surv_q;
  logic [3:0]  det_best_q;

  // delayed samples and survivor words
  logic [15:0] x0_d;
  logic [15:0] x1_d;
  logic [15:0] y_d;
  logic [31:0] surv_d;
  logic [3:0]  best_d;

  // event stream
  logic         ev_insec;
  logic [1:0]   ev_type;
  logic [6:0]   ev_pattern;
  logic [11:0]  ev_margin;
  logic [23:0]  ev_sgn;
  logic [107:0] ev_e_ml;
  logic [107:0] ev_e_c;
  logic [15:0]  ev_b_ml;
  logic [15:0]  ev_b_c;
  logic [15:0]  ev_x0;
  logic [15:0]  ev_x1;
  logic         ev_best_miss;

  // statistics slot
  logic        stats_req;
  logic        stats_op_clear;
  logic [8:0]  stats_ctx;
  logic        stats_done;
  logic [63:0] stats_rdata;

  // gradient readout
  logic        grad_rd_en;
  logic [4:0]  grad_rd_idx;
  logic [31:0] grad_rd_data;
  logic        grad_sector_end;
  logic        grad_overrun;

  // update
  logic        upd_busy;
  logic        upd_done;
  logic        upd_shadow_complete;
  logic        upd_strobe_miss;
  logic        upd_load;
  logic [31:0] upd_tgt;
  logic        coef_req;
  logic [1:0]  coef_op;
  logic [4:0]  coef_idx;
  logic [9:0]  coef_wdata;
  logic        coef_done;
  logic [31:0] coef_rdata0;
  logic [31:0] coef_rdata1;

  // crossings
  logic        x_push_req;
  logic        x_push_ack;
  logic [2:0]  x_cfg_ctrl;
  logic [8:0]  x_cfg_align;
  logic [8:0]  x_cfg_surv;
  logic [11:0] x_cfg_thr_small;
  logic [11:0] x_cfg_thr_grad;
  logic [4:0]  x_cfg_eq_shift;
  logic [4:0]  x_cfg_tgt_shift;
  logic [7:0]  x_cfg_tgt_main;
  logic        x_maint_req;
  logic [3:0]  x_maint_op;
  logic [8:0]  x_maint_idx;
  logic [9:0]  x_maint_wdata;
  logic        x_maint_ack;
  logic        x_maint_aborted;
  logic [63:0] x_maint_rdata;
  logic        x_ch_idle;
  logic        x_ch_in_reset;
  logic        x_rst_echo;
  logic        x_shadow_complete;
  logic        x_strobe_miss;
  logic        x_grad_overrun;

  // scan chains are stitched after placement
  assign scan_out = '0;

  // clock entry
  tae_clock_mux u_ckmux_ch (
    .clk_func(clk_ch),
    .clk_test(scan_clk),
    .sel_test(test_mode),
    .clk_out (clk_tree)
  );

  tae_clock_mux u_ckmux_h (
    .clk_func(hclk),
    .clk_test(scan_clk),
    .sel_test(test_mode),
    .clk_out (hclk_tree)
  );

  // regional gates
  tae_clock_gate u_cg_align (
    .clk    (clk_tree),
    .en_d   (en_align),
    .test_en(scan_en),
    .gclk   (gclk_align),
    .ran    (ran_align)
  );

  tae_clock_gate u_cg_surv (
    .clk    (clk_tree),
    .en_d   (en_surv),
    .test_en(scan_en),
    .gclk   (gclk_surv),
    .ran    (ran_surv)
  );

  tae_clock_gate u_cg_extract (
    .clk    (clk_tree),
    .en_d   (en_extract),
    .test_en(scan_en),
    .gclk   (gclk_extract),
    .ran    (ran_extract)
  );

  tae_clock_gate u_cg_stats (
    .clk    (clk_tree),
    .en_d   (en_stats),
    .test_en(scan_en),
    .gclk   (gclk_stats),
    .ran    (ran_stats)
  );

  tae_clock_gate u_cg_grad (
    .clk    (clk_tree),
    .en_d   (en_grad),
    .test_en(scan_en),
    .gclk   (gclk_grad),
    .ran    (ran_grad)
  );

  tae_clock_gate u_cg_update (
    .clk    (clk_tree),
    .en_d   (en_update),
    .test_en(scan_en),
    .gclk   (gclk_update),
    .ran    (ran_update)
  );

  // control group
  tae_ctrl #(
    .EQ_TAPS(EQ_TAPS)
  ) u_ctrl (
    .clk                (clk_tree),
    .rst_ch_n           (rst_ch_n),
    .sec_gate           (sec_gate),
    .sec_strobe         (sec_strobe),
    .rst_det            (rst_det),
    .rst_align          (rst_align),
    .rst_surv           (rst_surv),
    .rst_extract        (rst_extract),
    .rst_stats          (rst_stats),
    .rst_grad           (rst_grad),
    .rst_update         (rst_update),
    .en_align           (en_align),
    .en_surv            (en_surv),
    .en_extract         (en_extract),
    .en_stats           (en_stats),
    .en_grad            (en_grad),
    .en_update          (en_update),
    .ran_extract        (ran_extract),
    .ran_stats          (ran_stats),
    .ran_grad           (ran_grad),
    .ran_update         (ran_update),
    .cfg_adapt_eq       (cfg_adapt_eq),
    .cfg_adapt_tgt      (cfg_adapt_tgt),
    .cfg_stats_freeze   (cfg_stats_freeze),
    .cfg_align_delay    (cfg_align_delay),
    .cfg_surv_delay     (cfg_surv_delay),
    .cfg_thr_small      (cfg_thr_small),
    .cfg_thr_grad       (cfg_thr_grad),
    .cfg_eq_shift       (cfg_eq_shift),
    .cfg_tgt_shift      (cfg_tgt_shift),
    .cfg_tgt_main       (cfg_tgt_main),
    .ev_best_miss       (ev_best_miss),
    .stats_req          (stats_req),
    .stats_op_clear     (stats_op_clear),
    .stats_ctx          (stats_ctx),
    .stats_done         (stats_done),
    .stats_rdata        (stats_rdata),
    .grad_overrun       (grad_overrun),
    .upd_busy           (upd_busy),
    .upd_done           (upd_done),
    .upd_shadow_complete(upd_shadow_complete),
    .upd_strobe_miss    (upd_strobe_miss),
    .upd_load           (upd_load),
    .coef_req           (coef_req),
    .coef_op            (coef_op),
    .coef_idx           (coef_idx),
    .coef_wdata         (coef_wdata),
    .coef_done          (coef_done),
    .coef_rdata0        (coef_rdata0),
    .coef_rdata1        (coef_rdata1),
    .x_push_req         (x_push_req),
    .x_push_ack         (x_push_ack),
    .x_cfg_ctrl         (x_cfg_ctrl),
    .x_cfg_align        (x_cfg_align),
    .x_cfg_surv         (x_cfg_surv),
    .x_cfg_thr_small    (x_cfg_thr_small),
    .x_cfg_thr_grad     (x_cfg_thr_grad),
    .x_cfg_eq_shift     (x_cfg_eq_shift),
    .x_cfg_tgt_shift    (x_cfg_tgt_shift),
    .x_cfg_tgt_main     (x_cfg_tgt_main),
    .x_maint_req        (x_maint_req),
    .x_maint_op         (x_maint_op),
    .x_maint_idx        (x_maint_idx),
    .x_maint_wdata      (x_maint_wdata),
    .x_maint_ack        (x_maint_ack),
    .x_maint_aborted    (x_maint_aborted),
    .x_maint_rdata      (x_maint_rdata),
    .x_ch_idle          (x_ch_idle),
    .x_ch_in_reset      (x_ch_in_reset),
    .x_rst_echo         (x_rst_echo),
    .x_shadow_complete  (x_shadow_complete),
    .x_strobe_miss      (x_strobe_miss),
    .x_grad_overrun     (x_grad_overrun)
  );

  // detector port group, clocked early
  tae_detport u_detport (
    .clk        (clk_tree),
    .rst        (rst_det),
    .det_valid  (det_valid),
    .det_dec    (det_dec),
    .det_surv   (det_surv),
    .det_best   (det_best),
    .tgt_in     (upd_tgt),
    .det_tgt    (det_tgt),
    .valid_q    (det_valid_q),
    .dec_q      (det_dec_q),
    .surv_q     (det_surv_q),
    .best_q     (det_best_q)
  );

  tae_align u_align (
    .clk        (gclk_align),
    .rst        (rst_align),
    .align_delay(cfg_align_delay),
    .eq_raw0    (eq_raw0),
    .eq_raw1    (eq_raw1),
    .eq_y       (eq_y),
    .x0_d       (x0_d),
    .x1_d       (x1_d),
    .y_d        (y_d)
  );

  tae_surv u_surv (
    .clk        (gclk_surv),
    .rst        (rst_surv),
    .surv_delay (cfg_surv_delay),
    .surv_q     (det_surv_q),
    .best_q     (det_best_q),
    .surv_d     (surv_d),
    .best_d     (best_d)
  );

  tae_extract u_extract (
    .clk         (gclk_extract),
    .rst         (rst_extract),
    .valid_q     (det_valid_q),
    .dec_q       (det_dec_q),
    .surv_d      (surv_d),
    .best_d      (best_d),
    .y_d         (y_d),
    .x0_d        (x0_d),
    .x1_d        (x1_d),
    .tgt_applied (upd_tgt),
    .tgt_main    (cfg_tgt_main),
    .ev_insec    (ev_insec),
    .ev_type     (ev_type),
    .ev_pattern  (ev_pattern),
    .ev_margin   (ev_margin),
    .ev_sgn      (ev_sgn),
    .ev_e_ml     (ev_e_ml),
    .ev_e_c      (ev_e_c),
    .ev_b_ml     (ev_b_ml),
    .ev_b_c      (ev_b_c),
    .ev_x0       (ev_x0),
    .ev_x1       (ev_x1),
    .ev_best_miss(ev_best_miss)
  );

  tae_stats u_stats (
    .clk        (gclk_stats),
    .rst        (rst_stats),
    .freeze     (cfg_stats_freeze),
    .thr_small  (cfg_thr_small),
    .ev_insec   (ev_insec),
    .ev_type    (ev_type),
    .ev_pattern (ev_pattern),
    .ev_margin  (ev_margin),
    .slot_req   (stats_req),
    .slot_clear (stats_op_clear),
    .slot_ctx   (stats_ctx),
    .slot_done  (stats_done),
    .slot_rdata (stats_rdata)
  );

  tae_grad #(
    .EQ_TAPS(EQ_TAPS)
  ) u_grad (
    .clk        (gclk_grad),
    .rst        (rst_grad),
    .thr_grad   (cfg_thr_grad),
    .upd_busy   (upd_busy),
    .ev_insec   (ev_insec),
    .ev_margin  (ev_margin),
    .ev_sgn     (ev_sgn),
    .ev_e_ml    (ev_e_ml),
    .ev_e_c     (ev_e_c),
    .ev_b_ml    (ev_b_ml),
    .ev_b_c     (ev_b_c),
    .ev_x0      (ev_x0),
    .ev_x1      (ev_x1),
    .rd_en      (grad_rd_en),
    .rd_idx     (grad_rd_idx),
    .rd_data    (grad_rd_data),
    .sector_end (grad_sector_end),
    .overrun    (grad_overrun)
  );

  tae_update #(
    .EQ_TAPS(EQ_TAPS)
  ) u_update (
    .clk            (gclk_update),
    .rst            (rst_update),
    .adapt_eq       (cfg_adapt_eq),
    .adapt_tgt      (cfg_adapt_tgt),
    .eq_shift       (cfg_eq_shift),
    .tgt_shift      (cfg_tgt_shift),
    .sector_end     (grad_sector_end),
    .rd_en          (grad_rd_en),
    .rd_idx         (grad_rd_idx),
    .rd_data        (grad_rd_data),
    .load           (upd_load),
    .coef_req       (coef_req),
    .coef_op        (coef_op),
    .coef_idx       (coef_idx),
    .coef_wdata     (coef_wdata),
    .coef_done      (coef_done),
    .coef_rdata0    (coef_rdata0),
    .coef_rdata1    (coef_rdata1),
    .busy           (upd_busy),
    .done           (upd_done),
    .shadow_complete(upd_shadow_complete),
    .strobe_miss    (upd_strobe_miss),
    .eq_coef        (eq_coef),
    .tgt            (upd_tgt)
  );

  // bus interface
  tae_ahb #(
    .EQ_TAPS(EQ_TAPS)
  ) u_ahb (
    .clk              (hclk_tree),
    .hresetn          (hresetn),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hburst           (hburst),
    .hprot            (hprot),
    .hwdata           (hwdata),
    .hready           (hready),
    .hrdata           (hrdata),
    .hreadyout        (hreadyout),
    .hresp            (hresp),
    .x_push_req       (x_push_req),
    .x_push_ack       (x_push_ack),
    .x_cfg_ctrl       (x_cfg_ctrl),
    .x_cfg_align      (x_cfg_align),
    .x_cfg_surv       (x_cfg_surv),
    .x_cfg_thr_small  (x_cfg_thr_small),
    .x_cfg_thr_grad   (x_cfg_thr_grad),
    .x_cfg_eq_shift   (x_cfg_eq_shift),
    .x_cfg_tgt_shift  (x_cfg_tgt_shift),
    .x_cfg_tgt_main   (x_cfg_tgt_main),
    .x_maint_req      (x_maint_req),
    .x_maint_op       (x_maint_op),
    .x_maint_idx      (x_maint_idx),
    .x_maint_wdata    (x_maint_wdata),
    .x_maint_ack      (x_maint_ack),
    .x_maint_aborted  (x_maint_aborted),
    .x_maint_rdata    (x_maint_rdata),
    .x_ch_idle        (x_ch_idle),
    .x_ch_in_reset    (x_ch_in_reset),
    .x_rst_echo       (x_rst_echo),
    .x_shadow_complete(x_shadow_complete),
    .x_strobe_miss    (x_strobe_miss),
    .x_grad_overrun   (x_grad_overrun)
  );

endmodule

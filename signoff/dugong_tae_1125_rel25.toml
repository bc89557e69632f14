include = "signoff/dugong_tae_1125.limits.toml"
design = "build/rel25/src/design.json"
patience = 3

[vars]
layout = "build/rel25/flow/slew_final"

[files]
synth = "build/rel25/flow/1_synth.v"
def = "$layout.def"
gds = "$layout.gds"

[[mode]]
name = "func"
sdc = ["constraints/grade_1125/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan and stitched after placement"

[[timing.offset]]
name = ["u_detport.*"]
reason = "the detector-port registers sit on an early branch so that the unregistered detector budget of 578 ps in and out can be met"

[[crossing]]
scheme = "reset"
from = ["rst_ch_n"]
reason = "the clk_ch reset pin is asynchronous and only reaches the two-flop reset synchronizer"
modes = ["func"]

[power]
workload = "test=workload +period_ns=0.889"
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"

[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "htrans[0]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "the slave ignores HBURST and HPROT, needs only HTRANS[1] to tell a transfer from IDLE or BUSY, and no register holds HWDATA bits 31 to 28"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.x_maint_req", "u_ahb.x_push_req", "u_ahb.x_rst_echo", "u_ctrl.ch_in_reset", "u_ctrl.grad_overrun_flag", "u_ctrl.strobe_miss_flag", "u_ctrl.x_ch_idle", "u_ctrl.x_maint_ack", "u_ctrl.x_push_ack", "u_update.shadow_complete"]
reason = "single-bit requests, acknowledges, the reset echo and status flags, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.x_cfg_ctrl", "u_ahb.x_cfg_align", "u_ahb.x_cfg_surv", "u_ahb.x_cfg_thr_small", "u_ahb.x_cfg_thr_grad", "u_ahb.x_cfg_eq_shift", "u_ahb.x_cfg_tgt_shift", "u_ahb.x_cfg_tgt_main"]
reason = "configuration push: the words are held from before the push request rises until its acknowledge returns, and clk_ch copies them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.x_maint_op", "u_ahb.x_maint_idx", "u_ahb.x_maint_wdata"]
reason = "maintenance command: op, index and data are held while the request is high, and clk_ch takes them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.x_maint_rdata", "u_ctrl.x_maint_aborted"]
reason = "maintenance answer: the read data and the aborted flag are held while the acknowledge is high, and hclk takes them only on the synchronized acknowledge"

include = "signoff/dugong_tae.limits.toml"
design = "build/eco2/src/design.json"
patience = 3

[vars]
layout = "build/eco2/flow/final"

[files]
synth = "build/eco2/flow/1_synth.v"
def = "$layout.def"
gds = "$layout.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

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
reason = "the detector-port registers sit on an early branch so that the unregistered detector budget of 610 ps in and out can be met"

[[crossing]]
scheme = "reset"
from = ["rst_ch_n"]
reason = "the clk_ch reset pin is asynchronous and only reaches the two-flop reset synchronizer"
modes = ["func"]

[power]
workload = "test=workload"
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

# ECO 2 on release 1.1's routed layout: the cones of u_grad.take_event, u_grad.overrun, u_cg_grad.en_q and the new
# register u_ctrl.grad_fresh come from the 1.2 RTL's synthesis, with every standing cell locked
[frozen]
start = "build/eco1/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["rebuffer5865", "_089264_", "_089261_", "rebuffer5864", "_089260_", "_089225_", "_089259_", "_089254_", "_089255_", "_089256_", "_089257_", "_089258_", "_089250_", "_089251_", "_089252_", "_089253_", "_089246_", "_089247_", "_089248_", "_089249_", "u_ctrl.grad_fresh$_DFF_P_"]
reason = "the 1.1 gates of the three standing registers' fan-in that nothing reads after the ECO are removed, and the new register joins the control group's clock tree"

# the synthesized cone has 68 gates and one new register, and each of the four changed registers may get up
# to two delay cells for hold
[[goal]]
figure = "cells_added"
max = 77

# at most the 66 gates of the three standing registers' cone in 1.1's routed netlist
[[goal]]
figure = "cells_removed"
max = 66

# the delay cells of the detector and sector inputs that the plan gives another flavour, in place
[[goal]]
figure = "cells_resized"
max = 211

# no standing cell moves
[[goal]]
figure = "cells_moved"
max = 0

# the cone's 68 nets, the new register's output and clock nets, up to 8 delay-cell nets, the 40 register
# outputs that the cone taps and the 66 nets of 1.1's cone, which lose loads or go
[[goal]]
figure = "nets_rerouted"
max = 184

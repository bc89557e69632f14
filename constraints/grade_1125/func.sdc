# clocks
# the grade's period; the detector budget and the crossing bounds follow it
set channel_period 889
create_clock -name clk_ch -period $channel_period [get_ports clk_ch]
set_clock_uncertainty -setup 28 [get_clocks clk_ch]
set_clock_uncertainty -hold 8 [get_clocks clk_ch]

create_clock -name hclk -period 4000 [get_ports hclk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

# ideal until the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# functional mode
# test_mode low selects clk_ch and hclk at u_ckmux_ch and u_ckmux_h, so scan_clk reaches no register
set_case_analysis 0 [get_ports test_mode]
# scan_en low leaves the regional gates to their enable registers and the flops on their functional data
set_case_analysis 0 [get_ports scan_en]

# variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAM views are typical only, so their delays take 10% in place of 5%
set sram_cells [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [get_ports {det_tgt[*]}]
set_load 4 [get_ports {eq_coef[*] hrdata[*] hreadyout hresp scan_out[*]}]

# mean clock arrival
source /opt/signoff/sdc.tcl

# detector, clk_ch at the pins, 65% of the period outside
set detector_budget [expr {ceil(0.65 * $channel_period)}]
set detector_inputs [get_ports {det_valid det_dec[*] det_surv[*] det_best[*]}]
set_input_delay -clock clk_ch -max $detector_budget $detector_inputs
set_input_delay -clock clk_ch -min 0 $detector_inputs
set_output_delay -clock clk_ch -max $detector_budget [get_ports {det_tgt[*]}]
set_output_delay -clock clk_ch -min 0 [get_ports {det_tgt[*]}]

# equalizer and sector, clk_ch from its mean arrival
set channel_mean [at_mean_arrival clk_ch]
set west_inputs [get_ports {eq_raw0[*] eq_raw1[*] eq_y[*] sec_gate sec_strobe}]
set_input_delay {*}$channel_mean -max 425 $west_inputs
set_input_delay {*}$channel_mean -min 0 $west_inputs
set_output_delay {*}$channel_mean -max 375 [get_ports {eq_coef[*]}]
set_output_delay {*}$channel_mean -min 0 [get_ports {eq_coef[*]}]

# ahb-lite, hclk from its mean arrival
set bus_mean [at_mean_arrival hclk]
set bus_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}]
set bus_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay {*}$bus_mean -max 2000 $bus_inputs
set_input_delay {*}$bus_mean -min 0 $bus_inputs
set_output_delay {*}$bus_mean -max 2000 $bus_outputs
set_output_delay {*}$bus_mean -min 0 $bus_outputs

# clk_ch reset
# rst_ch_n is asynchronous and reaches only the reset synchronizer, so it is bounded like a crossing
set_max_delay $channel_period -ignore_clock_latency -from [get_ports rst_ch_n]
# rst_ch_n can change at any time, so it has no hold relation to clk_ch
set_false_path -hold -from [get_ports rst_ch_n]

# scan ports
# chains 0 to 14 hold clk_ch registers and chain 15 the hclk ones, so the scan ports take those clocks
# before they are cut
set channel_scan_in {}
set channel_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend channel_scan_in "scan_in\[$chain\]"
  lappend channel_scan_out "scan_out\[$chain\]"
}
set_input_delay -clock clk_ch 0 [get_ports $channel_scan_in]
set_input_delay -clock hclk 0 [get_ports {scan_in[15]}]
set_output_delay -clock clk_ch 0 [get_ports $channel_scan_out]
set_output_delay -clock hclk 0 [get_ports {scan_out[15]}]
# scan_in reaches only the scan pins of the flops, which scan_en deselects in this mode
set_false_path -from [get_ports {scan_in[*]}]
# the chains shift only in shift mode, so nothing outside samples the scan outputs in this mode
set_false_path -to [get_ports {scan_out[*]}]

# crossings from hclk
# the clocks stay ungrouped, since a clock group would also drop the bounds below, so a crossing register
# missing from these lists shows up as a failing path between the clocks
set bus_requests [get_pins {u_ahb.x_push_req*/CLK u_ahb.x_maint_req*/CLK u_ahb.x_rst_echo*/CLK}]
set bus_words [get_pins {u_ahb.x_cfg_*/CLK u_ahb.x_maint_op*/CLK u_ahb.x_maint_idx*/CLK u_ahb.x_maint_wdata*/CLK}]
set bus_starts [concat $bus_requests $bus_words]
# requests enter two-flop synchronizers and words stay still while their request is high, so one clk_ch
# period bounds them
set_max_delay $channel_period -ignore_clock_latency -from $bus_starts -to [get_clocks clk_ch]
# hclk and clk_ch are asynchronous, so these paths have no hold relation
set_false_path -hold -from $bus_starts -to [get_clocks clk_ch]

# crossings from clk_ch
set channel_handshakes [get_pins {u_ctrl.x_push_ack*/CLK u_ctrl.x_maint_ack*/CLK u_ctrl.x_ch_idle*/CLK u_ctrl.ch_in_reset*/CLK}]
set channel_flags [get_pins {u_ctrl.strobe_miss_flag*/CLK u_ctrl.grad_overrun_flag*/CLK u_update.shadow_complete*/CLK}]
set channel_words [get_pins {u_ctrl.x_maint_rdata*/CLK u_ctrl.x_maint_aborted*/CLK}]
set channel_starts [concat $channel_handshakes $channel_flags $channel_words]
# acknowledges and flags enter two-flop synchronizers and the read data stays still while the acknowledge
# is high, so one clk_ch period bounds them
set_max_delay $channel_period -ignore_clock_latency -from $channel_starts -to [get_clocks hclk]
# clk_ch and hclk are asynchronous, so these paths have no hold relation
set_false_path -hold -from $channel_starts -to [get_clocks hclk]

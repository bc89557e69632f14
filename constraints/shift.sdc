# clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# ideal until the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# shift mode
# test_mode high selects scan_clk at u_ckmux_ch and u_ckmux_h, so it drives both trees
set_case_analysis 1 [get_ports test_mode]
# scan_en high holds every regional gate open and puts the flops on their scan inputs
set_case_analysis 1 [get_ports scan_en]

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

# every port, scan_clk at the pins
set shift_inputs [all_inputs -no_clocks]
set_input_delay -clock scan_clk -max 3000 $shift_inputs
set_input_delay -clock scan_clk -min 0 $shift_inputs
set_output_delay -clock scan_clk -max 3000 [all_outputs]
set_output_delay -clock scan_clk -min 0 [all_outputs]

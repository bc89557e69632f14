source flow/corners.tcl
read_db $::env(FLOW_BUILD)/5_route.odb
set ::clock_tree_built 1
read_modes
source $platform/setRC.tcl

# fill cells, then every supply pin on its net
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# the grid reaches the block's M9 pins; the platform gives M8 and M9 no resistance
set_layer_rc -layer M8 -resistance $::env(M8_RESISTANCE)
set_layer_rc -layer M9 -resistance $::env(M9_RESISTANCE)
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(FLOW_BUILD)/6_final.odb
write_def $::env(FLOW_BUILD)/final.def
write_verilog $::env(FLOW_BUILD)/final.v

# timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLOW_BUILD)/6_final.spef
read_spef $::env(FLOW_BUILD)/6_final.spef
report_corners 6_final
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $::env(FLOW_REPORTS)/6_final_paths.rpt
report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $::env(FLOW_REPORTS)/6_final_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(FLOW_REPORTS)/6_final_limits.rpt
report_design_area

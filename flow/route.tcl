source flow/corners.tcl
read_db $::env(FLOW_BUILD)/4_cts.odb
set ::clock_tree_built 1
read_modes
source $platform/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CTS_TRUNK_LAYERS)
set_dont_use $::env(DONT_USE_CELLS)

# global route
global_route -congestion_report_file $::env(FLOW_REPORTS)/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners 5_1_global_route

# antennas; the kit's LEF sets no antenna rules, so the check finds none
set antennas [check_antennas -report_file $::env(FLOW_REPORTS)/5_1_antennas.rpt]
if {$antennas > 0} {
    repair_antennas -jumper_only
}

# repair on the global routes at both corners; changed nets are routed again at the end
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use $::env(HOLD_CELLS)
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_corners 5_1_repaired
write_db $::env(FLOW_BUILD)/5_1_global_route.odb

# detailed route
detailed_route -output_drc $::env(FLOW_REPORTS)/5_2_route_drc.rpt -verbose 1
global_connect
write_db $::env(FLOW_BUILD)/5_route.odb
write_def $::env(FLOW_BUILD)/5_route.def

# timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLOW_BUILD)/5_route.spef
read_spef $::env(FLOW_BUILD)/5_route.spef
report_corners 5_2_route
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $::env(FLOW_REPORTS)/5_2_route_paths.rpt
report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $::env(FLOW_REPORTS)/5_2_route_paths.rpt

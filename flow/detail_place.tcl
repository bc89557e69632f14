source flow/libs.tcl
read_db $::env(FLOW_BUILD)/3_2_place_gp.odb
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE_CELLS)

# slew, load and fanout; scan_en and test_mode are held by case analysis and get their trees here too
estimate_parasitics -placement
repair_design -case_ports

if {[info exists ::env(SPARE_CELLS)]} {
    source flow/spares.tcl
}
if {[info exists ::env(PLACE_PORT_CAPTURE_PORTS)]} {
    source flow/port_captures.tcl
}

detailed_placement

# the capture registers placed at their pins stay there
if {[info exists ::env(PLACE_PORT_CAPTURE_PORTS)]} {
    foreach name $port_captures {
        [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
    }
}
improve_placement
check_placement -verbose

source flow/report_timing.tcl
report_stage 3_3_place_dp

global_connect
write_db $::env(FLOW_BUILD)/3_3_place_dp.odb
write_def $::env(FLOW_BUILD)/3_3_place_dp.def

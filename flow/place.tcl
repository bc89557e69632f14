source flow/libs.tcl
read_db $::env(FLOW_BUILD)/2_floorplan.odb
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE_CELLS)

# first placement, for the scan order only
global_placement -skip_io -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)
source flow/scan_stitch.tcl
write_db $::env(FLOW_BUILD)/3_1_scan.odb

# port buffers, then the placement proper. The functional constraints know no scan clock, so its port
# would be buffered as data; that buffer would only make the shift trees later, and comes off again.
buffer_ports
foreach pin [get_pins -of_objects [get_nets -of_objects [get_ports scan_clk]] -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[string match BUF* [get_property $cell ref_name]]} {
        remove_buffers [list $cell]
    }
}
global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

source flow/report_timing.tcl
report_stage 3_2_place_gp

global_connect
write_db $::env(FLOW_BUILD)/3_2_place_gp.odb
write_def $::env(FLOW_BUILD)/3_2_place_gp.def
write_verilog $::env(FLOW_BUILD)/3_2_place_gp.v

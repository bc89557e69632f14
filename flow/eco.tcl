source flow/corners.tcl
read_db $::env(FLOW_BUILD)/6_final.odb
set ::clock_tree_built 1
read_modes
source $platform/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CTS_TRUNK_LAYERS)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# sign-off's parasitics for each corner where they are given, else a fresh extraction
if {[file exists $::env(ECO_SPEF_SS)] && [file exists $::env(ECO_SPEF_FF)]} {
    foreach scene $scenes {
        read_spef -corner $scene $::env(ECO_SPEF_[string toupper [lindex [split $scene _] 1]])
    }
} else {
    puts "no sign-off parasitics at $::env(ECO_SPEF_SS), extracting"
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(FLOW_BUILD)/7_eco_before.spef
    read_spef $::env(FLOW_BUILD)/7_eco_before.spef
}
report_corners 7_eco_before
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(FLOW_REPORTS)/7_eco_before_limits.rpt

# delay cells and buffers of other flavours on the port paths, where a plan gives them. The flavours share
# one footprint and the same pins, so no wire moves for them.
set swapped {}
proc eco_swap {name from to} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from} {
        error "$name is not a $from"
    }
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    replace_cell [get_cells $name] [get_lib_cells */$to]
    $inst setDoNotTouch $touch
    lappend ::swapped $name
}
if {[info exists ::env(ECO_PORTS_TCL)]} {
    source $::env(ECO_PORTS_TCL)
    puts "eco: [llength $swapped] cells change flavour"
    report_corners 7_eco_swapped
}

# standing cells are locked, so that only new and resized cells move
remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked [$inst getName]
    }
}

# repairs of the last slew, setup and hold misses, with the wires of the touched nets routed anew
global_route -start_incremental
if {[info exists ::env(ECO_CHAIN_PORTS)]} {
    source flow/eco_chains.tcl
}
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
set_dont_use $::env(HOLD_CELLS)
detailed_placement
foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement
global_route -end_incremental
detailed_route -output_drc $::env(FLOW_REPORTS)/7_eco_drc.rpt -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(FLOW_BUILD)/7_eco.odb
write_def $::env(FLOW_BUILD)/eco_final.def
write_verilog $::env(FLOW_BUILD)/eco_final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLOW_BUILD)/7_eco.spef
read_spef $::env(FLOW_BUILD)/7_eco.spef
report_corners 7_eco
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $::env(FLOW_REPORTS)/7_eco_paths.rpt
report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $::env(FLOW_REPORTS)/7_eco_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(FLOW_REPORTS)/7_eco_limits.rpt

source flow/corners.tcl
read_db $::env(FLOW_BUILD)/4_1_cts.odb
set ::clock_tree_built 1
read_modes
source $platform/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CTS_TRUNK_LAYERS)
set_dont_use $::env(DONT_USE_CELLS)
source flow/report_timing.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc inst_of {pin} {
    $::block findInst [get_full_name [get_cells -of_objects $pin]]
}

# centre of an instance in microns
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# timing repair at both corners; the delay cells serve hold alone
repair_design -slew_margin $::env(SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# worst slack of the paths from a port in one scene
proc port_slack {port delay scene} {
    set path [lindex [find_timing_paths -from $port -path_delay $delay -corner $scene -sort_by_slack] 0]
    expr {$path eq "" ? 1e6 : [sta::time_sta_ui [$path slack]]}
}

# The equalizer and sector inputs count from the mean clock arrival in the functional mode but from the
# pin in shift mode, which leaves their hold little room. A delay cell takes nearly three times as long
# at the slow corner as at the fast one, where the tree takes 1.6 times, so these ports get chains of
# SLVT buffers, whose ratio is 1.9, up to their shift hold at both corners.
set chained 0
set ports [lmap port [get_ports $::env(SHIFT_HOLD_PORTS) -filter "direction == input"] {
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"] 0]
    if {$driver eq ""} continue
    if {[string match BUF* [get_property [get_cells -of_objects $driver] ref_name]]} {
        replace_cell [get_cells -of_objects $driver] $::env(SHIFT_HOLD_CELL)
    } else {
        # repair may have left an inverter pair at the port, which must keep its function, so the chain
        # starts with a buffer of its own
        lassign [centre [inst_of $driver]] x y
        insert_buffer -net [get_full_name [get_nets -of_objects $port]] -buffer_cell $::env(SHIFT_HOLD_CELL) \
            -location [list $x $y] -buffer_name shift_hold -net_name shift_hold
    }
    set port
}]
set chain_ports $ports
while {[llength $ports]} {
    set next {}
    foreach port $ports {
        set hold [expr {min([port_slack $port min shift_ss], [port_slack $port min shift_ff])}]
        if {$hold >= $::env(HOLD_MARGIN) || [port_slack $port max func_ss] < $::env(PORT_SETUP_MARGIN)} continue
        set driver [lindex [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"] 0]
        set net [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == output"]]
        lassign [centre [inst_of $driver]] x y
        set buffer [insert_buffer -net [get_full_name $net] -buffer_cell $::env(SHIFT_HOLD_CELL) \
            -location [list $x $y] -buffer_name shift_hold -net_name shift_hold]
        estimate_parasitics -placement
        if {[port_slack $port max func_ss] < $::env(PORT_SETUP_MARGIN)} {
            remove_buffers [list $buffer]
            estimate_parasitics -placement
            continue
        }
        incr chained
        lappend next $port
    }
    set ports $next
}
puts "$chained buffers in the shift hold chains"

# the chains stand as they are, so that hold repair puts no slower cells on them
foreach port $chain_ports {
    set net [get_nets -of_objects $port]
    set_dont_touch $net
    while {1} {
        set load [lindex [get_pins -quiet -of_objects $net -filter "direction == input"] 0]
        if {$load eq ""} break
        set cell [get_cells -of_objects $load]
        if {![string match BUF* [get_property $cell ref_name]]} break
        set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        set_dont_touch [list $cell $net]
    }
}
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use $::env(HOLD_CELLS)
detailed_placement
check_placement

report_stage 4_cts
report_corners 4_cts

# the estimate is the same in every scene
estimate_parasitics -placement -spef_file $::env(FLOW_BUILD)/4_cts.spef
file rename -force $::env(FLOW_BUILD)/4_cts_func_ss.spef $::env(FLOW_BUILD)/4_cts.spef
file delete {*}[glob $::env(FLOW_BUILD)/4_cts_*.spef]

global_connect
write_db $::env(FLOW_BUILD)/4_cts.odb
write_def $::env(FLOW_BUILD)/4_cts.def

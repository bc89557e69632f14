# Hold chains of the inputs in ECO_CHAIN_PORTS, set again on sign-off's parasitics. The gates between a
# chain and its register take the SLVT flavour, since an RVT gate there costs setup at SS at three times its
# delay at FF. Each input then gets a stage more while its hold in either mode at either corner is under
# ECO_CHAIN_HOLD and its setup at SS keeps ECO_CHAIN_SETUP, or a stage less while its setup is under
# ECO_CHAIN_SETUP and its hold keeps ECO_CHAIN_HOLD, and last its buffers take slower flavours one at a time.
set chain_cell $::env(SHIFT_HOLD_CELL)
set chain_hold $::env(ECO_CHAIN_HOLD)
set chain_setup $::env(ECO_CHAIN_SETUP)
set dbu [$block getDbUnitsPerMicron]

proc chain_slack {port delay scene} {
    set worst 1e9
    foreach path [find_timing_paths -from [get_ports $port] -path_delay $delay -corner $scene -group_path_count 100] {
        set worst [expr {min($worst, [sta::time_sta_ui [$path slack]])}]
    }
    return $worst
}

proc chain_window {port} {
    set hold [tcl::mathfunc::min {*}[lmap scene {shift_ff shift_ss func_ff} {chain_slack $port min $scene}]]
    list [chain_slack $port max func_ss] $hold
}

# the chain's buffers from the port on, and the cells after them up to the register
proc chain_cells {port} {
    set buffers {}
    set net [get_nets -of_objects [get_ports $port]]
    while {1} {
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        if {[llength $loads] != 1} break
        set cell [get_cells -of_objects [lindex $loads 0]]
        if {[get_property $cell ref_name] ne $::chain_cell} break
        lappend buffers [get_full_name $cell]
        set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    }
    return [list $buffers [get_full_name $net]]
}

proc untouch {cell} {
    set inst [$::block findInst $cell]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 0
        }
    }
}

proc flavour_gates {net} {
    set count 0
    while {1} {
        set loads [get_pins -quiet -of_objects [get_nets $net] -filter "direction == input"]
        if {[llength $loads] != 1} break
        set cell [get_cells -of_objects [lindex $loads 0]]
        set master [get_property $cell ref_name]
        if {![regexp {^(INV|AND|BUF)} $master] || [get_pins -quiet [get_full_name $cell]/CLK] ne ""} break
        set fast [regsub {_ASAP7_75t_(R|L)$} $master _ASAP7_75t_SL]
        if {$fast ne $master} {
            untouch [get_full_name $cell]
            replace_cell $cell $fast
            incr count
        }
        set net [get_full_name [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
    }
    return $count
}

set chain_table [open $::env(FLOW_REPORTS)/7_eco_chains.rpt w]
puts $chain_table [format "%-14s %8s %8s %8s %8s %6s %6s %6s" port setup hold setup hold gates stages slowed]
foreach port [lmap port [get_ports $::env(ECO_CHAIN_PORTS) -filter "direction == input"] {get_full_name $port}] {
    lassign [chain_window $port] setup_before hold_before
    lassign [chain_cells $port] buffers tail
    foreach buffer $buffers {
        untouch $buffer
    }
    set gates [flavour_gates $tail]
    set stages 0
    for {set step 0} {$step < 8} {incr step} {
        lassign [chain_window $port] setup hold
        lassign [chain_cells $port] buffers tail
        if {$hold < $chain_hold && $setup >= $chain_setup} {
            set last [lindex $buffers end]
            set box [[$block findInst $last] getBBox]
            set added [insert_buffer -net $tail -buffer_cell $chain_cell \
                -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
                -buffer_name eco_chain -net_name eco_chain]
            if {[lindex [chain_window $port] 0] < $chain_setup} {
                remove_buffers [list $added]
                break
            }
            incr stages
        } elseif {$setup < $chain_setup && $hold >= $chain_hold && [llength $buffers] > 1} {
            set last [lindex $buffers end]
            set box [[$block findInst $last] getBBox]
            set place [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
            remove_buffers [list $last]
            if {[lindex [chain_window $port] 1] < $chain_hold} {
                lassign [chain_cells $port] buffers tail
                insert_buffer -net $tail -buffer_cell $chain_cell -location $place -buffer_name eco_chain -net_name eco_chain
                break
            }
            incr stages -1
        } else {
            break
        }
    }

    # then buffers of the chain, the last first, take the next slower flavour while hold is under the
    # target and setup keeps its floor, a step of about 1 ps of hold for 3.5 ps of setup
    set slowed 0
    lassign [chain_cells $port] buffers tail
    foreach buffer [lreverse $buffers] {
        lassign [chain_window $port] setup hold
        if {$hold >= $chain_hold} break
        set master [get_property [get_cells $buffer] ref_name]
        set slower [regsub {_ASAP7_75t_SL$} $master _ASAP7_75t_L]
        if {$slower eq $master} continue
        replace_cell [get_cells $buffer] $slower
        if {[lindex [chain_window $port] 0] < $chain_setup} {
            replace_cell [get_cells $buffer] $master
            break
        }
        incr slowed
    }

    lassign [chain_window $port] setup_after hold_after
    puts $chain_table [format "%-14s %+8.1f %+8.1f %+8.1f %+8.1f %6d %+6d %6d" $port $setup_before $hold_before \
        $setup_after $hold_after $gates $stages $slowed]
}
close $chain_table

source flow/corners.tcl
read_db $::env(ECO_DB_IN)
set ::clock_tree_built 1
read_modes
set block [ord::get_db_block]
set db [ord::get_db]

foreach scene $scenes {
    read_spef -corner $scene $::env(ECO_SPEF_[string toupper [lindex [split $scene _] 1]])
}

set hold_target $::env(ECO_PORT_HOLD_TARGET)
set setup_floor $::env(ECO_PORT_SETUP_FLOOR)
set flavours {SL L R}

proc slack {pin delay scenes} {
    set worst 1e9
    foreach scene $scenes {
        foreach path [find_timing_paths -to $pin -path_delay $delay -corner $scene -group_path_count 1] {
            set worst [expr {min($worst, [sta::time_sta_ui [$path slack]])}]
        }
    }
    return $worst
}

proc window {pin} {
    list [slack $pin max {func_ss}] [slack $pin min {func_ff shift_ff}]
}

# a buffer or delay cell of one flavour, and the same cell in another
proc flavour {master} {
    if {[regexp {^(HB[0-9]xp67|BUFx[0-9]+f?)_ASAP7_75t_(SL|L|R)$} $master -> base flavour]} {
        return [list $base $flavour]
    }
    return {}
}

# the shift hold buffers are dont_touch, which holds their nets but not their flavour
proc swap {name master} {
    set inst [$::block findInst $name]
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    replace_cell [get_cells $name] [get_lib_cells */$master]
    $inst setDoNotTouch $touch
}

proc strength {name} {
    set base [lindex [flavour [get_property [get_cells $name] ref_name]] 0]
    expr {[regexp {^HB([0-9])} $base -> size] ? $size : 0}
}

# gates that a path to one register may pass on its way from the delay cells, by default an AND gate;
# ECO_PORT_THROUGH names others, such as an inverter pair that repair left at a port
set through_cells [expr {[info exists ::env(ECO_PORT_THROUGH)] ? $::env(ECO_PORT_THROUGH) : {AND*}}]
proc through {master} {
    foreach pattern $::through_cells {
        if {[string match $pattern $master]} {
            return 1
        }
    }
    return 0
}

# the buffers and delay cells that lead to this pin alone: each drives one load on the way to it
proc own_cells {pin} {
    set cells {}
    foreach path [concat [find_timing_paths -to $pin -path_delay min -corner func_ff -group_path_count 1] \
                         [find_timing_paths -to $pin -path_delay max -corner func_ss -group_path_count 1]] {
        foreach point [get_property $path points] {
            set point_pin [get_property $point pin]
            if {[get_property $point_pin direction] ne "output" || [get_property $point_pin is_port]} {
                continue
            }
            set cell [get_cells -of_objects $point_pin]
            set name [get_full_name $cell]
            if {![llength [flavour [get_property $cell ref_name]]] || [lsearch -exact $cells $name] >= 0} {
                continue
            }
            set inst [$::block findInst $name]
            set exclusive 1
            while {$inst ne "NULL"} {
                set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
                set loads [lmap iterm [[$output getNet] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
                if {[llength $loads] != 1 || [llength [[$output getNet] getBTerms]]} {
                    set exclusive 0
                    break
                }
                set load [lindex $loads 0]
                if {[get_full_name [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]] eq [get_full_name $pin]} {
                    break
                }
                set inst [$load getInst]
                if {![llength [flavour [[$inst getMaster] getName]]] && ![through [[$inst getMaster] getName]]} {
                    set exclusive 0
                    break
                }
            }
            if {$exclusive} {
                lappend cells $name
            }
        }
    }
    return $cells
}

set plan [open $::env(ECO_PORTS_OUT) w]
set table [open $::env(ECO_PORTS_TABLE) w]
puts $table [format "%-36s %8s %8s %8s %8s  %s" endpoint "setup" "hold" "setup" "hold" swaps]

# detector inputs: the delay cells in front of each register take faster flavours, the slowest first,
# as long as the register keeps the hold target at the fast corner
set ends {}
foreach port [get_ports {det_valid det_dec[*] det_surv[*] det_best[*]}] {
    foreach path [find_timing_paths -from $port -path_delay min -corner func_ff -group_path_count 1000 -endpoint_path_count 1] {
        dict set ends [get_full_name [get_property $path endpoint]] 1
    }
}
set swaps 0
foreach end [lsort -dictionary [dict keys $ends]] {
    set pin [get_pins $end]
    lassign [window $pin] setup_before hold_before
    set cells [own_cells $pin]
    set done {}
    foreach name [lsort -command {apply {{a b} { expr {[strength $b] - [strength $a]} }}} $cells] {
        set master [get_property [get_cells $name] ref_name]
        lassign [flavour $master] base now
        foreach faster [lrange $flavours 0 [expr {[lsearch $flavours $now] - 1}]] {
            swap $name ${base}_ASAP7_75t_$faster
            if {[lindex [window $pin] 1] >= $hold_target} {
                lappend done "$name $master ${base}_ASAP7_75t_$faster"
                break
            }
            swap $name $master
        }
    }
    lassign [window $pin] setup_after hold_after
    foreach item $done {
        puts $plan "eco_swap $item"
    }
    incr swaps [llength $done]
    puts $table [format "%-36s %+8.1f %+8.1f %+8.1f %+8.1f  %d" $end $setup_before $hold_before $setup_after $hold_after [llength $done]]
}

# sector inputs, and the others named in ECO_PORT_HOLD_INPUTS: their shift hold buffers take slower
# flavours while the functional setup keeps its floor
set hold_inputs {sec_gate sec_strobe}
if {[info exists ::env(ECO_PORT_HOLD_INPUTS)]} {
    set hold_inputs {}
    if {[llength $::env(ECO_PORT_HOLD_INPUTS)]} {
        set hold_inputs [lmap port [get_ports $::env(ECO_PORT_HOLD_INPUTS)] {get_full_name $port}]
    }
}
foreach port $hold_inputs {
    foreach path [find_timing_paths -from [get_ports $port] -path_delay min -corner shift_ff -group_path_count 10 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        set end [get_full_name $pin]
        lassign [window $pin] setup_before hold_before
        set done {}
        foreach name [own_cells $pin] {
            set master [get_property [get_cells $name] ref_name]
            lassign [flavour $master] base now
            foreach slower [lrange $flavours [expr {[lsearch $flavours $now] + 1}] end] {
                lassign [window $pin] setup hold
                if {$hold >= $hold_target} {
                    break
                }
                set was [get_property [get_cells $name] ref_name]
                swap $name ${base}_ASAP7_75t_$slower
                if {[lindex [window $pin] 0] < $setup_floor} {
                    swap $name $was
                    break
                }
            }
            set master_now [get_property [get_cells $name] ref_name]
            if {$master_now ne $master} {
                lappend done "$name $master $master_now"
            }
        }
        lassign [window $pin] setup_after hold_after
        foreach item $done {
            puts $plan "eco_swap $item"
        }
        incr swaps [llength $done]
        puts $table [format "%-36s %+8.1f %+8.1f %+8.1f %+8.1f  %d" $end $setup_before $hold_before $setup_after $hold_after [llength $done]]
    }
}
close $plan
close $table
puts "eco ports: $swaps cells change flavour"

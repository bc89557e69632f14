# ECO 4 plan, one step a session (flow/eco4_session.tcl):
#   swap    func at SS: each SLVT cell, then each LVT cell, to RVT, else to LVT, where every path through
#           it keeps ECO4_SETUP_MARGIN of setup; idle and full-load power before and after
#   pads    at FF in one mode: each closing-ECO pad whose removal keeps ECO4_HOLD_MIN of hold at every end
#           after it, by its own delay and its input wire taken off the slack at its output
#   check   one mode and corner: worst setup or hold of the ends, with every decision applied
source flow/eco4_session.tcl
set step $::env(PLAN_STEP)
set out [open $::env(PLAN_OUT) w]

# groups of cells that keep their flavour: the port chains and port buffers of the region report, the
# clock network, registers and clock gates, ties and spares
set kept_group [dict create]
set csv [open $::env(PLAN_GROUPS)]
gets $csv
while {[gets $csv line] >= 0} {
    lassign [split $line ,] name group
    if {$group in {port_hold port_buffer}} {
        dict set kept_group $name $group
    }
}
close $csv

proc drives_clock {cell} {
    foreach iterm [[sta::sta_to_db_inst $cell] getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}
# the cells ahead of the clock multiplexers, scan_clk's feed buffers among them, which are a clock path
# in shift only
set clock_feed [dict create]
foreach cell [get_fanin -to [get_pins -of_objects [get_cells u_ckmux_*] -filter "direction==input"] -only_cells -flat] {
    dict set clock_feed [get_full_name $cell] 1
}
proc held {cell} {
    set name [get_full_name $cell]
    if {[dict exists $::clock_feed $name]} {
        return 1
    }
    set master [get_property $cell ref_name]
    expr {[dict exists $::kept_group $name] || [string match spare_* $name]
        || [regexp {^(SDF|DFF|DHL|DLL|ICG|TIE|DECAP|FILLER|TAP)} $master] || ![regexp {_(SL|L)$} $master]
        || [drives_clock $cell]}
}

# worst setup slack through a cell, at its outputs; unconstrained reads as a large slack
proc through {cell} {
    set worst 1e9
    foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# standard-cell power of a window in mW: internal and switching, leakage
proc window_power {saif} {
    read_saif -scope $::env(ACTIVITY_SCOPE) $saif
    set dynamic 0.0
    set leakage 0.0
    foreach cell [get_cells *] {
        if {[get_property $cell ref_name] in $::env(MACRO_MASTERS)} continue
        lassign [sta::instance_power $cell [sta::cmd_scene]] internal switching leak total
        set dynamic [expr {$dynamic + 1e3 * ($internal + $switching)}]
        set leakage [expr {$leakage + 1e3 * $leak}]
    }
    list $dynamic $leakage [expr {$dynamic + $leakage}]
}
proc power_line {when} {
    lassign [window_power $::env(PLAN_IDLE_SAIF)] idle_dynamic idle_leakage idle
    lassign [window_power $::env(PLAN_BUSY_SAIF)] busy_dynamic busy_leakage busy
    format "%-7s idle %.3f mW (leakage %.3f), full load %.3f mW, idle share %.2f %%" $when $idle $idle_leakage $busy \
        [expr {100.0 * $idle / $busy}]
}
proc flavours {} {
    set count [dict create SL 0 L 0 R 0 other 0]
    foreach cell [get_cells *] {
        set master [get_property $cell ref_name]
        if {[regexp {^(DECAP|FILLER|TAPCELL)} $master]} continue
        if {[regexp {_(SL|L|R)$} $master -> tag]} {
            dict incr count $tag
        } else {
            dict incr count other
        }
    }
    set all [tcl::mathop::+ {*}[dict values $count]]
    format "cells %d: SLVT %d (%.2f %%), LVT %d, RVT %d" $all [dict get $count SL] [expr {100.0 * [dict get $count SL] / $all}] \
        [dict get $count L] [dict get $count R]
}

if {$step eq "swap"} {
    set margin $::env(ECO4_SETUP_MARGIN)
    puts $out "# threshold swaps at SS in func, each path through a swapped cell keeping $margin ps of setup"
    puts $out "# [flavours]"
    puts $out "# [power_line before]"
    set before [dict create]
    foreach path [find_timing_paths -path_delay max -slack_max 100 -group_path_count 1000000 -endpoint_path_count 1] {
        dict set before [get_property $path endpoint] [get_property $path slack]
    }
    set swapped [dict create]
    set order {}
    foreach cell [get_cells *] {
        if {[held $cell]} continue
        set master [get_property $cell ref_name]
        lappend order [list [expr {[string match *_SL $master] ? 0 : 1}] [through $cell] $cell $master]
    }
    # SLVT first, each flavour from the most slack down
    set order [lsort -index 0 -integer [lsort -index 1 -real -decreasing $order]]
    set kept 0
    foreach entry $order {
        lassign $entry pass slack cell master
        if {[through $cell] < $margin} {
            incr kept
            continue
        }
        set base [regsub {_ASAP7_75t_(SL|L)$} $master {}]
        set done 0
        foreach tag [expr {$pass == 0 ? {R L} : {R}}] {
            set target [get_lib_cells -quiet */${base}_ASAP7_75t_$tag]
            if {[llength $target] != 1} {
                stop "no single library cell ${base}_ASAP7_75t_$tag"
            }
            replace_cell $cell $target
            if {[through $cell] >= $margin} {
                dict set swapped [get_full_name $cell] $master
                set done 1
                break
            }
        }
        if {!$done} {
            replace_cell $cell [get_lib_cells */$master]
            incr kept
        }
    }

    # a slower cell also slows the output slew of the gates it feeds, and so paths that do not pass it: an end
    # that falls below the margin and below its own setup of 2.1 gets back the swaps on its worst path and
    # on the drivers of that path's gates
    set restored 0
    for {set round 0} {$round < 10} {incr round} {
        set fallen 0
        foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 1000000 -endpoint_path_count 1] {
            set pin [get_property $path endpoint]
            set was [expr {[dict exists $before $pin] ? [dict get $before $pin] : 1e9}]
            if {[get_property $path slack] >= $was - 0.05} continue
            incr fallen
            set cells {}
            foreach point [get_property $path points] {
                set cell [get_cells -quiet -of_objects [get_property $point pin]]
                if {$cell eq ""} continue
                lappend cells $cell
                foreach input [get_pins -of_objects $cell -filter "direction==input"] {
                    lappend cells {*}[get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] -filter "direction==output"]]
                }
            }
            foreach cell $cells {
                set name [get_full_name $cell]
                if {![dict exists $swapped $name]} continue
                replace_cell $cell [get_lib_cells */[dict get $swapped $name]]
                dict unset swapped $name
                incr restored
            }
        }
        if {$fallen == 0} break
    }
    dict for {name master} $swapped {
        puts $out "$name $master [get_property [cell_named $name] ref_name]"
    }
    puts $out "# $restored swaps taken back on ends that fell below $margin ps and below their own setup"
    puts $out "# [flavours]"
    puts $out "# [power_line after]"
    puts $out "# worst setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps; $kept candidates kept their flavour"
} elseif {$step eq "pads"} {
    # one pad after the other, each removed in the session once accepted, so that the next one is judged
    # with it gone; a net that loses its pad has no parasitics of its own left, which only lowers hold
    set floor $::env(ECO4_HOLD_MIN)
    puts $out "# closing-ECO pads whose removal keeps $floor ps of hold in $mode at $corner: name, estimate, slack, delay"
    foreach row [read_rows $::env(ECO4_PADS)] {
        set name [lindex $row 0]
        set cell [cell_named $name]
        set in [get_pins -of_objects $cell -filter "direction==input"]
        set y [get_pins -of_objects $cell -filter "direction==output"]
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $in] -filter "direction==output"]
        set slack [get_property $y slack_min]
        if {$slack eq "" || [llength $driver] != 1} {
            puts $out "# $name kept: [expr {$slack eq "" ? "no hold check after it" : "no single driving pin"}]"
            continue
        }
        set delay 0.0
        foreach edge {rise fall} {
            set late [get_property $y arrival_min_$edge]
            set early [get_property $driver arrival_min_$edge]
            if {$late ne "" && $early ne "" && $late - $early > $delay} {
                set delay [expr {$late - $early}]
            }
        }
        set estimate [expr {$slack - $delay}]
        if {$estimate < $floor} {
            puts $out [format "# %s kept: %.1f ps estimated, %.1f ps with it, %.1f ps its delay" $name $estimate $slack $delay]
            continue
        }
        remove_buffers $name
        if {[$block findInst $name] ne "NULL"} {
            puts $out "# $name kept: the removal refused it"
            continue
        }
        puts $out [format "%s %.1f %.1f %.1f" $name $estimate $slack $delay]
    }
} elseif {$step eq "chain_remove" || $step eq "chain_swap"} {
    # the chain of each equalizer and sector input, from its pin to its capture register, past the port's
    # own buffer
    set west [get_ports {eq_raw0[*] eq_raw1[*] eq_y[*] sec_gate sec_strobe}]
    proc chain_of {port} {
        set cells {}
        set net [get_nets -of_objects $port]
        while 1 {
            set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
            if {[llength $loads] != 1} break
            set cell [get_cells -of_objects $loads]
            if {![dict exists $::kept_group [get_full_name $cell]]} break
            if {[dict get $::kept_group [get_full_name $cell]] eq "port_hold"} {
                lappend cells $cell
            }
            set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
        }
        list $cells [lindex [get_pins -of_objects $net -filter "direction==input"] 0]
    }
    proc end_slack {end side} {
        set slack [get_property $end slack_$side]
        expr {$slack eq "" ? 1e9 : $slack}
    }
    proc chain_master {cell} {
        string match BUFx12f_ASAP7_75t_* [get_property $cell ref_name]
    }
    set removed_before [dict create]
    foreach name $removed_names {
        dict set removed_before $name 1
    }
    if {$step eq "chain_remove"} {
        # a stage leaves where the end keeps the hold floor with the stage and both of its wires gone, which
        # the session's net without parasitics then shows; first and last stage stay
        set floor $::env(ECO4_HOLD_MIN)
        puts $out "# chain stages removed where shift hold at FF keeps $floor ps: name, estimate, port"
        foreach port $west {
            while 1 {
                lassign [chain_of $port] cells end
                set slack [end_slack $end min]
                set best ""
                foreach index [lrange [lsort -integer [lsearch -all $cells *]] 1 end-1] {
                    set cell [lindex $cells $index]
                    if {![chain_master $cell]} continue
                    set before [lindex $cells [expr {$index - 1}]]
                    set after [lindex $cells [expr {$index + 1}]]
                    set from [get_pins -of_objects $before -filter "direction==output"]
                    set to [get_pins -of_objects $after -filter "direction==input"]
                    set lost 0.0
                    foreach edge {rise fall} {
                        set span [expr {[get_property $to arrival_min_$edge] - [get_property $from arrival_min_$edge]}]
                        set lost [expr {max($lost, $span)}]
                    }
                    set estimate [expr {$slack - $lost}]
                    set box1 [[sta::sta_to_db_inst $before] getBBox]
                    set box2 [[sta::sta_to_db_inst $after] getBBox]
                    set span [expr {abs([$box1 xMin] - [$box2 xMin]) + abs([$box1 yMin] - [$box2 yMin])}]
                    if {$estimate >= $floor && ($best eq "" || $span < [lindex $best 1])} {
                        set best [list $cell $span $estimate]
                    }
                }
                if {$best eq ""} break
                lassign $best cell span estimate
                set name [get_full_name $cell]
                remove_buffers $name
                if {[$block findInst $name] ne "NULL"} {
                    puts $out "# $name kept: the removal refused it"
                    break
                }
                puts $out [format "%s %.1f %s" $name $estimate [get_full_name $port]]
            }
            lassign [chain_of $port] cells end
            puts $out [format "# %-14s %2d stages, hold %.1f" [get_full_name $port] [llength $cells] [end_slack $end min]]
        }
    } else {
        # stages take the LVT master while setup keeps the floor, and a little more for each stage that left,
        # since its wires carry no parasitics in the session
        set floor $::env(ECO4_CHAIN_SETUP)
        set allowance $::env(ECO4_CHAIN_WIRE)
        puts $out "# chain stages to LVT where setup at SS keeps $floor ps and $allowance ps a removed stage"
        set lost_stages [dict create]
        foreach row $removed {
            if {[llength $row] >= 3} {
                dict incr lost_stages [lindex $row 2]
            }
        }
        foreach port $west {
            set bit [get_full_name $port]
            set need [expr {$floor + $allowance * ([dict exists $lost_stages $bit] ? [dict get $lost_stages $bit] : 0)}]
            lassign [chain_of $port] cells end
            foreach cell [lreverse $cells] {
                set master [get_property $cell ref_name]
                if {$master ne "BUFx12f_ASAP7_75t_SL"} continue
                replace_cell $cell [get_lib_cells */BUFx12f_ASAP7_75t_L]
                if {[end_slack $end max] < $need} {
                    replace_cell $cell [get_lib_cells */$master]
                    break
                }
                puts $out "[get_full_name $cell] $master BUFx12f_ASAP7_75t_L"
            }
            puts $out [format "# %-14s setup %.1f, floor %.1f" $bit [end_slack $end max] $need]
        }
    }
} elseif {$step eq "leaves"} {
    # leaf and branch buffers of the ungated trees to a smaller buffer, each pattern with its own, with
    # their arrival and idle power
    puts $out "# clock buffers resized: name, master before, master after"
    read_saif -scope $::env(ACTIVITY_SCOPE) $::env(PLAN_IDLE_SAIF)

    # the equalizer and sector capture registers keep their clock, so that the chains' windows stay
    set captures {}
    foreach port [get_ports {eq_raw0[*] eq_raw1[*] eq_y[*] sec_gate sec_strobe}] {
        foreach path [find_timing_paths -from $port -path_delay max -group_path_count 1] {
            lappend captures [get_pins -of_objects [get_cells -of_objects [get_property $path endpoint]] -filter "is_clock"]
        }
    }
    set capture_clock [dict create]
    foreach cell [get_fanin -to [lsort -unique $captures] -only_cells -flat] {
        dict set capture_clock [get_full_name $cell] 1
    }
    puts $out "# [dict size $capture_clock] cells on the capture registers' clock kept"
    foreach rule $::env(ECO4_LEAVES) {
        lassign [split $rule :] pattern size
        set target [get_lib_cells */${size}_ASAP7_75t_SL]
        foreach cell [get_cells $pattern] {
            set master [get_property $cell ref_name]
            if {![regexp {^BUFx[0-9]+f?_ASAP7_75t_SL$} $master] || [dict exists $capture_clock [get_full_name $cell]]} continue
            if {[[[ord::get_db] findMaster $master] getWidth] <= [[[ord::get_db] findMaster ${size}_ASAP7_75t_SL] getWidth]} continue
            set output [get_pins -of_objects $cell -filter "direction==output"]
            set sink [lindex [get_pins -of_objects [get_nets -of_objects $output] -filter "direction==input"] 0]
            set arrival [get_property $sink arrival_max_rise]
            set power [expr {1e3 * [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]}]
            replace_cell $cell $target
            puts $out [format "%s %s %s_ASAP7_75t_SL" [get_full_name $cell] $master $size]
            puts $out [format "#   idle %.4f -> %.4f mW, arrival %+.1f ps, slew %.1f ps" $power \
                [expr {1e3 * [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]}] \
                [expr {[get_property $sink arrival_max_rise] - $arrival}] [get_property $sink slew_max]]
        }
    }
} elseif {$step eq "windows"} {
    # each equalizer and sector input: its worst path, the chain cells on it and their delay
    set delay [expr {$corner eq "FF" ? "min" : "max"}]
    puts $out "# $mode at $corner, [llength $swaps] swaps and [llength $removed] pads removed: port, slack, chain cells, chain delay"
    foreach port [get_ports {eq_raw0[*] eq_raw1[*] eq_y[*] sec_gate sec_strobe}] {
        set path [lindex [find_timing_paths -from $port -path_delay $delay -group_path_count 1] 0]
        if {$path eq ""} {
            puts $out "[get_full_name $port] unconstrained"
            continue
        }
        set cells 0
        set chain 0.0
        set previous ""
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
                set cell [get_cells -of_objects $pin]
                set group [expr {[dict exists $kept_group [get_full_name $cell]] ? [dict get $kept_group [get_full_name $cell]] : ""}]
                if {$group eq "port_hold" && $previous ne ""} {
                    incr cells
                    set chain [expr {$chain + $arrival - $previous}]
                }
            }
            set previous $arrival
        }
        puts $out [format "%-14s %8.1f %3d %8.1f %s" [get_full_name $port] [sta::time_sta_ui [$path slack]] $cells \
            $chain [get_full_name [get_property $path endpoint]]]
    }
} elseif {$step eq "check"} {
    set delay [expr {$corner eq "FF" ? "min" : "max"}]
    puts $out "# $mode at $corner, [llength $swaps] swaps and [llength $removed] pads removed"
    if {$corner eq "SS" && $mode eq "func"} {
        puts $out "# [flavours]"
        puts $out "# [power_line after]"
    }
    foreach path [find_timing_paths -path_delay $delay -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
        puts $out [format "%8.1f %s -> %s" [sta::time_sta_ui [$path slack]] [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]]
    }
} else {
    stop "unknown step $step"
}
close $out

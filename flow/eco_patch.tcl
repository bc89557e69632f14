source flow/corners.tcl
read_db $::env(ECO_DB_IN)
set ::clock_tree_built 1
read_modes
source $platform/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CTS_TRUNK_LAYERS)
set block [ord::get_db_block]
set db [ord::get_db]
set prefix $::env(ECO_PREFIX)

# the released layout on sign-off's parasitics
foreach scene $scenes {
    read_spef -corner $scene $::env(ECO_SPEF_[string toupper [lindex [split $scene _] 1]])
}
report_corners ${prefix}_before

# edits used by the cone script
set touched [dict create]
set created {}

proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] 1
    }
}

proc eco_inst {master name} {
    set cell [$::db findMaster $master]
    if {$cell eq "NULL"} {
        error "no master $master"
    }
    lappend ::created [odb::dbInst_create $::block $cell $name]
}

proc eco_connect {name pin net} {
    [[$::block findInst $name] findITerm $pin] connect $net
    touch $net
}

proc eco_pin_net {name pin} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name in the layout"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "$name has no connected pin $pin"
    }
    return [$iterm getNet]
}

proc eco_port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    return [$bterm getNet]
}

proc eco_redrive {name pin net} {
    set inst [$::block findInst $name]
    lappend ::redriven [$inst getName]
    set iterm [$inst findITerm $pin]
    lappend ::released [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect $net
    touch $net
}

# registers that the patch adds, then the patched RTL's cones in place of the registers' old fan-in
global_route -start_incremental
set released {}
set redriven {}
if {[info exists ::env(ECO_REGISTERS_TCL)]} {
    source $::env(ECO_REGISTERS_TCL)
}
source $::env(ECO_CONE_TCL)

# gates left without loads go, back to registers, macros and ports
set removed {}
while {[llength $released]} {
    set net [$block findNet [lindex $released 0]]
    set released [lrange $released 1 end]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} {
        continue
    }
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        } else {
            incr loads
        }
    }
    if {$loads} {
        touch $net
        continue
    }
    foreach iterm $drivers {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match {*DFF*} $master] || [string match {SDF*} $master] || [string match {ICG*} $master]
                || [[$inst getMaster] isBlock]} {
            touch $net
            continue
        }

        # a cell with another output that still has loads, such as a full adder's sum, stays
        set needed 0
        foreach other [$inst getITerms] {
            set other_net [$other getNet]
            if {[$other isOutputSignal] && $other_net ne "NULL" && $other_net ne $net} {
                foreach load [$other_net getITerms] {
                    if {[$load isInputSignal]} {
                        set needed 1
                    }
                }
                if {[llength [$other_net getBTerms]]} {
                    set needed 1
                }
            }
        }
        if {$needed} {
            touch $net
            continue
        }
        foreach other [$inst getITerms] {
            set input [$other getNet]
            if {[$other isInputSignal] && $input ne "NULL"} {
                lappend released [$input getName]
            }
        }
        lappend removed "[$inst getName] $master"
        odb::dbInst_destroy $inst
    }
    if {[llength [$net getITerms]] == 0} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
    }
}
puts "eco: [llength $created] cells added from the cones, [llength $removed] removed"
set report [open $::env(ECO_OUT)/removed.txt w]
puts $report [join $removed \n]
close $report

# each new cell starts at the mean of the placed cells it joins, its neighbours' places for the rest
proc mean_location {inst} {
    set xs 0
    set ys 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour ne $inst && [$neighbour isPlaced]} {
                lassign [$neighbour getLocation] x y
                incr xs $x
                incr ys $y
                incr count
            }
        }
    }
    if {$count == 0} {
        return {}
    }
    return [list [expr {$xs / $count}] [expr {$ys / $count}]]
}

foreach pass {1 2 3} {
    foreach inst $created {
        if {![$inst isPlaced] || $pass > 1} {
            set location [mean_location $inst]
            if {[llength $location]} {
                $inst setLocation {*}$location
                $inst setPlacementStatus PLACED
            }
        }
    }
}
foreach inst $created {
    if {![$inst isPlaced]} {
        error "[$inst getName] has no placed neighbour"
    }
}

# hold of the changed registers at the fast corner, mended with delay cells in front of each D pin. The
# standing nets keep sign-off's parasitics and the new ones have none yet, which reads hold low.

proc worst_slack {pin delay scenes} {
    set worst 1e9
    foreach scene $scenes {
        foreach path [find_timing_paths -to $pin -path_delay $delay -corner $scene -group_path_count 1] {
            set worst [expr {min($worst, [sta::time_sta_ui [$path slack]])}]
        }
    }
    return $worst
}

# setup of the changed registers, where a target is set: new cells on the worst path take the fastest
# flavour, which has the same footprint
if {[info exists ::env(ECO_SETUP_TARGET)]} {
    set created_names [lmap inst $created { $inst getName }]
    foreach name $redriven {
        set pin [get_pins $name/D]
        set faster 0
        while {[worst_slack $pin max {func_ss shift_ss}] < $::env(ECO_SETUP_TARGET)} {
            set swaps 0
            foreach path [find_timing_paths -to $pin -path_delay max -corner func_ss -group_path_count 1] {
                foreach point [get_property $path points] {
                    set point_pin [get_property $point pin]
                    if {[get_property $point_pin is_port]} {
                        continue
                    }
                    set cell [get_cells -of_objects $point_pin]
                    set master [get_property $cell ref_name]
                    if {[lsearch -exact $created_names [get_full_name $cell]] < 0
                            || ![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base]
                            || [$db findMaster ${base}_ASAP7_75t_SL] eq "NULL"} {
                        continue
                    }
                    replace_cell $cell [get_lib_cells */${base}_ASAP7_75t_SL]
                    incr swaps
                }
            }
            if {$swaps == 0} {
                break
            }
            incr faster $swaps
        }
        puts [format "eco: %s setup %.1f ps with %d new cells made faster" $name \
            [worst_slack $pin max {func_ss shift_ss}] $faster]
    }
}

set holds 0
foreach name $redriven {
    set inst [$block findInst $name]
    set pin [get_pins $name/D]
    set slack [worst_slack $pin min {func_ff shift_ff}]
    puts [format "eco: %s hold %.1f ps, setup %.1f ps" $name $slack [worst_slack $pin max {func_ss shift_ss}]]
    while {$slack < $::env(ECO_HOLD_TARGET)} {
        lassign [$inst getLocation] x y
        set location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
        set buffer [insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -load_pins $pin -location $location \
            -buffer_name ${prefix}_hold -net_name ${prefix}_hold]
        lappend created [$block findInst [get_full_name $buffer]]
        incr holds
        set slack [worst_slack $pin min {func_ff shift_ff}]
        puts [format "eco: %s hold %.1f ps after a delay cell, setup %.1f ps" $name $slack \
            [worst_slack $pin max {func_ss shift_ss}]]
    }
}
puts "eco: $holds delay cells"


# room for the new cells: the fillers around each, then legal places with every standing cell locked
set halo_x [expr {round($::env(ECO_ROOM_X) * 1000)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set halo_y [expr {$::env(ECO_ROOM_ROWS) * $row_height}]
set fillers {}
foreach filler [$block getInsts] {
    if {[string match {FILLER*} [$filler getName]]} {
        lappend fillers $filler {*}[$filler getLocation]
    }
}
set freed {}
foreach inst $created {
    lassign [$inst getLocation] x y
    foreach {filler fx fy} $fillers {
        if {abs($fx - $x) <= $halo_x && abs($fy - $y) <= $halo_y} {
            dict set freed $filler 1
        }
    }
}
foreach filler [dict keys $freed] {
    odb::dbInst_destroy $filler
}
set freed [dict size $freed]
puts "eco: $freed fillers taken out"

set standing {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $created $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend standing $inst
    }
}
detailed_placement
foreach inst $standing {
    $inst setPlacementStatus PLACED
}
check_placement

# wires of every net whose pins changed are routed anew
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
foreach inst $created {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set touched [$net getName] 1
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
}
set report [open $::env(ECO_OUT)/touched.txt w]
puts $report [join [lsort [dict keys $touched]] \n]
close $report
puts "eco: [dict size $touched] nets routed anew"
global_route -end_incremental
detailed_route -output_drc $::env(ECO_OUT)/${prefix}_drc.rpt -verbose 1

# delay cells of other flavours on the port paths, chosen before the ECO. The flavours share one footprint
# and the same pins, so the swap comes after routing and leaves the wires as they are.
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
}

filler_placement -prefix FILLER_${prefix}_ $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ECO_OUT)/${prefix}.odb
write_def $::env(ECO_OUT)/final.def
write_verilog $::env(ECO_OUT)/final.v

# timing on the flow's extraction
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(ECO_OUT)/${prefix}.spef
read_spef $::env(ECO_OUT)/${prefix}.spef
report_corners $prefix
foreach name $redriven {
    set pin [get_pins $name/D]
    puts [format "eco: %s routed hold %.1f ps, setup %.1f ps" $name [worst_slack $pin min {func_ff shift_ff}] \
        [worst_slack $pin max {func_ss shift_ss}]]
}
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $::env(FLOW_REPORTS)/${prefix}_paths.rpt
report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $::env(FLOW_REPORTS)/${prefix}_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(FLOW_REPORTS)/${prefix}_limits.rpt

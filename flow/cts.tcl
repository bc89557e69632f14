source flow/corners.tcl
read_db $::env(FLOW_BUILD)/3_3_place_dp.odb
read_modes
source $platform/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CTS_TRUNK_LAYERS)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set regions {align surv extract stats grad update}
set trunk_cell $::env(CTS_TRUNK_CELL)
set tap_cell $::env(CTS_TAP_CELL)

proc loads {net} {
    get_pins -quiet -of_objects [get_nets $net] -filter "direction == input"
}

proc inst_of {pin} {
    $::block findInst [get_full_name [get_cells -of_objects $pin]]
}

# centre of an instance in microns
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc mean_y {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [lindex [centre [inst_of $pin]] 1]}]
    }
    expr {$sum / [llength $pins]}
}

proc add_buffer {name cell x y input output} {
    place_inst -name $name -cell $cell -location [list $x $y]
    make_net $output
    connect_pin $input $name/A
    connect_pin $output $name/Y
    lappend ::clock_cells $name
}

proc move_pins {pins from to} {
    foreach pin $pins {
        disconnect_pin $from [get_full_name $pin]
        connect_pin $to [get_full_name $pin]
    }
}

set clock_cells {}

# regional nets and their heights, macros included
foreach region $regions {
    set gated($region) [get_full_name [get_nets -of_objects [get_pins u_cg_$region.u_icg/GCLK]]]
    set height($region) [mean_y [loads $gated($region)]]
}

# macro clock pins leave the regional nets until the trees stand
set macro_pins {}
set macro_clock_pins [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match *clk [[$iterm getMTerm] getName]]} continue
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        foreach region $regions {
            if {[$net getName] eq $gated($region)} {
                if {![dict exists $macro_clock_pins [$inst getName]]} {
                    lappend macro_pins [$inst getName] $region
                }
                set box [$iterm getBBox]
                dict lappend macro_clock_pins [$inst getName] \
                    [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $pin]
                disconnect_pin $gated($region) $pin
            }
        }
    }
}

# ungated sinks of the channel clock by group
set entry [get_full_name [get_nets -of_objects [get_pins u_ckmux_ch.u_mux/Y]]]
set detport_pins {}
set control_pins {}
foreach region $regions {
    set gate_pins($region) {}
}
foreach pin [loads $entry] {
    set name [get_full_name $pin]
    set unit [lindex [split $name .] 0]
    if {$unit eq "u_detport"} {
        lappend detport_pins $pin
    } elseif {[string match u_cg_* $unit]} {
        lappend gate_pins([string range $unit 5 end]) $pin
    } else {
        lappend control_pins $pin
    }
}
set height(control) [mean_y $control_pins]
lassign [centre [$block findInst u_ckmux_ch.u_mux]] entry_x entry_y

# trunk: one driver under the multiplexer and a spine down the centre line. The spine is drawn five
# times as wide as the layer's own wire, to cut the spread of the taps along it. The router draws a
# width that is not in the layer's width table at the default width, and five times is in every table.
add_buffer trunk_spine $trunk_cell $centre_x [expr {$entry_y - 2.0}] $entry clk_trunk
create_ndr -name clock_trunk -width *5 -spacing *2
assign_ndr -ndr clock_trunk -net clk_trunk

# taps: each gate and its enable registers sit on a buffer of their own on the spine, at their region's
# height, since the far end of the wide spine is too slow an edge for a register
foreach region $regions {
    set y $height($region)
    add_buffer tap_$region $tap_cell $centre_x $y clk_trunk clk_tap_$region
    move_pins $gate_pins($region) $entry clk_tap_$region
    set offset 1.5
    foreach pin $gate_pins($region) {
        place_inst -name [[inst_of $pin] getName] -location [list [expr {$centre_x + $offset}] $y]
        set offset [expr {$offset > 0 ? -$offset - 1.5 : -$offset + 1.5}]
    }
}

# control group, ungated, from its own tap at its height
add_buffer tap_control $tap_cell $centre_x $height(control) clk_trunk clk_control
move_pins $control_pins $entry clk_control

# detector-port branch, taken off at the multiplexer ahead of the trunk, with the trunk's wide wire
# over to the column
add_buffer detport_root $::env(CTS_DETPORT_CELL) [expr {$entry_x + 3.0}] [expr {$entry_y - 2.0}] $entry clk_detport
assign_ndr -ndr clock_trunk -net clk_detport
move_pins $detport_pins $entry clk_detport

# The capture registers of the inputs named in CTS_PORT_LEAF_PORTS hang on leaves of their own, below one
# root buffer on their region's gate or the control tap, a level above the trees that the tree builder
# grows there. Those inputs count from the pin in shift, where a late capture clock asks for a long hold
# chain that the functional setup has to pay for. The root stays behind any padding of its group, so the
# registers keep within a tree level of the group's mean arrival.
set port_leaves {}
set port_leaf_registers [dict create]
if {[info exists ::env(CTS_PORT_LEAF_PORTS)]} {
    # registers that each input reaches within CTS_PORT_LEAF_DEPTH cells
    set captures [dict create]
    foreach port [get_ports $::env(CTS_PORT_LEAF_PORTS) -filter "direction == input"] {
        set nets [list [get_nets -of_objects $port]]
        for {set depth 0} {$depth <= $::env(CTS_PORT_LEAF_DEPTH) && [llength $nets]} {incr depth} {
            set next {}
            foreach net $nets {
                foreach load [loads $net] {
                    set cell [get_cells -of_objects $load]
                    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
                    if {$clock_pin ne ""} {
                        dict set captures [get_full_name [get_nets -of_objects $clock_pin]] [get_full_name $clock_pin] 1
                    } else {
                        lappend next {*}[get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
                    }
                }
            }
            set nets $next
        }
    }

    # The capture registers take the flavour CTS_PORT_CAPTURE_FLAVOUR of their cell, since setup at SS and
    # hold at FF together take less of the window there (SDFHx1: 17 ps SLVT, 26 to 31 ps RVT).
    if {[info exists ::env(CTS_PORT_CAPTURE_FLAVOUR)]} {
        dict for {net pins} $captures {
            foreach pin [dict keys $pins] {
                set cell [get_cells -of_objects [get_pins $pin]]
                set master [get_property $cell ref_name]
                set flavoured [regsub {_ASAP7_75t_(R|L|SL)$} $master _ASAP7_75t_$::env(CTS_PORT_CAPTURE_FLAVOUR)]
                if {$flavoured ne $master} {
                    replace_cell $cell $flavoured
                }
            }
        }
    }

    # one root for each group's registers, each leaf drives up to CTS_PORT_LEAF_FANOUT of them, neighbours
    # by height, with no tree below it
    dict for {net pins} $captures {
        set pins [get_pins [dict keys $pins]]
        set root port_root_[llength $port_leaves]
        set x 0.0
        foreach pin $pins {
            set x [expr {$x + [lindex [centre [inst_of $pin]] 0]}]
        }
        add_buffer $root $::env(CTS_PORT_LEAF_CELL) [expr {$x / [llength $pins]}] [mean_y $pins] $net clk_$root
        set pins [lsort -real -index 1 [lmap pin $pins {list $pin [lindex [centre [inst_of $pin]] 1]}]]
        for {set first 0} {$first < [llength $pins]} {incr first $::env(CTS_PORT_LEAF_FANOUT)} {
            set group [lmap item [lrange $pins $first [expr {$first + $::env(CTS_PORT_LEAF_FANOUT) - 1}]] {lindex $item 0}]
            set name port_leaf_[llength $port_leaves]
            set x 0.0
            foreach pin $group {
                set x [expr {$x + [lindex [centre [inst_of $pin]] 0]}]
            }
            add_buffer $name $::env(CTS_PORT_LEAF_CELL) [expr {$x / [llength $group]}] [mean_y $group] clk_$root clk_$name
            move_pins $group $net clk_$name
            foreach pin $group {
                dict set port_leaf_registers [get_full_name $pin] 1
            }
            lappend port_leaves $name
            puts "port leaf $name: [llength $group] capture registers below $root on $net"
        }
    }
}

# bus clock: its multiplexer goes south beside the bus registers, and the scan clock follows it
# down the centre line through a chain of buffers
set bus_net [get_full_name [get_nets -of_objects [get_pins u_ckmux_h.u_mux/Y]]]
set bus_pins [loads $bus_net]
set bus_y [mean_y $bus_pins]
set bus_x 0.0
foreach pin $bus_pins {
    set bus_x [expr {$bus_x + [lindex [centre [inst_of $pin]] 0]}]
}
set bus_x [expr {$bus_x / [llength $bus_pins]}]
place_inst -name u_ckmux_h.u_mux -location [list $bus_x $bus_y]
place_inst -name u_ckmux_h.u_inv -location [list [expr {$bus_x - 2.0}] $bus_y]
set scan_net [get_full_name [get_nets -of_objects [get_pins u_ckmux_h.u_mux/B1]]]
disconnect_pin $scan_net u_ckmux_h.u_mux/B1
set feed $scan_net
set count $::env(CTS_SCAN_FEED)
for {set i 0} {$i < $count} {incr i} {
    set y [expr {$entry_y - 4.0 - ($entry_y - $bus_y) * $i / $count}]
    add_buffer scan_feed_$i $tap_cell [expr {$centre_x + 2.0}] $y $feed clk_scan_feed_$i
    set feed clk_scan_feed_$i
    set feed_driver scan_feed_$i
}
connect_pin $feed u_ckmux_h.u_mux/B1

detailed_placement
foreach name [concat trunk_spine tap_control detport_root \
                  {*}[lmap region $regions {list tap_$region u_cg_$region.u_icg}]] {
    [$block findInst $name] setPlacementStatus FIRM
}

# trees below the gates, the control tap, the detector-port root and the bus multiplexer
set tree_nets [concat [lmap region $regions {set gated($region)}] clk_control clk_detport $bus_net]
clock_tree_synthesis -clk_nets $tree_nets -buf_list $::env(CTS_BUFFERS) -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    {*}$::env(CTS_TOOL_ARGS)

# buffers of a tree in order from its root, each with its input and output net
proc tree_buffers {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach pin [loads $net] {
                set cell [get_cells -of_objects $pin]
                if {![string match BUF* [get_property $cell ref_name]]} continue
                set output [get_full_name [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
                lappend found [list [get_full_name $cell] $net $output]
                lappend next $output
            }
        }
        set nets $next
    }
    return $found
}

# each macro gets a buffer of its own at its clock pins, in parallel with the leaf driver nearest to it,
# since one clock pin loads as much as a whole cluster of registers
set macro_buffers {}
foreach {inst region} $macro_pins {
    set pins [dict get $macro_clock_pins $inst]
    lassign [centre [$block findInst $inst]] macro_x macro_y
    set buffers [tree_buffers $gated($region)]
    set join $gated($region)
    set best 1e9
    foreach buffer $buffers {
        lassign $buffer name input output
        set leaf 0
        foreach load [loads $output] {
            if {![string match BUF* [get_property [get_cells -of_objects $load] ref_name]]} {
                set leaf 1
            }
        }
        if {!$leaf} continue
        lassign [centre [$block findInst $name]] x y
        set distance [expr {abs($x - $macro_x) + abs($y - $macro_y)}]
        if {$distance < $best} {
            set best $distance
            set join $input
        }
    }
    lassign [lindex $pins 0] pin_x pin_y
    set name macro_clock_[llength $macro_buffers]
    add_buffer $name $::env(CTS_MACRO_CELL) $pin_x $pin_y $join clk_macro_[llength $macro_buffers]
    foreach pin $pins {
        connect_pin clk_macro_[llength $macro_buffers] [lindex $pin 2]
    }
    lappend macro_buffers $name
    puts "clock of $inst joins $join through $name"
}
detailed_placement

set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

# mean over a group's clock pins of the latest arrival in any scene
proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    expr {$sum / [llength $pins]}
}

# a group's registers, those on a port leaf aside
proc off_leaves {pins} {
    lmap pin $pins {
        if {[dict exists $::port_leaf_registers [get_full_name $pin]]} continue
        set pin
    }
}

proc region_sinks {region} {
    off_leaves [get_pins -quiet u_$region.*/CLK]
}

# pad a tree behind its root driver with buffers until it comes within half a buffer of the aim
proc pad {driver pins aim name} {
    set count 0
    while {[expr {$aim - [mean_arrival $pins]}] > $::env(CTS_PAD_STEP) / 2.0} {
        set net [get_full_name [get_nets -of_objects [get_pins $driver]]]
        lassign [centre [inst_of [get_pins $driver]]] x y
        set buffer [insert_buffer -net $net -buffer_cell $::env(CTS_PAD_CELL) -location [list $x $y] \
            -buffer_name ${name}_pad -net_name ${name}_pad]
        lappend ::clock_cells [get_full_name $buffer]
        estimate_parasitics -placement
        incr count
    }
    return $count
}

# regions padded to the latest, the control group to their mean
set latest 0.0
foreach region $regions {
    set arrival($region) [mean_arrival [region_sinks $region]]
    set latest [expr {max($latest, $arrival($region))}]
}
foreach region $regions {
    set count [pad u_cg_$region.u_icg/GCLK [region_sinks $region] $latest clk_$region]
    puts [format "region %-8s %6.1f ps, %d pad buffers" $region $arrival($region) $count]
}
set regions_mean [expr {[tcl::mathop::+ {*}[lmap region $regions {mean_arrival [region_sinks $region]}]] / [llength $regions]}]
set count [pad tap_control/Y [off_leaves $control_pins] $regions_mean clk_control]
puts [format "control padded to %.1f ps with %d buffers" $regions_mean $count]

# In shift mode the bus registers take the scan clock through its feed, which is padded until they
# come with the channel registers, since the crossings between them keep their hold check there. Their
# latest arrival is the one through the feed.
set channel_sinks [concat {*}[lmap region $regions {region_sinks $region}]]
set aim [mean_arrival $channel_sinks]
set count [pad $feed_driver/Y $bus_pins $aim scan_feed]
puts [format "scan feed padded to %.1f ps with %d buffers" $aim $count]
detailed_placement
report_clock_latency
set_dont_touch $clock_cells

global_connect
write_db $::env(FLOW_BUILD)/4_1_cts.odb

set platform $::env(PLATFORM_DIR)
set corner $::env(REGION_CORNER)
set mode $::env(REGION_MODE)

proc stop {text} {
    puts "region-report: cannot run, $text"
    exit 1
}

# the libraries of one corner, since a session with several corners mixes their figures
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $::env(MACRO_MASTERS) {
    read_lef $platform/lef/$macro.lef
}
foreach flavour {RVT LVT SLVT} {
    foreach name [list AO_${flavour}_${corner}_nldm_211120.lib.gz INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
                       OA_${flavour}_${corner}_nldm_211120.lib.gz SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz \
                       SEQ_${flavour}_${corner}_nldm_220123.lib] {
        if {![file exists $platform/lib/NLDM/asap7sc7p5t_$name]} {
            stop "no library asap7sc7p5t_$name for corner $corner"
        }
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
    }
}
foreach macro $::env(MACRO_MASTERS) {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(REGION_DESIGN)
read_spef $::env(REGION_SPEF)
set ::clock_tree_built 1
read_sdc $::env(REGION_SDC)
set block [ord::get_db_block]

# rising-edge latency midway between early and late, so that the derating cancels
proc latency {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        stop "[get_full_name $pin] has no clock arrival in $::mode at $::corner"
    }
    expr {($early + $late) / 2.0}
}

proc add_to {name key value} {
    upvar $name sums
    if {[dict exists $sums $key]} {
        set value [expr {[dict get $sums $key] + $value}]
    }
    dict set sums $key $value
}

# the layout escapes brackets in its names, the timer does not
proc plain {inst} {
    string map {\\ {}} [$inst getName]
}

proc is_buffer {cell} {
    regexp {^(BUF|HB|INV|CKINV)} [get_property $cell ref_name]
}

proc output_nets {cell} {
    get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]
}

proc input_pins {cell} {
    get_pins -of_objects $cell -filter "direction == input"
}

proc need_cells {names} {
    set cells [get_cells -quiet $names]
    if {![llength $cells]} {
        stop "no cell [lindex $names 0] in $::env(REGION_DESIGN)"
    }
    return $cells
}

# clock pins and buffers below the roots, through the buffers and inverters of their tree
proc walk_tree {roots} {
    set sinks {}
    set buffers {}
    set nets [get_nets -quiet -of_objects $roots]
    while {[llength $nets]} {
        set next {}
        foreach pin [get_pins -quiet -of_objects $nets -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            if {[is_buffer $cell]} {
                lappend buffers $cell
                lappend next {*}[output_nets $cell]
            } else {
                lappend sinks $pin
            }
        }
        set nets $next
    }
    list $sinks $buffers
}

set facts [open $::env(REGION_OUTPUT)/[string tolower $corner]_$mode.tsv w]
proc fact {args} {
    puts $::facts [join $args \t]
}

proc pin_fact {pin group} {
    fact pin [get_full_name $pin] $group [format %.1f [latency $pin]]
}

# In shift mode only the scan clock's feed to the bus multiplexer is read, from the multiplexer back
# to the port.
if {$mode eq "shift"} {
    set mux [need_cells u_ckmux_h.u_mux]
    set feed {}
    foreach pin [input_pins $mux] {
        if {[sta::is_clock $pin]} {
            lappend feed $pin
        }
    }
    if {![llength $feed]} {
        stop "the scan clock does not reach u_ckmux_h.u_mux"
    }
    set net [get_nets -of_objects [lindex $feed 0]]
    while {1} {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {![llength $driver] || ![is_buffer [get_cells -of_objects $driver]]} break
        set cell [get_cells -of_objects $driver]
        set input [input_pins $cell]
        set feed [linsert $feed 0 $input]
        set net [get_nets -of_objects $input]
    }
    foreach pin $feed {
        pin_fact $pin hclk
    }
    close $facts
    puts "region-report: [llength $feed] scan feed pins at $corner"
    exit 0
}

# the group of each cell, first the clock trees from their roots
set regions {align surv extract stats grad update}
set owner [dict create]
set entry [need_cells u_ckmux_ch.u_mux]
set bus_mux [need_cells u_ckmux_h.u_mux]
set control_tap [need_cells tap_control]
set detport_root [need_cells detport_root]
set spine [need_cells trunk_spine]
foreach region $regions {
    set gates($region) [need_cells [list u_cg_$region.u_icg clone_*_u_cg_${region}_u_icg]]
    set roots($region) [get_pins -of_objects $gates($region) -filter "direction == output"]
    set taps($region) [need_cells tap_$region]
}
set roots(control) [get_pins -of_objects $control_tap -filter "direction == output"]
set roots(detport) [get_pins -of_objects $detport_root -filter "direction == output"]
set roots(hclk) [get_pins -of_objects $bus_mux -filter "direction == output"]
set groups [concat $regions detport control hclk]
foreach group $groups {
    lassign [walk_tree $roots($group)] sinks($group) buffers
    foreach cell [concat $buffers [get_cells -of_objects $sinks($group)]] {
        dict set owner [get_full_name $cell] $group
    }
}
foreach region $regions {
    foreach gate $gates($region) {
        dict set owner [get_full_name $gate] $region
    }
}
dict set owner [get_full_name $bus_mux] hclk

# the trunk, from the entry multiplexer down to the gates and the other groups' trees
dict set owner [get_full_name $entry] trunk
set nets [output_nets $entry]
while {[llength $nets]} {
    set next {}
    foreach pin [get_pins -quiet -of_objects $nets -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {[dict exists $owner [get_full_name $cell]] || ![is_buffer $cell]} continue
        dict set owner [get_full_name $cell] trunk
        lappend next {*}[output_nets $cell]
    }
    set nets $next
}

# latency of the trunk's elements and of each group's root, the first pin below its tap or branch
foreach pin [input_pins $entry] {
    if {[sta::is_clock $pin]} {
        pin_fact $pin trunk
    }
}
foreach cell [concat $spine [lmap region $regions {set taps($region)}] $control_tap $detport_root] {
    pin_fact [input_pins $cell] trunk
}
foreach region $regions {
    foreach pin [get_pins -of_objects $gates($region) -filter "is_clock"] {
        pin_fact $pin $region
        fact root $region [get_full_name $pin]
    }
}
foreach pin [input_pins $bus_mux] {
    if {[sta::is_clock $pin]} {
        pin_fact $pin hclk
    }
}
foreach group {detport control hclk} {
    foreach pin [get_pins -of_objects [get_nets -of_objects $roots($group)] -filter "direction == input"] {
        pin_fact $pin $group
        fact root $group [get_full_name $pin]
    }
}

# leaves of each group's tree, macros by every clock pin
foreach group $groups {
    set times {}
    set macro_pins 0
    foreach pin $sinks($group) {
        lappend times [latency $pin]
        if {[[[$block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster] isBlock]} {
            incr macro_pins
        }
    }
    if {![llength $times]} {
        stop "the $group tree clocks nothing"
    }
    fact leaves $group [llength $times] [expr {[llength $times] - $macro_pins}] $macro_pins \
        [format %.1f [tcl::mathfunc::min {*}$times]] [format %.1f [tcl::mathfunc::max {*}$times]]
}

if {$::env(REGION_IDLE_SAIF) eq ""} {
    close $facts
    puts "region-report: latency at $corner"
    exit 0
}

# Each gate wrapper's enable registers go with their region, as its gate does, although the trunk
# clocks them.
foreach region $regions {
    foreach cell [get_cells -quiet u_cg_$region.*] {
        dict set owner [get_full_name $cell] $region
    }
}

# registers that hang from no tree, and the chains of buffers on the ports
set registers 0
set loose {}
foreach cell [all_registers -cells] {
    if {[[[$block findInst [get_full_name $cell]] getMaster] isBlock]} continue
    incr registers
    if {![dict exists $owner [get_full_name $cell]]} {
        lappend loose [get_full_name $cell]
        dict set owner [get_full_name $cell] unattributed
    }
}
proc port_buffer {inst} {
    if {[dict exists $::owner [plain $inst]]} {
        return 0
    }
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}
proc signal_iterms {inst direction} {
    lmap iterm [$inst getITerms] {
        if {![$iterm is${direction}Signal]} continue
        set iterm
    }
}
proc loads {net} {
    lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
    }
}
proc claim_port_cell {inst} {
    dict set ::owner [plain $inst] [expr {[regexp {^(input|output)[0-9]+$} [plain $inst]] ? "port_buffer" : "port_hold"}]
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$bterm getIoType] eq "INPUT"} {
        while {[llength [set next [loads $net]]] == 1 && [port_buffer [[lindex $next 0] getInst]]} {
            set inst [[lindex $next 0] getInst]
            claim_port_cell $inst
            set net [[lindex [signal_iterms $inst Output] 0] getNet]
            if {$net eq "NULL"} break
        }
        continue
    }
    set feeds 0
    while {[llength [loads $net]] == $feeds} {
        set drivers [lmap iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            $iterm getInst
        }]
        if {[llength $drivers] != 1 || ![port_buffer [lindex $drivers 0]]} break
        claim_port_cell [lindex $drivers 0]
        set net [[lindex [signal_iterms [lindex $drivers 0] Input] 0] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} break
        set feeds 1
    }
}

# the logic between them: every cell's loads and drivers
set fill {}
set logic {}
foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {$type in {CORE_SPACER CORE_WELLTAP}} {
        lappend fill [plain $inst]
    } elseif {$type ne "BLOCK" && ![dict exists $owner [plain $inst]]} {
        lappend logic [plain $inst]
        set fanout([plain $inst]) {}
        set fanin([plain $inst]) {}
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set driver ""
    set net_loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [plain [$iterm getInst]]
        } elseif {[$iterm isInputSignal]} {
            lappend net_loads [plain [$iterm getInst]]
        }
    }
    if {$driver eq ""} continue
    if {[info exists fanout($driver)]} {
        lappend fanout($driver) {*}$net_loads
    }
    foreach sink $net_loads {
        if {[info exists fanin($sink)]} {
            lappend fanin($sink) $driver
        }
    }
}

# logic in order from the registers' outputs to their inputs; cells on a loop come last
set order {}
foreach cell $logic {
    set waiting($cell) 0
    foreach driver $fanin($cell) {
        incr waiting($cell) [info exists fanout($driver)]
    }
    if {$waiting($cell) == 0} {
        lappend order $cell
    }
}
for {set i 0} {$i < [llength $order]} {incr i} {
    foreach sink $fanout([lindex $order $i]) {
        if {[info exists fanin($sink)] && [incr waiting($sink) -1] == 0} {
            lappend order $sink
        }
    }
}
set looped [expr {[llength $logic] - [llength $order]}]
foreach cell $logic {
    if {$waiting($cell) > 0} {
        lappend order $cell
    }
}

# A cell's share of each group, from its loads: a register, macro or clock cell counts one for its
# group, and a logic cell passes on its own shares. Ports and the buffers on them count for none.
set counted [concat $groups trunk]
proc add_shares {shares cell} {
    if {[info exists ::share($cell)]} {
        set total [tcl::mathop::+ {*}[dict values $::share($cell)]]
        dict for {group value} $::share($cell) {
            add_to shares $group [expr {$value / $total}]
        }
    } elseif {[dict exists $::owner $cell] && [dict get $::owner $cell] in $::counted} {
        add_to shares [dict get $::owner $cell] 1.0
    }
    return $shares
}
foreach cell [lreverse $order] {
    set shares [dict create]
    foreach sink $fanout($cell) {
        set shares [add_shares $shares $sink]
    }
    if {[dict size $shares]} {
        set share($cell) $shares
    }
}

# logic that feeds no register, such as that in front of the output ports, goes by its drivers
set by_drivers 0
foreach cell $order {
    if {[info exists share($cell)]} continue
    set shares [dict create]
    foreach driver $fanin($cell) {
        set shares [add_shares $shares $driver]
    }
    if {[dict size $shares]} {
        set share($cell) $shares
        incr by_drivers
    }
}

# each cell to the group with the largest share
set shared [dict create]
foreach cell $logic {
    if {![info exists share($cell)]} {
        dict set owner $cell unattributed
        continue
    }
    set best ""
    foreach group $counted {
        if {[dict exists $share($cell) $group] && ($best eq "" || [dict get $share($cell) $group] > [dict get $share($cell) $best])} {
            set best $group
        }
    }
    dict set owner $cell $best
    if {[dict size $share($cell)] > 1} {
        dict set shared $cell 1
    }
}

set macros [dict create]
set members [dict create]
set csv [open $::env(REGION_OUTPUT)/cell_groups.csv w]
puts $csv "instance,group"
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [plain $inst] 1
    } elseif {[dict exists $owner [plain $inst]]} {
        puts $csv "[plain $inst],[dict get $owner [plain $inst]]"
        dict incr members [dict get $owner [plain $inst]]
    }
}
close $csv

# standard-cell power of each group in the two windows, in mW, with the design's own sum to compare
proc window_power {saif} {
    read_saif -scope $::env(ACTIVITY_SCOPE) $saif
    with_output_to_variable text { report_activity_annotation }
    if {![regexp {unannotated\s+(\d+)} $text -> unannotated]} {
        stop "no activity read from $saif"
    }
    if {$unannotated > 0} {
        stop "$unannotated pins without activity in $saif"
    }
    set sums [dict create]
    foreach cell [get_cells *] {
        set name [get_full_name $cell]
        if {[dict exists $::macros $name]} continue
        set power [expr {1e3 * [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]}]
        add_to sums [expr {[dict exists $::owner $name] ? [dict get $::owner $name] : "fill"}] $power
        if {[dict exists $::shared $name]} {
            add_to sums shared $power
        }
    }
    set groups [sta::design_power [sta::cmd_scene]]
    dict set sums design [expr {1e3 * ([lindex $groups 7] + [lindex $groups 11] + [lindex $groups 15])}]
    return $sums
}
set idle [window_power $::env(REGION_IDLE_SAIF)]
set busy [window_power $::env(REGION_BUSY_SAIF)]

foreach group [lsort -unique [concat [dict keys $members] [dict keys $idle] [dict keys $busy]]] {
    set count [expr {$group eq "fill" ? [llength $fill] : $group eq "shared" ? [dict size $shared] : \
        [dict exists $members $group] ? [dict get $members $group] : 0}]
    fact power $group $count [format %.4f [expr {[dict exists $idle $group] ? [dict get $idle $group] : 0.0}]] \
        [format %.4f [expr {[dict exists $busy $group] ? [dict get $busy $group] : 0.0}]]
}
fact cells [tcl::mathop::+ {*}[dict values $members]] $registers [llength $loose] $looped $by_drivers
close $facts
puts "region-report: latency, cell groups and power at $corner"

source checks/read_design.tcl

set regions {align surv extract stats grad update}
set failures {}

# a net that still drives a whole region means there is no tree to measure
set roots [get_pins {u_ckmux_ch.u_mux/Y u_ckmux_h.u_mux/Y}]
foreach region $regions {
    lappend roots {*}[get_pins u_cg_$region.u_icg/GCLK]
}
foreach root $roots {
    set sinks [llength [get_pins -of_objects [get_nets -of_objects $root] -filter "direction == input"]]
    if {$sinks > $::env(TREE_FANOUT_MAX)} {
        puts "clock_tree: cannot run, [get_full_name $root] drives $sinks pins directly, so the design has no clock tree"
        exit 1
    }
}

read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)

# rising-edge latency midway between early and late, so that the derating cancels
proc latency {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        return ""
    }
    expr {($early + $late) / 2.0}
}

# clock pins below the roots, through the buffers and inverters of their tree
proc tree_sinks {roots} {
    set sinks {}
    set nets [get_nets -quiet -of_objects $roots]
    while {[llength $nets]} {
        set next {}
        foreach pin [get_pins -quiet -of_objects $nets -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            if {[regexp {^(BUF|HB|INV|CKINV)} [get_property $cell ref_name]]} {
                lappend next {*}[get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            } else {
                lappend sinks [get_full_name $pin]
            }
        }
        set nets $next
    }
    return $sinks
}

# each gate and its copies, then the trees below the gates, the control tap and the detector-port root
set group(trunk) {}
set tree [dict create]
foreach region $regions {
    set gates [get_pins -quiet [list u_cg_$region.u_icg/CLK clone_*_u_cg_${region}_u_icg/CLK]]
    if {![llength $gates]} {
        lappend failures "no clock gate u_cg_$region.u_icg"
    }
    lappend group(trunk) {*}$gates
    foreach pin [tree_sinks [get_pins -quiet [list u_cg_$region.u_icg/GCLK clone_*_u_cg_${region}_u_icg/GCLK]]] {
        dict set tree $pin u_$region
    }
}
foreach {root name} {tap_control/Y control detport_root/Y u_detport} {
    set pin [get_pins -quiet $root]
    if {![llength $pin]} {
        lappend failures "no clock root $root"
        continue
    }
    foreach sink [tree_sinks $pin] {
        dict set tree $sink $name
    }
}

# The macros' clock pins are taken from their cells, since the register list gives a register file
# only its read clock.
set channel_pins [dict create]
foreach pin [all_registers -clock clk_ch -clock_pins] {
    dict set channel_pins [get_full_name $pin] $pin
}
set is_macro [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "is_clock"] {
            dict set channel_pins [get_full_name $pin] $pin
            dict set is_macro [get_full_name $pin] 1
        }
    }
}

# sinks by group: the gate wrappers' enable registers on the trunk, everything else by the tree it hangs from
set group(enables) {}
set unplaced {}
dict for {name pin} $channel_pins {
    if {[regexp {u_icg/CLK$} $name]} continue
    if {[regexp {^u_cg_([a-z]+)\.} $name -> region] && $region in $regions} {
        set unit enables
    } elseif {[dict exists $tree $name]} {
        set unit [dict get $tree $name]
    } else {
        lappend unplaced $name
        continue
    }
    lappend group($unit) $pin
    incr macros($unit) [dict exists $is_macro $name]
}
set group(hclk) [all_registers -clock hclk -clock_pins]
if {[llength $unplaced]} {
    lappend failures "[llength $unplaced] clk_ch clock pins on no group's tree, first [lindex $unplaced 0]"
}

# the enable registers count with the gates on the trunk
set macros(trunk) 0
set registers(trunk) [llength $group(enables)]
foreach name [array names group] {
    if {![info exists macros($name)]} {
        set macros($name) 0
    }
    if {![info exists registers($name)]} {
        set registers($name) [expr {[llength $group($name)] - $macros($name)}]
    }
}

# insertion and skew of each group against its limits
set limits [list trunk [list $::env(TRUNK_MAX) $::env(TRUNK_SPREAD)] enables [list $::env(TRUNK_MAX) $::env(TRUNK_SPREAD)] \
    u_detport [list $::env(DETPORT_MAX) $::env(DETPORT_SKEW)] control [list $::env(CONTROL_MAX) $::env(CONTROL_SKEW)] \
    hclk [list "" $::env(HCLK_SKEW)]]
foreach region $regions {
    lappend limits u_$region [list $::env(REGION_MAX) $::env(REGION_SKEW)]
}
puts [format "clock_tree: %-10s %5s %9s %6s %8s %8s %8s %10s" group pins registers macros min max skew limits]
foreach {name limit} $limits {
    if {![info exists group($name)] || ![llength $group($name)]} {
        lappend failures "group $name has no sinks"
        continue
    }
    set times($name) {}
    foreach pin $group($name) {
        set time [latency $pin]
        if {$time eq ""} {
            lappend failures "[get_full_name $pin] has no clock arrival"
            continue
        }
        lappend times($name) $time
    }
    if {![llength $times($name)]} continue
    set first [tcl::mathfunc::min {*}$times($name)]
    set last [tcl::mathfunc::max {*}$times($name)]
    set skew [expr {$last - $first}]
    lassign $limit insertion_max skew_max
    set shown [lmap value $limit {expr {$value eq "" ? "-" : $value}}]
    puts [format "clock_tree: %-10s %5d %9d %6d %8.1f %8.1f %8.1f %10s" $name [llength $times($name)] $registers($name) \
        $macros($name) $first $last $skew [join $shown " / "]]
    if {$insertion_max ne "" && $last > $insertion_max} {
        lappend failures [format "%s insertion %.1f ps over %s ps" $name $last $insertion_max]
    }
    if {$skew_max ne "" && $skew > $skew_max} {
        lappend failures [format "%s skew %.1f ps over %s ps" $name $skew $skew_max]
    }
    set summary($name) [format "%.0f/%.0f" $last $skew]
}

# the gates and their enable registers together keep the trunk's spread
set trunk_times [concat {*}[lmap name {trunk enables} {expr {[info exists times($name)] ? $times($name) : {}}}]]
if {[llength $trunk_times]} {
    set spread [expr {[tcl::mathfunc::max {*}$trunk_times] - [tcl::mathfunc::min {*}$trunk_times]}]
    if {$spread > $::env(TRUNK_SPREAD)} {
        lappend failures [format "trunk spread with the enable registers %.1f ps over %s ps" $spread $::env(TRUNK_SPREAD)]
    }
}

set figure "insertion/skew in ps: [join [lmap {name limit} $limits {expr {[info exists summary($name)] ? "$name $summary($name)" : "$name none"}}] {, }]"
foreach failure [lrange $failures 0 19] {
    puts "clock_tree: $failure"
}
if {[llength $failures]} {
    set count [llength $failures]
    puts "clock_tree: FAILED, $count fault[expr {$count > 1 ? "s" : ""}], $figure"
    exit 1
}
puts "clock_tree: passed, $figure"

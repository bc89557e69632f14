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

# sinks by group: the gates' clock pins and their copies, then registers and macros by unit
set group(trunk) {}
foreach region $regions {
    set gates [get_pins -quiet [list u_cg_$region.u_icg/CLK clone_*_u_cg_${region}_u_icg/CLK]]
    if {![llength $gates]} {
        lappend failures "no clock gate u_cg_$region.u_icg"
    }
    lappend group(trunk) {*}$gates
}
foreach pin [all_registers -clock clk_ch -clock_pins] {
    set unit [lindex [split [get_full_name $pin] .] 0]
    if {[regexp {u_icg/CLK$} [get_full_name $pin]]} continue
    if {[string range $unit 2 end] in $regions} {
        lappend group($unit) $pin
    } elseif {$unit eq "u_detport"} {
        lappend group(u_detport) $pin
    } else {
        lappend group(control) $pin
    }
}
set group(hclk) [all_registers -clock hclk -clock_pins]

# insertion and skew of each group against its limits
set limits [list trunk [list $::env(TRUNK_MAX) $::env(TRUNK_SPREAD)] u_detport [list $::env(DETPORT_MAX) ""] \
    control [list $::env(CONTROL_MAX) ""] hclk [list "" $::env(HCLK_SKEW)]]
foreach region $regions {
    lappend limits u_$region [list $::env(REGION_MAX) $::env(REGION_SKEW)]
}
puts [format "clock_tree: %-10s %6s %8s %8s %8s %10s" group sinks min max skew limits]
foreach {name limit} $limits {
    if {![info exists group($name)] || ![llength $group($name)]} {
        lappend failures "group $name has no sinks"
        continue
    }
    set times {}
    foreach pin $group($name) {
        set time [latency $pin]
        if {$time eq ""} {
            lappend failures "[get_full_name $pin] has no clock arrival"
            continue
        }
        lappend times $time
    }
    if {![llength $times]} continue
    set first [tcl::mathfunc::min {*}$times]
    set last [tcl::mathfunc::max {*}$times]
    set skew [expr {$last - $first}]
    lassign $limit insertion_max skew_max
    set shown [lmap value $limit {expr {$value eq "" ? "-" : $value}}]
    puts [format "clock_tree: %-10s %6d %8.1f %8.1f %8.1f %10s" $name [llength $times] $first $last $skew [join $shown " / "]]
    if {$insertion_max ne "" && $last > $insertion_max} {
        lappend failures [format "%s insertion %.1f ps over %s ps" $name $last $insertion_max]
    }
    if {$skew_max ne "" && $skew > $skew_max} {
        lappend failures [format "%s skew %.1f ps over %s ps" $name $skew $skew_max]
    }
    set summary($name) [format "%.0f/%.0f" $last $skew]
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

# standard-cell leakage and idle power by class, at SS, on sign-off's parasitics of a layout and the
# workload's idle and full-load windows
set platform $::env(PLATFORM_DIR)
source flow/libs.tcl
read_db $::env(BREAKDOWN_DB)
read_spef $::env(BREAKDOWN_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set block [ord::get_db_block]
proc stop {text} {
    puts "breakdown: cannot run, $text"
    exit 1
}
set mode func
set corner SS
source flow/eco4_replay.tcl


# closing-ECO pads by name, the port chains from the region report's groups
set pads [dict create]
foreach line [split [read [open $::env(BREAKDOWN_PADS)]] \n] {
    if {[llength $line]} {
        dict set pads [lindex $line 0] 1
    }
}
set port_group [dict create]
set csv [open $::env(BREAKDOWN_GROUPS)]
gets $csv
while {[gets $csv line] >= 0} {
    lassign [split $line ,] name group
    if {$group in {port_hold port_buffer}} {
        dict set port_group $name $group
    }
}
close $csv

proc flavour {master} {
    if {[regexp {_(R|L|SL)$} $master -> tag]} {
        return [dict get {R RVT L LVT SL SLVT} $tag]
    }
    return other
}
proc drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}
set class [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set type [[$inst getMaster] getType]
    if {$type in {CORE_SPACER CORE_WELLTAP BLOCK} || [string match DECAP* $master] || [string match FILLER* $master]} continue
    set name [string map {\\ {}} [$inst getName]]
    set vt [flavour $master]
    if {[string match spare_* $name]} {
        set key spares
    } elseif {[dict exists $pads $name]} {
        set key "closing-ECO hold pads"
    } elseif {[dict exists $port_group $name] && [dict get $port_group $name] eq "port_hold"} {
        set key "hold chains"
    } elseif {[string match ICG* $master] || [string match u_ckmux* $name]} {
        set key "clock: gates and muxes"
    } elseif {[regexp {^(trunk|tap)_} $name]} {
        set key "clock: trunk and taps"
    } elseif {[drives_clock $inst]} {
        if {[regexp {detport} $name]} {
            set key "clock: detector-port branch"
        } elseif {[regexp {^clk_.*_pad} $name]} {
            set key "clock: region pads"
        } else {
            set key "clock: leaves and tree"
        }
    } elseif {[dict exists $port_group $name]} {
        set key "port buffers"
    } else {
        set key "$vt logic"
    }
    dict set class $name [list $key $vt $master]
}

proc window {saif} {
    read_saif -scope $::env(ACTIVITY_SCOPE) $saif
    with_output_to_variable text { report_activity_annotation }
    if {![regexp {unannotated\s+(\d+)} $text -> unannotated] || $unannotated > 0} {
        stop "pins without activity in $saif"
    }
    set sums [dict create]
    set matched 0
    foreach cell [get_cells *] {
        set name [string map {\\ {}} [get_full_name $cell]]
        if {![dict exists $::class $name]} continue
        incr matched
        lassign [dict get $::class $name] key vt
        lassign [sta::instance_power $cell [sta::cmd_scene]] internal switching leakage total
        foreach {field value} [list total $total leakage $leakage] {
            set k [list $key $field]
            dict set sums $k [expr {([dict exists $sums $k] ? [dict get $sums $k] : 0) + 1e3 * $value}]
            set k [list $key $field $vt]
            dict set sums $k [expr {([dict exists $sums $k] ? [dict get $sums $k] : 0) + 1e3 * $value}]
        }
    }
    if {$matched != [dict size $::class]} {
        stop "$matched of [dict size $::class] cells found in the timing graph"
    }
    return $sums
}
set idle [window $::env(BREAKDOWN_IDLE_SAIF)]
set busy [window $::env(BREAKDOWN_BUSY_SAIF)]

set counts [dict create]
set vts [dict create]
dict for {name entry} $class {
    lassign $entry key vt
    dict incr counts $key
    dict incr vts [list $key $vt]
}
set idle_total 0
set busy_total 0
set leak_total 0
dict for {key n} $counts {
    set idle_total [expr {$idle_total + [dict get $idle [list $key total]]}]
    set busy_total [expr {$busy_total + [dict get $busy [list $key total]]}]
    set leak_total [expr {$leak_total + [dict get $idle [list $key leakage]]}]
}
set out [open $::env(BREAKDOWN_OUT) w]
proc say {line} {
    puts $line
    puts $::out $line
}
say "layout      $::env(BREAKDOWN_DB)"
say "parasitics  $::env(BREAKDOWN_SPEF)"
say "activity    $::env(BREAKDOWN_IDLE_SAIF) (idle), $::env(BREAKDOWN_BUSY_SAIF) (full load)"
say ""
say [format "%-28s %6s %6s %6s %6s %9s %9s %9s %9s %9s %7s" class cells SLVT LVT RVT "leak mW" "SLVT leak" "idle mW" "idle dyn" "busy mW" "of idle"]
foreach key [lsort [dict keys $counts]] {
    set n [dict get $counts $key]
    set per {}
    foreach vt {SLVT LVT RVT} {
        lappend per [expr {[dict exists $vts [list $key $vt]] ? [dict get $vts [list $key $vt]] : 0}]
    }
    set leak [dict get $idle [list $key leakage]]
    set sl [expr {[dict exists $idle [list $key leakage SLVT]] ? [dict get $idle [list $key leakage SLVT]] : 0}]
    set i [dict get $idle [list $key total]]
    set b [dict get $busy [list $key total]]
    say [format "%-28s %6d %6d %6d %6d %9.3f %9.3f %9.3f %9.3f %9.3f %6.1f%%" $key $n {*}$per $leak $sl $i [expr {$i - $leak}] $b \
        [expr {100.0 * $i / $idle_total}]]
}
say [format "%-28s %6d %6s %6s %6s %9.3f %9s %9.3f %9.3f %9.3f %6.1f%%" total [dict size $class] "" "" "" $leak_total "" $idle_total \
    [expr {$idle_total - $leak_total}] $busy_total 100.0]
say [format "idle share of full load %.2f %%" [expr {100.0 * $idle_total / $busy_total}]]
close $out

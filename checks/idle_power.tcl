source checks/read_design.tcl
read_sdc $::env(CHECK_SDC)

# extracted parasitics where the design has them, else estimated from placement
if {$::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}

# standard cells only, so the design's power less macros and pads, in mW
proc window_power {name saif} {
    read_saif -scope $::env(ACTIVITY_SCOPE) $saif
    with_output_to_variable text { report_activity_annotation }
    if {![regexp {unannotated\s+(\d+)} $text -> unannotated] || $unannotated > 0} {
        puts "idle_power: cannot run, pins without activity in $saif:"
        puts $text
        exit 1
    }
    puts "power in the $name window:"
    report_power
    set groups [sta::design_power [sta::cmd_scene]]
    if {[llength $groups] != 24} {
        puts "idle_power: cannot run, the power analysis gave [llength $groups] figures, 24 expected"
        exit 1
    }
    lassign [lmap index {7 11 15} {expr {1e3 * [lindex $groups $index]}}] sequential combinational clock
    return [list $sequential $combinational $clock [expr {$sequential + $combinational + $clock}]]
}

set idle [window_power $::env(IDLE_WINDOW) $::env(IDLE_SAIF)]
set busy [window_power $::env(BUSY_WINDOW) $::env(BUSY_SAIF)]

puts [format "idle_power: %-10s %-6s %10s %13s %8s %8s" taken window sequential combinational clock cells]
foreach {role window power} [list idle $::env(IDLE_WINDOW) $idle "full load" $::env(BUSY_WINDOW) $busy] {
    puts [format "idle_power: %-10s %-6s %10.3f %13.3f %8.3f %8.3f" $role $window {*}$power]
}

set limit $::env(IDLE_POWER_MAX)
set idle_cells [lindex $idle 3]
set busy_cells [lindex $busy 3]
if {$busy_cells <= 0} {
    puts "idle_power: cannot run, no standard-cell power at full load"
    exit 1
}
set share [expr {100.0 * $idle_cells / $busy_cells}]
set figure [format "standard cells idle %.3f mW, full load %.3f mW, %.1f %% (limit %s %%)" $idle_cells $busy_cells $share $limit]
if {$share > $limit} {
    puts "idle_power: FAILED, $figure"
    exit 1
}
puts "idle_power: passed, $figure"

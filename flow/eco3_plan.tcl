source flow/corners.tcl
read_db $::env(ECO_DB_IN)
set ::clock_tree_built 1
read_modes
source $platform/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CTS_TRUNK_LAYERS)
set block [ord::get_db_block]
source $::env(ECO3_EDITS)

proc worst {pin delay scene} {
    set worst ""
    foreach path [find_timing_paths -to $pin -path_delay $delay -corner $scene -group_path_count 1] {
        set worst [sta::time_sta_ui [$path slack]]
    }
    return $worst
}

proc slacks {} {
    set table {}
    foreach pin $::eco3_endpoints {
        foreach {scene delay} {func_ss max shift_ss max func_ff min shift_ff min} {
            dict set table $pin $scene [worst $pin $delay $scene]
        }
    }
    return $table
}

# 2.0 on sign-off's parasitics
foreach scene $scenes {
    read_spef -corner $scene $::env(ECO_SPEF_[string toupper [lindex [split $scene _] 1]])
}
set signoff [slacks]

# the change itself, judged as a difference of two placement estimates
estimate_parasitics -placement
set before [slacks]
eco3_edit
estimate_parasitics -placement
set after [slacks]

set report [open $::env(ECO3_PLAN_OUT) w]
puts $report [format "%-40s %-9s %9s %9s %9s %9s" endpoint scene sign-off est_before est_after estimate]
foreach pin $eco3_endpoints {
    foreach scene {func_ss shift_ss func_ff shift_ff} {
        set values [lmap table [list $signoff $before $after] {dict get $table $pin $scene}]
        lassign $values at_signoff at_before at_after
        if {$at_signoff eq "" || $at_before eq "" || $at_after eq ""} {
            set estimate unconstrained
        } else {
            set estimate [format %.1f [expr {$at_signoff + $at_after - $at_before}]]
        }
        puts $report [format "%-40s %-9s %9s %9s %9s %9s" $pin $scene {*}[lmap value $values {
            expr {$value eq "" ? "-" : [format %.1f $value]}
        }] $estimate]
    }
}
close $report

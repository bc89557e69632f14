source flow/corners.tcl
read_db $::env(PATH_DB)
set ::clock_tree_built 1
read_modes
foreach scene $scenes {
    read_spef -corner $scene $::env(PATH_SPEF_[string toupper [lindex [split $scene _] 1]])
}
source flow/eco3_edits.tcl

# the new path through the spare, from each of its inputs, and the enable registers that it reaches
set report [open $::env(PATH_OUT) w]
foreach {scene delay} {func_ss max shift_ss max func_ff min shift_ff min} {
    foreach pin {A1 A2} {
        set path [lindex [find_timing_paths -through [get_pins $eco3_spare/$pin] -path_delay $delay -corner $scene \
            -group_path_count 1] 0]
        puts $report [format "%-9s %-5s through %s/%s  %8.1f ps  %s -> %s" $scene [expr {$delay eq "max" ? "setup" : "hold"}] \
            $eco3_spare $pin [sta::time_sta_ui [$path slack]] [get_full_name [$path startpoint]] \
            [get_full_name [$path pin]]]
    }
}
close $report
report_checks -through [get_pins $eco3_spare/Y] -path_delay max -corner func_ss -fields {slew cap} -digits 1 > $::env(PATH_OUT).paths
report_checks -through [get_pins $eco3_spare/Y] -path_delay min -corner func_ff -fields {slew cap} -digits 1 >> $::env(PATH_OUT).paths

# setup timing of one stage, worst paths by class of start and end
proc report_stage {stage} {
    set reports $::env(FLOW_REPORTS)
    estimate_parasitics -placement
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_worst_slack -max -digits 1 > $reports/${stage}_slack.rpt
    report_tns -max -digits 1 >> $reports/${stage}_slack.rpt

    set inputs [all_inputs -no_clocks]
    set outputs [all_outputs]
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros [get_cells [$inst getName]]
        }
    }
    set flops [all_registers -edge_triggered]
    set classes [list \
        input_to_register [list -from $inputs -to $flops] \
        register_to_output [list -from $flops -to $outputs] \
        input_to_output [list -from $inputs -to $outputs] \
        register_to_register [list -from $flops -to $flops] \
        register_to_macro [list -from $flops -to $macros] \
        macro_to_register [list -from $macros -to $flops]]
    set summary [open $reports/${stage}_classes.rpt w]
    report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $reports/${stage}_paths.rpt
    foreach {class arguments} $classes {
        set worst ""
        foreach path [find_timing_paths {*}$arguments -path_delay max -group_path_count 1] {
            if {$worst eq "" || [$path slack] < [$worst slack]} {
                set worst $path
            }
        }
        if {$worst eq ""} {
            puts $summary [format "%-22s  no path" $class]
            continue
        }
        set ends [$worst path]
        puts $summary [format "%-22s  %8.1f ps  %s -> %s" $class [sta::time_sta_ui [$worst slack]] \
            [get_full_name [[$ends start_path] pin]] [get_full_name [$ends pin]]]
        report_checks {*}$arguments -path_delay max -fields {slew cap fanout} -digits 1 >> $reports/${stage}_paths.rpt
    }
    close $summary
    set summary [open $reports/${stage}_classes.rpt]
    puts [read $summary]
    close $summary
}

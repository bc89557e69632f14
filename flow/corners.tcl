set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $::env(MACRO_MASTERS) {
    read_lef $platform/lef/$macro.lef
}

# slow and fast libraries, which the scenes below pick; the macros have one typical view, which serves both
foreach {corner tag} {ss SS ff FF} {
    set liberty($corner) {}
    foreach flavour {RVT LVT SLVT} {
        foreach name [list AO_${flavour}_${tag}_nldm_211120.lib.gz INVBUF_${flavour}_${tag}_nldm_220122.lib.gz \
                           OA_${flavour}_${tag}_nldm_211120.lib.gz SIMPLE_${flavour}_${tag}_nldm_211120.lib.gz \
                           SEQ_${flavour}_${tag}_nldm_220123.lib] {
            lappend liberty($corner) $platform/lib/NLDM/asap7sc7p5t_$name
        }
    }
    foreach file $liberty($corner) {
        read_liberty $file
    }
}
foreach macro $::env(MACRO_MASTERS) {
    read_liberty $platform/lib/NLDM/$macro.lib
    foreach corner {ss ff} {
        lappend liberty($corner) $platform/lib/NLDM/$macro.lib
    }
}
set scenes {func_ss func_ff shift_ss shift_ff}

# both modes, each at the slow and the fast corner; commands then work in the functional mode
proc read_modes {} {
    read_sdc -mode func $::env(SDC_FUNC)
    read_sdc -mode shift $::env(SDC_SHIFT)
    if {![info exists ::scenes_made]} {
        foreach scene $::scenes {
            lassign [split $scene _] mode corner
            define_scene $scene -mode $mode -liberty $::liberty($corner)
        }
        set ::scenes_made 1
    }
    set_mode func
}

# worst slack and the sum of the misses in each scene, setup and hold
proc report_corners {stage} {
    set report [open $::env(FLOW_REPORTS)/${stage}_corners.rpt w]
    foreach scene $::scenes {
        foreach {check delay} {setup max hold min} {
            set worst [lindex [find_timing_paths -path_delay $delay -corner $scene -group_path_count 1 -sort_by_slack] 0]
            set misses [find_timing_paths -path_delay $delay -corner $scene -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max 0]
            set total 0.0
            foreach path $misses {
                set total [expr {$total + [$path slack]}]
            }
            set line [format "%-8s %-5s worst %7.1f ps, total %9.1f ps, %d ends failing" $scene $check \
                [sta::time_sta_ui [$worst slack]] [sta::time_sta_ui $total] [llength $misses]]
            puts $line
            puts $report $line
        }
    }
    close $report
}

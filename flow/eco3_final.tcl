source flow/corners.tcl
read_def $::env(ECO3_OUT)/spliced.def
set ::clock_tree_built 1
read_modes
source $platform/setRC.tcl
set block [ord::get_db_block]

check_placement
write_db $::env(ECO3_OUT)/final.odb
write_def $::env(ECO3_OUT)/final.def
write_verilog $::env(ECO3_OUT)/final.v

# timing on the flow's extraction
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(ECO3_OUT)/final.spef
read_spef $::env(ECO3_OUT)/final.spef
report_corners eco3
source flow/eco3_edits.tcl
foreach pin $eco3_endpoints {
    foreach {scene delay} {func_ss max shift_ss max func_ff min shift_ff min} {
        set path [lindex [find_timing_paths -to $pin -path_delay $delay -corner $scene -group_path_count 1] 0]
        puts [format "eco3: %-40s %-9s %7.1f ps" $pin $scene [sta::time_sta_ui [$path slack]]]
    }
}
report_checks -through [get_pins $eco3_spare/Y] -path_delay max -fields {slew cap fanout} -digits 1 > $::env(ECO3_OUT)/reports/eco3_paths.rpt
report_checks -through [get_pins $eco3_spare/Y] -path_delay min -fields {slew cap fanout} -digits 1 >> $::env(ECO3_OUT)/reports/eco3_paths.rpt

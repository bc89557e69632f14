set platform $::env(PLATFORM_DIR)
set flavours $::env(SYNTH_VT)
set groups {AO INVBUF OA SEQ SIMPLE}
set stamps {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}

set_thread_count $::env(THREADS)

# libraries, main flavour first and macros last
foreach flavour $flavours {
    foreach group $groups {
        set name asap7sc7p5t_${group}_${flavour}_$::env(SYNTH_CORNER)_nldm_[dict get $stamps $group].lib
        if {[file exists $platform/lib/NLDM/$name.gz]} {
            read_liberty $platform/lib/NLDM/$name.gz
        } else {
            read_liberty $platform/lib/NLDM/$name
        }
    }
}
foreach macro $::env(MACRO_MASTERS) {
    read_liberty $platform/lib/NLDM/$macro.lib
}
set_dont_use $::env(DONT_USE_CELLS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $::env(MACRO_MASTERS) {
    read_lef $platform/lef/$macro.lef
}

# registers stay as written, so that the rtl check and the equivalence proof pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -per_port

read_rtl -top $::env(DESIGN_TOP) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# kit cells of the wrappers
set_dont_touch [get_cells -hierarchical {*u_icg *u_mux *u_inv *u_stage1 *u_stage2}]

# the stages guide the equivalence proof and do not change the netlist. The folder is emptied first,
# because synthesis leaves the files of an earlier run in it.
file delete -force $::env(SYNTH_STAGES)
synthesize -effort $::env(SYNTH_EFFORT) -stages $::env(SYNTH_STAGES)

report_results
report_results > $::env(FLOW_REPORTS)/1_synth_results.rpt
report_cell_usage -flat > $::env(FLOW_REPORTS)/1_synth_cells.rpt
report_design_area > $::env(FLOW_REPORTS)/1_synth_area.rpt
report_checks -path_count 20 -group_path_count 5 > $::env(FLOW_REPORTS)/1_synth_paths.rpt
write_netlist -flat $::env(SYNTH_NETLIST)

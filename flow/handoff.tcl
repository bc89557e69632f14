source flow/handoff_session.tcl
set platform $::env(PLATFORM_DIR)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $::env(MACRO_MASTERS) {
    read_lef $platform/lef/$macro.lef
}

# one corner in each session, since a view written with several loaded takes the slow delays
foreach library [corner_libraries $corner] {
    read_liberty $library
}

read_db $::env(HANDOFF_DB)
read_quietly read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_quietly read_sdc $::env(HANDOFF_SDC)
read_quietly report_worst_slack -max

set view dugong_tae_${mode}_[string tolower $corner]
write_timing_model -library_name $view $out/$view.lib

# corner-free views from the slow functional session
if {$mode eq "func" && $corner eq "SS"} {
    write_abstract_lef $out/dugong_tae.lef
    write_verilog $out/dugong_tae.v
}

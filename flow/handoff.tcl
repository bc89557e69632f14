set platform $::env(PLATFORM_DIR)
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
set stamps {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach flavour {RVT LVT SLVT} {
    foreach {group stamp} $stamps {
        set name $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$stamp.lib
        if {[file exists $name.gz]} {
            read_liberty $name.gz
        } else {
            read_liberty $name
        }
    }
}
foreach macro $::env(MACRO_MASTERS) {
    read_liberty $platform/lib/NLDM/$macro.lib
}

read_db $::env(HANDOFF_DB)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

write_timing_model -library_name dugong_tae_[string tolower $corner] $out/dugong_tae_[string tolower $corner].lib

# corner-free views from the slow session
if {$corner eq "SS"} {
    write_abstract_lef $out/dugong_tae.lef
    write_verilog $out/dugong_tae.v
    write_spef $out/dugong_tae.spef
}

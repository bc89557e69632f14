# one mode at one corner on sign-off's parasitics and its copies of the kit's libraries, as sign-off times
# a layout, with the decisions of the steps before from their files
set platform $::env(PLATFORM_DIR)
set mode $::env(PLAN_MODE)
set corner $::env(PLAN_CORNER)

proc stop {line} {
    puts "eco4: cannot run, $line"
    exit 1
}

foreach flavour {RVT LVT SLVT} {
    foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
        set name $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$stamp.lib
        set found 0
        foreach candidate [list $::env(PLAN_LIBERTY)[file normalize $name] $name $name.gz] {
            if {[file exists $candidate]} {
                read_liberty $candidate
                set found 1
                break
            }
        }
        if {!$found} {
            stop "no library for $group $flavour at $corner"
        }
    }
}
foreach macro $::env(MACRO_MASTERS) {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(ECO_DB_IN)
set block [ord::get_db_block]

# the decisions go in ahead of the constraints, so that the mean clock arrival that the equalizer inputs
# count from is the changed layout's
source flow/eco4_replay.tcl

set spef $::env(ECO_SPEF_$corner)
read_spef $spef
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set ::clock_tree_built 1
source [expr {$mode eq "func" ? $::env(SDC_FUNC) : $::env(SDC_SHIFT)}]
read_spef $spef
report_worst_slack -max > /dev/null

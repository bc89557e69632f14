source flow/corners.tcl
read_db $::env(FLOW_BUILD)/7_eco.odb
set ::clock_tree_built 1
read_modes
source $platform/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CTS_TRUNK_LAYERS)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# sign-off's parasitics of the closing ECO's layout
foreach scene $scenes {
    read_spef -corner $scene $::env(ECO_SPEF_[string toupper [lindex [split $scene _] 1]])
}
report_corners 8_slew_before
report_check_types -max_slew -violators > $::env(FLOW_REPORTS)/8_slew_before_limits.rpt

# standing cells are locked, so that only the resized drivers move
remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked [$inst getName]
    }
}

# Pins that sign-off reads over the slew limit, from its reports. Each driver takes the next drive
# strength of its master, since the flow's timer reads these slews below the limit and repairs nothing.
set pins {}
foreach report $::env(ECO_SLEW_REPORTS) {
    set handle [open $report]
    foreach line [split [read $handle] \n] {
        if {[regexp {^(\S+)/(\w+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name pin]} {
            dict set pins $name/$pin [list $name $pin]
        }
    }
    close $handle
}
set drivers {}
foreach {key entry} $pins {
    lassign $entry name pin
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    foreach iterm [[[$inst findITerm $pin] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            dict set drivers [[$iterm getInst] getName] 1
        }
    }
}
set db [ord::get_db]
global_route -start_incremental
foreach name [dict keys $drivers] {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {![regexp {^(\w+?)x(\d+)(f?)_(ASAP7_75t_\w+)$} $master -> base size suffix flavour]} {
        error "$name: no drive strength in $master"
    }
    set larger "NULL"
    for {set next [expr {$size + 1}]} {$next <= $size + 4 && $larger eq "NULL"} {incr next} {
        set larger [$db findMaster ${base}x${next}${suffix}_$flavour]
    }
    if {$larger eq "NULL"} {
        error "$name: no master larger than $master"
    }
    $inst setPlacementStatus PLACED
    $inst swapMaster $larger
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco-slew: $name from $master to [$larger getName]"
}
puts "eco-slew: [dict size $pins] pins over the limit, [dict size $drivers] drivers resized"
detailed_placement
foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement
global_route -end_incremental
detailed_route -output_drc $::env(FLOW_REPORTS)/8_slew_drc.rpt -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(FLOW_BUILD)/8_slew.odb
write_def $::env(FLOW_BUILD)/slew_final.def
write_verilog $::env(FLOW_BUILD)/slew_final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLOW_BUILD)/8_slew.spef
read_spef $::env(FLOW_BUILD)/8_slew.spef
report_corners 8_slew
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(FLOW_REPORTS)/8_slew_limits.rpt

source flow/corners.tcl
read_db $::env(ECO_DB_IN)
set ::clock_tree_built 1
read_modes
source $platform/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CTS_TRUNK_LAYERS)
set block [ord::get_db_block]
set db [ord::get_db]

proc stop {line} {
    puts "eco4: cannot run, $line"
    exit 1
}
proc rows {files} {
    set rows {}
    foreach file $files {
        foreach line [split [read [open $file]] \n] {
            if {[llength $line] && ![string match #* $line]} {
                lappend rows $line
            }
        }
    }
    return $rows
}
proc inst_named {name} {
    set cell [get_cells -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $cell] != 1} {
        stop "no single cell $name"
    }
    sta::sta_to_db_inst $cell
}

global_route -start_incremental

# masters from the plan; a master of another size moves its pins, so its nets are routed again
set swapped 0
set resized_nets {}
foreach row [rows $::env(ECO4_SWAPS)] {
    lassign $row name from to
    set inst [inst_named $name]
    if {[[$inst getMaster] getName] ne $from} {
        stop "$name is not a $from"
    }
    set master [$db findMaster $to]
    if {$master eq "NULL"} {
        stop "no master $to"
    }
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {[[$inst getMaster] getWidth] != [$master getWidth]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                lappend resized_nets [$iterm getNet]
            }
        }
    }
    $inst swapMaster $master
    $inst setDoNotTouch $touch
    incr swapped
}

# pads and chain stages from the plan
set names [lmap row [rows $::env(ECO4_REMOVED)] {lindex $row 0}]
foreach name $names {
    [inst_named $name] setDoNotTouch 0
}
if {[llength $names]} {
    remove_buffers {*}$names
}
foreach name $names {
    if {[$block findInst $name] ne "NULL"} {
        stop "$name was not removed"
    }
}
foreach net [lsort -unique $resized_nets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco4: $swapped masters changed, [llength $names] cells removed, [llength [lsort -unique $resized_nets]] nets of resized cells unrouted"

global_route -end_incremental
detailed_route -output_drc $::env(ECO4_OUT)/reports/route_drc.rpt -verbose 1

# the supply rules, which 2.1's database lost on its way through DEF
filler_placement $::env(FILL_CELLS)
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement
write_db $::env(ECO4_OUT)/final.odb
write_def $::env(ECO4_OUT)/final.def
write_verilog $::env(ECO4_OUT)/final.v

# timing on the flow's extraction
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(ECO4_OUT)/final.spef
foreach scene $scenes {
    read_spef -corner $scene $::env(ECO4_OUT)/final.spef
}
report_corners eco4
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(ECO4_OUT)/reports/limits.rpt

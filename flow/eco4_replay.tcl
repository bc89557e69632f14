proc cell_named {name} {
    set cell [get_cells -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $cell] != 1} {
        stop "no single cell $name"
    }
    return $cell
}
proc read_rows {files} {
    set rows {}
    foreach file $files {
        if {![file exists $file]} {
            stop "no file $file"
        }
        foreach line [split [read [open $file]] \n] {
            if {[llength $line] && ![string match #* $line]} {
                lappend rows $line
            }
        }
    }
    return $rows
}

# threshold swaps: name, master before, master after
set swaps [read_rows [expr {[info exists ::env(ECO4_SWAPS)] ? $::env(ECO4_SWAPS) : ""}]]
foreach row $swaps {
    lassign $row name from to
    set cell [cell_named $name]
    if {[get_property $cell ref_name] ne $from} {
        stop "$name is not a $from"
    }
    set target [get_lib_cells -quiet */$to]
    if {[llength $target] != 1} {
        stop "no single library cell $to"
    }
    replace_cell $cell $target
}
# cells removed: name
set removed [read_rows [expr {[info exists ::env(ECO4_REMOVED)] ? $::env(ECO4_REMOVED) : ""}]]
set removed_names [lmap row $removed {lindex $row 0}]
foreach name $removed_names {
    cell_named $name
}
if {[llength $removed_names]} {
    remove_buffers {*}$removed_names
}
puts "eco4: $mode at $corner, [llength $swaps] swaps and [llength $removed] pads removed applied"

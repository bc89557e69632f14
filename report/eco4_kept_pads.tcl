# the closing-ECO pads that ECO 4 keeps, each with the end of its worst hold path and that path's slack, in
# one mode at FF with every decision of the plan applied
source flow/eco4_session.tcl
set out [open $::env(PLAN_OUT) w]
set gone [dict create]
foreach name $removed_names {
    dict set gone $name 1
}
foreach row [read_rows $::env(ECO4_PADS)] {
    set name [lindex $row 0]
    if {[dict exists $gone $name]} continue
    set cell [cell_named $name]
    set y [get_pins -of_objects $cell -filter "direction==output"]
    set path [lindex [find_timing_paths -through $y -path_delay min -group_path_count 1] 0]
    if {$path eq ""} {
        puts $out "$name - -"
        continue
    }
    puts $out [format "%s %s %.1f" $name [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
close $out

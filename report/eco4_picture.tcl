set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $::env(MACRO_MASTERS) {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# the plan's cells by what happens to them: removed, to RVT, to LVT, resized
set block [ord::get_db_block]
proc names {files pattern} {
    set found {}
    foreach file $files {
        foreach line [split [read [open $file]] \n] {
            if {[llength $line] && ![string match #* $line] && [string match $pattern [lindex $line end]]} {
                lappend found [lindex $line 0]
            }
        }
    }
    return $found
}
set ::marks [list \
    [names $::env(PICTURE_REMOVED) *] \
    [names $::env(PICTURE_SWAPS) *_R] \
    [names $::env(PICTURE_SWAPS) {*_L}] \
    [names $::env(PICTURE_RESIZED) *]]
foreach group $::marks label {removed "to RVT" "to LVT" resized} {
    puts "eco4-picture: [llength $group] cells $label"
}

# outlines of every cell and macro, the marked cells highlighted by group
set view {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    foreach group $::marks color {0 1 2 3} {
        foreach name $group {
            gui::highlight_inst [string map {\\ {}} $name] $color
        }
    }
    save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
}
gui::show $view false

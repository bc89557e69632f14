set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $::env(MACRO_MASTERS) {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# the ECO's cells: history multiplexers, enable cells, standing cells moved, standing cells to SLVT
proc names {file} {
    set found {}
    foreach line [split [read [open $file]] \n] {
        if {[llength $line]} {
            lappend found [lindex $line 0]
        }
    }
    return $found
}
set added [names $::env(PICTURE_ADDED)]
set ::marks [list [lsearch -all -inline $added eco5_mux_*] [lsearch -all -inline -not $added eco5_mux_*] \
    [names $::env(PICTURE_MOVED)] [names $::env(PICTURE_RESIZED)]]
foreach group $::marks label {"history multiplexers" "enable cells" "standing cells moved" "to SLVT"} {
    puts "eco5-picture: [llength $group] $label"
}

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

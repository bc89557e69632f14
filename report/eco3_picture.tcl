set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $::env(MACRO_MASTERS) {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# the changed nets' pins and a margin around them
set block [ord::get_db_block]
set nets [split [string trim [read [open $::env(PICTURE_NETS)]]] \n]
set boxes {}
foreach name $nets {
    foreach iterm [[$block findNet $name] getITerms] {
        lappend boxes [[$iterm getInst] getBBox]
    }
}
set micron [$block getDbUnitsPerMicron]
set margin [expr {3 * $micron}]
set ::area [list \
    [expr {double([tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] - $margin) / $micron}] \
    [expr {double([tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] - $margin) / $micron}] \
    [expr {double([tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] + $margin) / $micron}] \
    [expr {double([tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] + $margin) / $micron}]]

# cell outlines and the changed nets' wires; the spares in use and the cells on the changed nets highlighted
set ::nets $nets
set view {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    foreach name $::nets {
        select -type Net -name $name -highlight 1
    }
    select -type Inst -name $::env(PICTURE_CELLS) -highlight 0
    save_image -area $::area -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
}
gui::show $view false

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $::env(MACRO_MASTERS) {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# the ECO's cells and a margin around them
set block [ord::get_db_block]
set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
foreach inst [$block getInsts] {
    if {[string match "$::env(PICTURE_PREFIX)_*" [$inst getName]]} {
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
}
if {$x1 < $x0} {
    error "no cell named $::env(PICTURE_PREFIX)_*"
}
set micron [$block getDbUnitsPerMicron]
set margin [expr {3 * $micron}]
set ::area [list [expr {double($x0 - $margin) / $micron}] [expr {double($y0 - $margin) / $micron}] \
    [expr {double($x1 + $margin) / $micron}] [expr {double($y1 + $margin) / $micron}]]

# cell outlines only, the ECO's cells highlighted
set view {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    select -type Inst -name "$::env(PICTURE_PREFIX)_*" -highlight 0
    save_image -area $::area -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
}
gui::show $view false

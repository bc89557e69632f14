source flow/libs.tcl

read_verilog $::env(FLOW_BUILD)/1_synth.v
link_design $::env(DESIGN_TOP)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# cell, scan and macro area of the netlist
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regsub {^DFFHQN(x[0-9])} [$master getName] {SDFH\1} twin] && ![string match *u_sync_* [$inst getName]]} {
        set scan [$db findMaster $twin]
        set scan_growth [expr {$scan_growth + double([$scan getWidth] - [$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}

# core for the target utilization, die 1.5 times as tall as wide, unless another grade's outline is given
set margin $::env(CORE_MARGIN)
set ratio $::env(ASPECT_RATIO)
if {[info exists ::env(DIE_SIZE)]} {
    lassign $::env(DIE_SIZE) die_width die_height
} else {
    set core_target [expr {($cell_area + $scan_growth + $macro_area) * 100.0 / $::env(CORE_UTILIZATION)}]
    set die_width [expr {(2 * $margin * ($ratio + 1) + sqrt(pow(2 * $margin * ($ratio + 1), 2) - 4 * $ratio * (4 * $margin * $margin - $core_target))) / (2 * $ratio)}]
    set die_height [expr {$ratio * $die_width}]
}

# core edges on 0.432 um in x and 2.16 um in y, so that macros placed on that grid sit on sites, rows and M4/M5 tracks
set core_width [expr {round(($die_width - 2 * $margin) / 0.432) * 0.432}]
set core_height [expr {round(($die_height - 2 * $margin) / 2.16) * 2.16}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

puts [format "outline: cells %.1f um2, scan growth %.1f um2, macros %.1f um2" $cell_area $scan_growth $macro_area]
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f %%" \
    $die_width $die_height $core_width $core_height \
    [expr {100.0 * ($cell_area + $scan_growth + $macro_area) / ($core_width * $core_height)}]]

# geometry for the macro and pin scripts
set ports {}
foreach term [$block getBTerms] {
    lappend ports [format "\{\"name\": \"%s\", \"direction\": \"%s\", \"signal\": \"%s\"\}" [string map {\\ \\\\} [$term getName]] [$term getIoType] [$term getSigType]]
}
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    lappend macros [format "\{\"name\": \"%s\", \"master\": \"%s\", \"width\": %.4f, \"height\": %.4f\}" [string map {\\ \\\\} [$inst getName]] [$master getName] \
        [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}
set out [open $::env(FLOW_BUILD)/2_1_outline.json w]
puts $out "\{"
puts $out [format {  "die": [0, 0, %.4f, %.4f],} $die_width $die_height]
puts $out [format {  "core": [%.4f, %.4f, %.4f, %.4f],} $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts $out [format {  "cell_area": %.3f, "scan_growth": %.3f, "macro_area": %.3f,} $cell_area $scan_growth $macro_area]
puts $out "  \"macros\": \[\n    [join $macros ",\n    "]\n  \],"
puts $out "  \"ports\": \[\n    [join $ports ",\n    "]\n  \]"
puts $out "\}"
close $out

write_db $::env(FLOW_BUILD)/2_1_outline.odb

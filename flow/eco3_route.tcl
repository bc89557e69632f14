# A scratch session from the patched DEF routes only the changed nets. Every other net is made special, so
# that the router can neither route nor move it, and those near the change keep their shapes as special
# wires to route around. Only the changed nets' wiring is taken from here.
source flow/libs.tcl
read_def $::env(ECO3_OUT)/patched.def
set block [ord::get_db_block]
set changed [split [string trim [read [open $::env(ECO3_OUT)/changed.txt]]] \n]

# the window of the change, from the changed nets' pins
set margin [expr {int($::env(ECO3_WINDOW) * [$block getDbUnitsPerMicron])}]
set boxes {}
foreach name $changed {
    foreach iterm [[$block findNet $name] getITerms] {
        lappend boxes [$iterm getBBox]
    }
}
set x_min [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] - $margin}]
set y_min [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] - $margin}]
set x_max [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] + $margin}]
set y_max [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] + $margin}]
puts [format "eco3: window (%.2f %.2f) (%.2f %.2f)" {*}[lmap value [list $x_min $y_min $x_max $y_max] {
    expr {$value / double([$block getDbUnitsPerMicron])}
}]]

# held nets
set held 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact $changed [$net getName]] >= 0} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set box [$wire getBBox]
        if {$box ne "" && [$box xMax] >= $x_min && [$box xMin] <= $x_max && [$box yMax] >= $y_min && [$box yMin] <= $y_max} {
            set special [odb::dbSWire_create $net ROUTED]
            $shapes begin $wire
            while {[$shapes next $shape]} {
                if {[$shape isVia]} {
                    set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
                    set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
                    odb::dbSBox_create $special [$shape getTechVia] $x $y NONE
                } else {
                    odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
                }
            }
            incr held
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
}
puts "eco3: $held nets held as special wires in the window"

# the changed nets on the layers that the change may use
set_routing_layers -signal $::env(ECO3_LAYERS)
global_route -verbose
lassign [split $::env(ECO3_LAYERS) -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $::env(ECO3_OUT)/route_drc.rpt -verbose 1
write_def $::env(ECO3_OUT)/routed_changed.def

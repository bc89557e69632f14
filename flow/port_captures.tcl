# The capture registers of the inputs in PLACE_PORT_CAPTURE_PORTS, and the single-load gates between
# them and their pin, go PLACE_PORT_CAPTURE_INSET um inside the pin. Those inputs carry a hold chain for
# shift mode, and a register far from its pin puts slow wire and weak gates into the window that the chain
# needs.
set capture_block [ord::get_db_block]
set capture_dbu [$capture_block getDbUnitsPerMicron]
set capture_die [$capture_block getDieArea]
set capture_inset $::env(PLACE_PORT_CAPTURE_INSET)
set port_captures {}

foreach port [get_ports $::env(PLACE_PORT_CAPTURE_PORTS) -filter "direction == input"] {
    set box [[$capture_block findBTerm [get_full_name $port]] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $capture_dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $capture_dbu}]

    # inwards from the die edge that the pin sits on
    set edges [list \
        [expr {$x - [$capture_die xMin] / double($capture_dbu)}] $capture_inset 0 \
        [expr {[$capture_die xMax] / double($capture_dbu) - $x}] -$capture_inset 0 \
        [expr {$y - [$capture_die yMin] / double($capture_dbu)}] 0 $capture_inset \
        [expr {[$capture_die yMax] / double($capture_dbu) - $y}] 0 -$capture_inset]
    set nearest [lindex [lsort -real -index 0 [list {*}[lmap {distance dx dy} $edges {list $distance $dx $dy}]]] 0]
    lassign $nearest distance dx dy

    # registers within PLACE_PORT_CAPTURE_DEPTH cells, and the gates on the way that drive one load
    set nets [list [get_nets -of_objects $port]]
    for {set depth 0} {$depth <= $::env(PLACE_PORT_CAPTURE_DEPTH) && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
                set cell [get_cells -of_objects $load]
                set name [get_full_name $cell]
                if {[get_pins -quiet $name/CLK] ne ""} {
                    place_inst -name $name -location [list [expr {$x + $dx}] [expr {$y + $dy}]]
                    lappend port_captures $name
                    continue
                }
                set output [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
                if {[llength [get_pins -quiet -of_objects $output -filter "direction == input"]] == 1} {
                    place_inst -name $name -location [list [expr {$x + $dx / 2.0}] [expr {$y + $dy / 2.0}]]
                }
                lappend next {*}$output
            }
        }
        set nets $next
    }
}
puts "port captures: [llength $port_captures] registers placed at their pins"

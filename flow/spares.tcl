# spare cells for later metal-only fixes: one cluster at the middle of each region's registers and of the
# control group's, every input on a tie cell and every output open
set spare_block [ord::get_db_block]
set spare_dbu [$spare_block getDbUnitsPerMicron]
set spare_flavour $::env(SPARE_FLAVOUR)
set spare_ties_per_cell $::env(SPARE_CELLS_PER_TIE)

proc spare_middle {pins} {
    set x 0.0
    set y 0.0
    foreach pin $pins {
        set box [[$::spare_block findInst [get_full_name [get_cells -of_objects $pin]]] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $::spare_dbu}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $::spare_dbu}]
    }
    list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
}

# each region's registers hang on its gate's output, the control group's on the multiplexer's
set spare_clocks {}
foreach region {align surv extract stats grad update} {
    dict set spare_clocks $region [get_nets -of_objects [get_pins u_cg_$region.u_icg/GCLK]]
}
dict set spare_clocks control [get_nets -of_objects [get_pins u_ckmux_ch.u_mux/Y]]

set spare_count 0
dict for {region clock} $spare_clocks {
    set sinks [get_pins -quiet -of_objects $clock -filter "direction == input"]
    if {$region eq "control"} {
        set sinks [lsearch -all -inline -glob [lmap pin $sinks {get_full_name $pin}] u_ctrl.*]
    }
    lassign [spare_middle $sinks] middle_x middle_y

    # the cluster in rows of eight cells, 1.3 um apart and one cell row apart, around the middle
    set index 0
    set tie ""
    set tied 0
    foreach {kind count} $::env(SPARE_CELLS) {
        set master ${kind}_ASAP7_75t_$spare_flavour
        set inputs [lmap mterm [[[ord::get_db] findMaster $master] getMTerms] {
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL" || [$mterm getName] eq "CLK"} continue
            $mterm getName
        }]
        for {set i 0} {$i < $count} {incr i} {
            set column [expr {$index % 8 - 3.5}]
            set row [expr {$index / 8 - 2}]
            set x [expr {$middle_x + 1.3 * $column}]
            set y [expr {$middle_y + 0.27 * $row}]
            set name spare_${region}_[string tolower $kind]_$i
            if {$tie eq "" || $tied == $spare_ties_per_cell} {
                set tie spare_${region}_tie_[expr {$index / $spare_ties_per_cell}]
                set low spare_${region}_low_[expr {$index / $spare_ties_per_cell}]
                place_inst -name $tie -cell TIELOx1_ASAP7_75t_$spare_flavour -location [list $x [expr {$y + 0.27}]]
                make_net $low
                connect_pin $low $tie/L
                set tied 0
            }
            place_inst -name $name -cell $master -location [list $x $y]
            foreach input $inputs {
                connect_pin $low $name/$input
            }
            if {[string match *DF* $kind]} {
                connect_pin [get_full_name $clock] $name/CLK
            } else {
                set_dont_touch [get_cells $name]
            }
            incr tied
            incr index
            incr spare_count
        }
    }
    puts [format "spares: %d cells of %s at (%.1f, %.1f)" $index $region $middle_x $middle_y]
}

# the ties and their nets stay as drawn through every repair
foreach inst [$spare_block getInsts] {
    if {[string match spare_*_tie_* [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
        set_dont_touch [get_nets -of_objects [get_pins [$inst getName]/L]]
    }
}
puts "spares: $spare_count cells"

source flow/corners.tcl
read_db $::env(ECO_DB_IN)
set ::clock_tree_built 1
read_modes
source $platform/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CTS_TRUNK_LAYERS)
set block [ord::get_db_block]
set db [ord::get_db]
set out $::env(ECO5_OUT)
set step $::env(ECO5_STEP)

foreach scene $scenes {
    read_spef -corner $scene $::env(ECO_SPEF_[string toupper [lindex [split $scene _] 1]])
}

proc stop {line} {
    puts "eco5: cannot run, $line"
    exit 1
}

proc inst_matching {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        stop "[llength $found] cells match $pattern"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        stop "[$inst getName] has no connected pin $pin"
    }
    return [$iterm getNet]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# the net behind buffers and hold buffers, and whether an inverter ends the walk
proc behind_buffers {net} {
    while 1 {
        set iterm [driver $net]
        if {$iterm eq ""} {
            return [list $net 0]
        }
        set master [[[$iterm getInst] getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
            set net [pin_net [$iterm getInst] A]
        } elseif {[regexp {^INV} $master]} {
            return [list [pin_net [$iterm getInst] A] 1]
        } else {
            return [list $net 0]
        }
    }
}

# the net behind every buffer and inverter, and the parity of the inverters passed
proc source_of {net} {
    set inverted 0
    while 1 {
        set iterm [driver $net]
        if {$iterm eq ""} {
            return [list $net $inverted]
        }
        set master [[[$iterm getInst] getMaster] getName]
        if {![regexp {^(BUF|HB|INV)} $master]} {
            return [list $net $inverted]
        }
        if {[string match INV* $master]} {
            set inverted [expr {!$inverted}]
        }
        set net [pin_net [$iterm getInst] A]
    }
}

proc worst_slack {pins delay scenes} {
    set worst 1e9
    foreach scene $scenes {
        foreach path [find_timing_paths -to $pins -path_delay $delay -corner $scene -group_path_count 1] {
            set worst [expr {min($worst, [sta::time_sta_ui [$path slack]])}]
        }
    }
    return $worst
}

proc history_pins {} {
    get_pins -of_objects [get_cells u_grad.x_hist*] -filter "name == D"
}

# history registers and the enable's sources
set history {}
foreach inst [$block getInsts] {
    if {[string match {u_grad.x_hist*} [$inst getName]]} {
        lappend history $inst
    }
}
if {[llength $history] != 352} {
    stop "[llength $history] history registers, 352 expected"
}
set ran_extract [inst_matching {u_cg_extract.ran*}]
set ran_grad [inst_matching {u_cg_grad.ran*}]
set fresh [inst_matching {u_ctrl.grad_fresh*}]

report_corners eco5_before

# standard-cell power of a window in mW at the slow corner, for the plan
proc window_power {saif} {
    read_saif -scope $::env(ACTIVITY_SCOPE) $saif
    set total 0.0
    foreach cell [get_cells *] {
        if {[get_property $cell ref_name] in $::env(MACRO_MASTERS)} continue
        set total [expr {$total + 1e3 * [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]}]
    }
    return $total
}
proc power_line {when} {
    set idle [window_power $::env(PLAN_IDLE_SAIF)]
    set busy [window_power $::env(PLAN_BUSY_SAIF)]
    format "eco5: power %s, idle %.3f mW, workload %.3f mW, idle share %.2f %%" $when $idle $busy \
        [expr {100.0 * $idle / $busy}]
}
if {$step eq "plan"} {
    puts [power_line before]
}
set before_setup [worst_slack [history_pins] max {func_ss shift_ss}]
set before_hold_func [worst_slack [history_pins] min func_ff]
set before_hold_shift [worst_slack [history_pins] min shift_ff]

# the array's new-step term, grad_new = ran_extract | (grad_fresh & ~ran_grad): the gate whose inputs come
# from the three registers
set new_gate ""
foreach iterm [[pin_net $fresh QN] getITerms] {
    set inst [$iterm getInst]
    if {![string match {OAI21*} [[$inst getMaster] getName]] || [$iterm getMTerm] eq "NULL"} {
        continue
    }
    lassign [source_of [pin_net $inst A1]] a1 a1_inverted
    lassign [source_of [pin_net $inst B]] b b_inverted
    if {[$iterm getMTerm] ne [[$inst getMaster] findMTerm A2]} {
        continue
    }
    if {[driver $a1] ne "" && [[driver $a1] getInst] eq $ran_grad && $a1_inverted
            && [driver $b] ne "" && [[driver $b] getInst] eq $ran_extract && !$b_inverted} {
        set new_gate $inst
    }
}
if {$new_gate eq ""} {
    stop "no OAI21 forms grad_new from the three registers"
}
puts "eco5: grad_new is [[pin_net $new_gate Y] getName], from [$new_gate getName]"

# the other form: the history on a gate of its own below the array's regional gate, whose clock pin would
# see the regional gate's output and whose delay would be about the regional gate's own
if {$step eq "plan"} {
    set period [get_property [get_clocks clk_ch] period]
    set gate_in [get_property [get_pins u_cg_grad.u_icg/CLK] arrival_max_rise]
    set gate_out [get_property [get_pins u_cg_grad.u_icg/GCLK] arrival_max_rise]
    set early [get_property [get_pins u_cg_grad.u_icg/GCLK] arrival_min_rise]
    set enable_arrival [expr {max([get_property [get_pins [$new_gate getName]/Y] arrival_max_rise],
        [get_property [get_pins [$new_gate getName]/Y] arrival_max_fall])}]
    set sinks {}
    foreach pin [get_pins -of_objects [get_cells u_grad.*] -filter "direction == input"] {
        if {[get_property $pin is_clock]} {
            lappend sinks $pin
        }
    }
    set low 1e9
    set high -1e9
    set history_high -1e9
    set history_low 1e9
    foreach pin $sinks {
        set arrival [get_property $pin arrival_max_rise]
        set low [expr {min($low, $arrival)}]
        set high [expr {max($high, $arrival)}]
        if {[string match {u_grad.x_hist*} [get_full_name $pin]]} {
            set history_high [expr {max($history_high, $arrival)}]
            set history_low [expr {min($history_low, $arrival)}]
        }
    }
    puts [format "eco5: gate form, period %.1f ps, regional gate clock in %.1f ps, out %.1f ps (early %.1f ps), delay %.1f ps" \
        $period $gate_in $gate_out $early [expr {$gate_out - $gate_in}]]
    puts [format "eco5: gate form, %d array clock sinks from %.1f to %.1f ps, history from %.1f to %.1f ps" \
        [llength $sinks] $low $high $history_low $history_high]
    puts [format "eco5: gate form, grad_new arrives at %.1f ps at SS" $enable_arrival]
}

global_route -start_incremental
set created {}
set touched [dict create]
set released {}

proc touch {net} {
    dict set ::touched [$net getName] 1
}

proc add_cell {master name x y} {
    set cell [$::db findMaster $master]
    if {$cell eq "NULL"} {
        stop "no master $master"
    }
    set inst [odb::dbInst_create $::block $cell $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    lappend ::created $inst
    return $inst
}

proc add_net {name} {
    set net [odb::dbNet_create $::block $name]
    touch $net
    return $net
}

proc hook {inst pin net} {
    [$inst findITerm $pin] connect $net
    touch $net
}

proc centre {insts} {
    set xs 0
    set ys 0
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
    }
    return [list [expr {$xs / [llength $insts]}] [expr {$ys / [llength $insts]}]]
}

# enable and its complement, from the same three inputs as grad_new
lassign [$new_gate getLocation] gate_x gate_y
set enable [add_net eco5_en]
set enable_n [add_net eco5_en_n]
set root [add_cell $::env(ECO5_ROOT_CELL) eco5_en_root $gate_x $gate_y]
set root_n [add_cell $::env(ECO5_ROOT_N_CELL) eco5_en_n_root $gate_x $gate_y]
foreach pin {A1 A2 B} {
    hook $root $pin [pin_net $new_gate $pin]
    hook $root_n $pin [pin_net $new_gate $pin]
}
hook $root Y $enable
hook $root_n Y $enable_n

# a trunk buffer pair for each reader, then groups of history registers in columns and rows, each group
# with a buffer pair
set group_size $::env(ECO5_GROUP)
set groups 0
foreach reader {0 1} {
    set registers {}
    foreach inst $history {
        if {[regexp {x_hist\\?\[(\d)} [$inst getName] -> index] && $index == $reader} {
            lappend registers $inst
        }
    }
    lassign [centre $registers] x y
    set trunk [add_net eco5_en_$reader]
    set trunk_n [add_net eco5_en_n_$reader]
    set buffer [add_cell $::env(ECO5_TRUNK_CELL) eco5_en_trunk_$reader $x $y]
    set buffer_n [add_cell $::env(ECO5_TRUNK_CELL) eco5_en_n_trunk_$reader $x $y]
    hook $buffer A $enable
    hook $buffer Y $trunk
    hook $buffer_n A $enable_n
    hook $buffer_n Y $trunk_n

    set placed {}
    foreach inst $registers {
        lassign [$inst getLocation] x y
        lappend placed [list $inst $x $y]
    }
    set columns [expr {max(1, round(sqrt([llength $registers] / double($group_size)) / 1.5))}]
    set per_column [expr {int(ceil([llength $placed] / double($columns)))}]
    set placed [lsort -integer -index 1 $placed]
    for {set column 0} {$column < $columns} {incr column} {
        set slice [lsort -integer -index 2 [lrange $placed [expr {$column * $per_column}] \
            [expr {($column + 1) * $per_column - 1}]]]
        set count [expr {int(ceil([llength $slice] / double($group_size)))}]
        set per_group [expr {int(ceil([llength $slice] / double($count)))}]
        for {set first 0} {$first < [llength $slice]} {incr first $per_group} {
            set members [lmap row [lrange $slice $first [expr {$first + $per_group - 1}]] {lindex $row 0}]
            lassign [centre $members] x y
            set local [add_net eco5_en_g$groups]
            set local_n [add_net eco5_en_n_g$groups]
            set cell [add_cell $::env(ECO5_GROUP_CELL) eco5_en_buffer_g$groups $x $y]
            set cell_n [add_cell $::env(ECO5_GROUP_CELL) eco5_en_n_buffer_g$groups $x $y]
            hook $cell A $trunk
            hook $cell Y $local
            hook $cell_n A $trunk_n
            hook $cell_n Y $local_n

            # each register's D from an AO22 beside it, en & d | en_n & q, with q taken from the inverter on
            # its QN whose output has the most setup slack. The QN nets start the lanes' paths, which are
            # the array's slowest, so they take no load.
            foreach inst $members {
                set d [pin_net $inst D]
                set q ""
                set best -1e9
                foreach iterm [[pin_net $inst QN] getITerms] {
                    set load [$iterm getInst]
                    if {$load eq $inst || ![string match INV* [[$load getMaster] getName]]} {
                        continue
                    }
                    set slack [get_property [get_pins [string map {[ \\[ ] \\]} [$load getName]]/Y] slack_max]
                    if {$slack > $best} {
                        set best $slack
                        set q [pin_net $load Y]
                    }
                }
                lassign [$inst getLocation] x y
                set name [$inst getName]
                regsub {\$.*} $name {} name
                regsub -all {[^A-Za-z0-9]+} $name _ name
                set name [string trim $name _]
                if {$q eq ""} {
                    set invert [add_cell $::env(ECO5_INV_CELL) eco5_inv_$name $x $y]
                    set q [add_net eco5_q_$name]
                    hook $invert A [pin_net $inst QN]
                    hook $invert Y $q
                }
                set mux [add_cell $::env(ECO5_MUX_CELL) eco5_mux_$name $x $y]
                set next [add_net eco5_d_$name]
                set iterm [$inst findITerm D]
                $iterm disconnect
                hook $mux A1 $local
                hook $mux A2 $d
                hook $mux B1 $local_n
                hook $mux B2 $q
                hook $mux Y $next
                $iterm connect $next
            }
            incr groups
        }
    }
}
puts "eco5: [llength $created] cells added, $groups groups of history registers"

# gates left without loads go, back to registers, macros and ports
set removed {}
while {[llength $released]} {
    set net [$block findNet [lindex $released 0]]
    set released [lrange $released 1 end]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} {
        continue
    }
    set loads 0
    set iterm ""
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            set iterm $other
        } else {
            incr loads
        }
    }
    if {$loads} {
        touch $net
        continue
    }
    if {$iterm ne ""} {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(INV|BUF|HB)} $master] || [$inst isDoNotTouch]} {
            touch $net
            continue
        }
        lappend released [[pin_net $inst A] getName]
        lappend removed "[$inst getName] $master"
        odb::dbInst_destroy $inst
    }
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
}
puts "eco5: [llength $removed] cells removed"
set report [open $out/removed.txt w]
puts $report [join $removed \n]
close $report
set report [open $out/added.txt w]
foreach inst $created {
    puts $report "[$inst getName] [[$inst getMaster] getName]"
}
close $report

# room for the new cells: the fillers around each, then legal places with every standing cell locked
set halo_x [expr {round($::env(ECO_ROOM_X) * 1000)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set halo_y [expr {$::env(ECO_ROOM_ROWS) * $row_height}]
set freed [dict create]
foreach filler [$block getInsts] {
    if {![string match {FILLER*} [$filler getName]]} {
        continue
    }
    lassign [$filler getLocation] fx fy
    foreach inst $created {
        lassign [$inst getLocation] x y
        if {abs($fx - $x) <= $halo_x && abs($fy - $y) <= $halo_y} {
            dict set freed $filler 1
            break
        }
    }
}
foreach filler [dict keys $freed] {
    odb::dbInst_destroy $filler
}
puts "eco5: [dict size $freed] fillers taken out"

set standing {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $created $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend standing $inst
    }
}
detailed_placement
foreach inst $standing {
    $inst setPlacementStatus PLACED
}
check_placement

# the new paths on sign-off's parasitics of the standing nets; the new nets have none yet
set setup [worst_slack [history_pins] max {func_ss shift_ss}]
set hold_func [worst_slack [history_pins] min func_ff]
set hold_shift [worst_slack [history_pins] min shift_ff]
set path [lindex [find_timing_paths -to [history_pins] -path_delay max -corner func_ss -group_path_count 1] 0]
puts [format "eco5: history D pins before, setup %.1f ps at SS, hold %.1f / %.1f ps at FF (func / shift)" \
    $before_setup $before_hold_func $before_hold_shift]
puts [format "eco5: history D pins placed, setup %.1f ps at SS from %s, hold %.1f / %.1f ps at FF" \
    $setup [get_full_name [get_property $path startpoint]] $hold_func $hold_shift]
foreach net {eco5_en eco5_en_n eco5_en_0 eco5_en_g0} {
    puts "eco5: $net drives [expr {[llength [[$block findNet $net] getITerms]] - 1}] pins"
}
report_corners eco5_placed

# setup that the new loads take from the lanes' paths, given back by standing cells on the worst path
# taking the SLVT master of the same footprint, from the start of the path
set resized {}
set target $::env(ECO5_SETUP_MIN)
for {set round 0} {$round < 40} {incr round} {
    set path [lindex [find_timing_paths -path_delay max -corner func_ss -group_path_count 1 -sort_by_slack] 0]
    if {[sta::time_sta_ui [$path slack]] >= $target} {
        break
    }
    set swapped 0
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[regexp {DFF|SDF|ICG|FA|HA} $master] || ![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base]} {
            continue
        }
        replace_cell $cell [get_lib_cells */${base}_ASAP7_75t_SL]
        lappend resized "[get_full_name $cell] $master ${base}_ASAP7_75t_SL"
        set swapped 1
        break
    }
    if {!$swapped} {
        break
    }
}
set report [open $out/resized.txt w]
puts $report [join $resized \n]
close $report
puts "eco5: [llength $resized] standing cells take SLVT for setup"

# every end that fails in a scene after the edit, with its startpoint and the worst path's nets
set report [open $out/failing.txt w]
set failing 0
foreach scene $scenes {
    foreach delay {max min} {
        foreach path [find_timing_paths -path_delay $delay -corner $scene -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max 0] {
            puts $report [format "%s %s %.1f %s from %s" $scene $delay [sta::time_sta_ui [$path slack]] \
                [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
            incr failing
        }
    }
}
close $report
report_checks -path_delay max -corner func_ss -fields {cap fanout} -digits 1 > $out/reports/worst_setup.rpt
puts "eco5: $failing ends fail after the edit"

if {$step eq "plan"} {
    puts [power_line placed]
    write_db $out/placed.odb
    exit 0
}

if {$failing} {
    stop "$failing ends fail after the edit, see $out/failing.txt"
}

# hold of the new paths at the fast corner, mended with a delay cell in front of a D pin where it falls
# below the target
set holds 0
foreach pin [history_pins] {
    set name [get_full_name $pin]
    set slack [worst_slack $pin min {func_ff shift_ff}]
    while {$slack < $::env(ECO5_HOLD_MIN)} {
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        lassign [$inst getLocation] x y
        set buffer [insert_buffer -buffer_cell $::env(ECO5_HOLD_CELL) -load_pins $pin \
            -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name eco5_hold -net_name eco5_hold]
        lappend created [$block findInst [get_full_name $buffer]]
        incr holds
        set slack [worst_slack $pin min {func_ff shift_ff}]
    }
}
puts "eco5: $holds delay cells"
if {$holds} {
    foreach inst $standing {
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach inst $standing {
        $inst setPlacementStatus PLACED
    }
    check_placement
}

# wires of every net whose pins changed are routed anew
foreach inst $created {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            touch $net
        }
    }
}
set report [open $out/touched.txt w]
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts $report $name
}
close $report
puts "eco5: [dict size $touched] nets routed anew"
global_route -end_incremental
detailed_route -output_drc $out/reports/route_drc.rpt -verbose 1

# the supply rules, which the database lost on its way through DEF
filler_placement $::env(FILL_CELLS)
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

# timing on the flow's extraction
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
foreach scene $scenes {
    read_spef -corner $scene $out/final.spef
}
report_corners eco5
puts [format "eco5: history D pins routed, setup %.1f ps at SS, hold %.1f / %.1f ps at FF" \
    [worst_slack [history_pins] max {func_ss shift_ss}] [worst_slack [history_pins] min func_ff] \
    [worst_slack [history_pins] min shift_ff]]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/limits.rpt

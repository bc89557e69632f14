# ECO 5's netlist before layout: 2.2's synthesized netlist with the edit that flow/eco5.tcl makes on the
# routed database, without its buffers. Each history register takes its D from an AO22, en & d | en_n & q,
# with q from a new inverter on its QN, and en and en_n come from copies of the gate that forms grad_new.
# Sign-off's equivalence check compares the routed netlist with this one.
source flow/libs.tcl
read_verilog $::env(ECO5_NETLIST_IN)
link_design $::env(DESIGN_TOP)
set block [ord::get_db_block]
set db [ord::get_db]

proc stop {line} {
    puts "eco5-netlist: cannot run, $line"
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

proc add_cell {master name} {
    set cell [$::db findMaster $master]
    if {$cell eq "NULL"} {
        stop "no master $master"
    }
    return [odb::dbInst_create $::block $cell $name]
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

# grad_new = ran_extract | (grad_fresh & ~ran_grad), the OAI21 on the three registers
set new_gate ""
foreach iterm [[pin_net $fresh QN] getITerms] {
    set inst [$iterm getInst]
    if {![string match {OAI21*} [[$inst getMaster] getName]] || [$iterm getMTerm] ne [[$inst getMaster] findMTerm A2]} {
        continue
    }
    lassign [source_of [pin_net $inst A1]] a1 a1_inverted
    lassign [source_of [pin_net $inst B]] b b_inverted
    if {[driver $a1] ne "" && [[driver $a1] getInst] eq $ran_grad && $a1_inverted
            && [driver $b] ne "" && [[driver $b] getInst] eq $ran_extract && !$b_inverted} {
        set new_gate $inst
    }
}
if {$new_gate eq ""} {
    stop "no OAI21 forms grad_new from the three registers"
}

set enable [odb::dbNet_create $block eco5_en]
set enable_n [odb::dbNet_create $block eco5_en_n]
set root [add_cell $::env(ECO5_ROOT_CELL) eco5_en_root]
set root_n [add_cell $::env(ECO5_ROOT_N_CELL) eco5_en_n_root]
foreach pin {A1 A2 B} {
    [$root findITerm $pin] connect [pin_net $new_gate $pin]
    [$root_n findITerm $pin] connect [pin_net $new_gate $pin]
}
[$root findITerm Y] connect $enable
[$root_n findITerm Y] connect $enable_n

foreach inst $history {
    set name [$inst getName]
    regsub {\$.*} $name {} name
    regsub -all {[^A-Za-z0-9]+} $name _ name
    set name [string trim $name _]
    set d [pin_net $inst D]
    set q [odb::dbNet_create $block eco5_q_$name]
    set next [odb::dbNet_create $block eco5_d_$name]
    set invert [add_cell $::env(ECO5_INV_CELL) eco5_inv_$name]
    [$invert findITerm A] connect [pin_net $inst QN]
    [$invert findITerm Y] connect $q
    set mux [add_cell $::env(ECO5_MUX_CELL) eco5_mux_$name]
    [$inst findITerm D] disconnect
    [$mux findITerm A1] connect $enable
    [$mux findITerm A2] connect $d
    [$mux findITerm B1] connect $enable_n
    [$mux findITerm B2] connect $q
    [$mux findITerm Y] connect $next
    [$inst findITerm D] connect $next
}
puts "eco5-netlist: [expr {2 + 2 * [llength $history]}] cells added, grad_new from [$new_gate getName]"
write_verilog $::env(ECO5_NETLIST_OUT)

set block [ord::get_db_block]
set db [ord::get_db]
set chains $::env(SCAN_CHAINS)
set hclk_chain $::env(SCAN_HCLK_CHAIN)

# the clock multiplexer that a clock pin hangs from, through buffers, inverters and gates
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            error "scan: no driver on clock net [$net getName]"
        }
        set inst [$driver getInst]
        if {[regexp {^(u_ckmux_\w+)\.} [$inst getName] -> mux]} {
            return $mux
        }
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            error "scan: clock of [[$iterm getInst] getName] passes $master [$inst getName]"
        }
    }
    error "scan: clock of [[$iterm getInst] getName] too deep"
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# a chain that starts and ends near the north edge: down the west half, up the east half
proc order_strip {flops} {
    set by_x [lsort -integer -index 1 [lmap inst $flops {list $inst {*}[centre $inst]}]]
    set half [expr {[llength $by_x] / 2}]
    set down [lsort -integer -decreasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set up [lsort -integer -increasing -index 2 [lrange $by_x $half end]]
    lmap entry [concat $down $up] {lindex $entry 0}
}

# scan flops by clock domain
array set domain_of {u_ckmux_ch clk_ch u_ckmux_h hclk}
set channel_flops {}
set bus_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set source [clock_source [$inst findITerm CLK]]
    switch $domain_of($source) {
        clk_ch { lappend channel_flops $inst }
        hclk { lappend bus_flops $inst }
    }
}

# clk_ch chains in vertical strips of equal count, west to east
set strips [expr {$chains - 1}]
set by_x [lmap entry [lsort -integer -index 1 [lmap inst $channel_flops {list $inst {*}[centre $inst]}]] {lindex $entry 0}]
set count [llength $by_x]
for {set chain 0} {$chain < $strips} {incr chain} {
    set first [expr {$chain * $count / $strips}]
    set last [expr {($chain + 1) * $count / $strips - 1}]
    set members($chain) [order_strip [lrange $by_x $first $last]]
}
set members($hclk_chain) [order_strip $bus_flops]

# stitch: scan_in, SI of each flop from QN of the one before, a buffer to scan_out
set buffer [$db findMaster BUFx2_ASAP7_75t_R]
set report [open $::env(FLOW_REPORTS)/3_1_scan_chains.rpt w]
for {set chain 0} {$chain < $chains} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $input connect $net
    }
    foreach inst $members($chain) {
        [$inst findITerm SI] connect $net
        set output_pin [$inst findITerm QN]
        set net [$output_pin getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName].scan_qn"]
            $output_pin connect $net
        }
    }

    # the output was tied low until now
    set output [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$output getNet]
    foreach iterm [$port_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
    }
    set cell [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $port_net

    set domain [expr {$chain == $hclk_chain ? "hclk" : "clk_ch"}]
    puts $report [format "chain %2d  %-6s  %5d flops  first %s  last %s" $chain $domain [llength $members($chain)] \
        [[lindex $members($chain) 0] getName] [[lindex $members($chain) end] getName]]
}
close $report
puts "scan: [llength $channel_flops] clk_ch and [llength $bus_flops] hclk flops in $chains chains"
global_connect

source checks/read_design.tcl

set block [ord::get_db_block]
set regions {u_cg_align u_cg_surv u_cg_extract u_cg_stats u_cg_grad u_cg_update}
array set domain_of {u_ckmux_ch clk_ch u_ckmux_h hclk}

# {domain gate} of a clock net, back through buffers, inverters and gates, where the gate nearest the sinks wins
proc clock_source {net} {
    global source_of domain_of regions
    set key [$net getName]
    if {[info exists source_of($key)]} {
        return $source_of($key)
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        set ports [lmap term [$net getBTerms] {$term getName}]
        set result [list [expr {[llength $ports] ? "port [lindex $ports 0]" : "undriven"}] ""]
    } else {
        set inst [$driver getInst]
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        # the tree builder may copy a clock multiplexer as clone_<n>_u_ckmux_h_u_mux
        if {[regexp {(u_ckmux_[a-z]+)[._]u_mux$} $name -> mux] && [info exists domain_of($mux)]} {
            set result [list $domain_of($mux) ""]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set result [clock_source [[$inst findITerm A] getNet]]
        } elseif {[string match ICG* $master]} {
            lassign [clock_source [[$inst findITerm CLK] getNet]] domain
            set gate "other gate $name"
            if {[regexp {(u_cg_[a-z]+)[._]u_icg$} $name -> wrapper] && $wrapper in $regions} {
                set gate $wrapper
            }
            set result [list $domain $gate]
        } else {
            set result [list "$master $name" ""]
        }
    }
    set source_of($key) $result
    return $result
}

# every flop's clock pin
set flops 0
set untraced {}
foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    incr flops
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        lappend untraced "[$inst getName] has no clock net"
        continue
    }
    lassign [clock_source $net] domain gate
    if {$domain ni {clk_ch hclk}} {
        lappend untraced "[$inst getName] is clocked from $domain"
        continue
    }
    if {$gate eq ""} {
        set gate "ungated [lindex [split [$inst getName] .] 0]"
    }
    dict incr count $domain
    dict incr count "$domain $gate"
}

# per gate, then the ungated units
set channel [expr {[dict exists $count clk_ch] ? [dict get $count clk_ch] : 0}]
set gated 0
foreach key [lsort [dict keys $count "clk_ch *"]] {
    set number [dict get $count $key]
    if {[lindex $key 1] in $regions} {
        incr gated $number
    }
    puts [format "gating_share: %-28s %6d" [lrange $key 1 end] $number]
}
if {[dict exists $count hclk]} {
    puts [format "gating_share: %-28s %6d" "hclk, not counted" [dict get $count hclk]]
}
foreach text [lrange $untraced 0 9] {
    puts "gating_share: $text"
}

set limit $::env(GATING_MIN)
if {$channel == 0} {
    puts "gating_share: FAILED, no clk_ch flop among $flops flops"
    exit 1
}
set share [expr {100.0 * $gated / $channel}]
set figure [format "%.1f %% of %d clk_ch flops behind the regional gates (limit %s %%)" $share $channel $limit]
if {[llength $untraced]} {
    puts "gating_share: FAILED, $figure, [llength $untraced] clock pins not traced to a clock multiplexer"
    exit 1
}
if {$share < $limit} {
    puts "gating_share: FAILED, $figure"
    exit 1
}
puts "gating_share: passed, $figure"

set platform $::env(PLATFORM_DIR)
set mode $::env(PATHS_MODE)
set corner $::env(PATHS_CORNER)
set side [expr {$corner eq "FF" ? "min" : "max"}]
set check [expr {$side eq "min" ? "hold" : "setup"}]

# every path that starts and ends inside the block keeps this much hold at the fast corner, in ps
set hold_floor 6.0

set table [open $::env(PATHS_OUT) w]
proc say {line} {
    puts $line
    puts $::table $line
}
proc stop {line} {
    say "FAIL: $line"
    close $::table
    exit 1
}

# inputs that do not fit together, such as parasitics of another layout, stop the run
proc read_quietly {what args} {
    if {[catch {with_output_to_variable messages { uplevel #0 $args }} error]} {
        stop "reading $what: $error"
    }
    set found [regexp -all -inline -line {^\[(?:WARNING|ERROR).*$} $messages]
    if {[llength $found]} {
        stop "[llength $found] messages while reading $what, the first: [lindex $found 0]"
    }
}

# the kit's libraries of the corner, with sign-off's copy of a file where it has one. Its copies of the
# sequential libraries drop the conditions on the clock gates' arcs, so a gate held open in shift still
# passes the clock to its registers.
set libraries {}
foreach flavour {RVT LVT SLVT} {
    foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
        set name $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$stamp.lib
        foreach candidate [list $::env(PATHS_LIBERTY)[file normalize $name] $name $name.gz] {
            if {[file exists $candidate]} {
                lappend libraries $candidate
                break
            }
        }
    }
}
foreach macro $::env(MACRO_MASTERS) {
    lappend libraries $platform/lib/NLDM/$macro.lib
}

say "$mode mode, worst $check slack of each path class at $corner"
say "layout       $::env(PATHS_DB)"
# a layout before routing has no extraction: its wires are estimated from placement, with ideal clocks
# until its tree is built
set estimate [expr {$::env(PATHS_SPEF) eq ""}]
if {$estimate} {
    say "parasitics   estimated from placement, clocks [expr {$::env(PATHS_TREE) ? "propagated" : "ideal"}]"
} else {
    say "parasitics   $::env(PATHS_SPEF) (read before and after the constraints)"
}
say "constraints  $::env(PATHS_SDC)"
foreach library $libraries {
    say "liberty      $library"
    read_liberty $library
}

read_db $::env(PATHS_DB)
proc parasitics {} {
    if {$::estimate} {
        estimate_parasitics -placement
    } else {
        read_quietly parasitics read_spef $::env(PATHS_SPEF)
    }
}
if {$estimate} {
    source $platform/setRC.tcl
    set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
}
parasitics

# recovery, removal and clock-gating checks, as in sign-off
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

set ::clock_tree_built $::env(PATHS_TREE)
read_quietly constraints source $::env(PATHS_SDC)

# once the constraints have asked for an arrival, the timer keeps each net's reduced model, which later
# changes do not reach, so the parasitics are read again, as sign-off does
parasitics

# nets that the parasitics miss show only once something is timed
read_quietly parasitics report_worst_slack -max

# interfaces
set interfaces {
    {detector inputs} {det_valid det_dec[*] det_surv[*] det_best[*]}
    {detector outputs} {det_tgt[*]}
    {equalizer and strobe inputs} {eq_raw0[*] eq_raw1[*] eq_y[*] sec_gate sec_strobe}
    {equalizer outputs} {eq_coef[*]}
    {bus inputs} {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}
    {bus outputs} {hrdata[*] hreadyout hresp}
    {reset and scan inputs} {rst_ch_n scan_in[*] scan_en test_mode}
    {scan outputs} {scan_out[*]}
}
set port_class {}
set input_groups {}
foreach {class patterns} $interfaces {
    foreach port [get_ports $patterns] {
        dict set port_class [get_full_name $port] $class
        if {[get_property $port direction] eq "input"} {
            dict lappend input_groups $class $port
        }
    }
}

# regions by instance name, with the enable registers of the regional gates in the control group
set regions {
    u_align align u_surv surv u_extract extract u_stats stats u_grad grad u_update update
    u_ctrl control u_cg_* control u_detport {detector port} u_ahb hclk
}
proc region {instance} {
    set head [lindex [split $instance .] 0]
    foreach {pattern name} $::regions {
        if {[string match $pattern $head]} {
            return $name
        }
    }
    return other
}

set register_groups {}
set macros {}
set macro_names {}
foreach cell [all_registers] {
    if {[get_property $cell ref_name] in $::env(MACRO_MASTERS)} {
        lappend macros $cell
        dict set macro_names [get_full_name $cell] 1
    } else {
        dict lappend register_groups [region [get_full_name $cell]] $cell
    }
}

# class of one path from its ends, their regions and their clocks
proc path_class {start end launch capture} {
    if {[dict exists $::port_class $start]} {
        return [dict get $::port_class $start]
    }
    if {[dict exists $::port_class $end]} {
        return [dict get $::port_class $end]
    }
    set from [file dirname $start]
    set to [file dirname $end]
    if {[dict exists $::macro_names $to]} {
        return "into macros"
    }
    if {[dict exists $::macro_names $from]} {
        return "out of macros"
    }
    set from_region [region $from]
    set to_region [region $to]

    # in shift both trees carry scan_clk, so there a crossing is known by its regions alone
    if {$launch ne $capture || ($from_region eq "hclk") != ($to_region eq "hclk")} {
        return [expr {$from_region eq "hclk" ? "hclk to clk_ch" : "clk_ch to hclk"}]
    }
    if {$from_region eq $to_region} {
        return "within $from_region"
    }
    return "between regions"
}

proc clock_name {clock} {
    expr {$clock in {NULL {}} ? "" : [get_name $clock]}
}

# the worst path to each end from each group of starts
set starts [dict merge $input_groups [list macros $macros] $register_groups]
set worst {}
set port_worst {}
set internal_ends {}
dict for {group objects} $starts {
    foreach path [find_timing_paths -from $objects -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
        set slack [sta::time_sta_ui [$path slack]]
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        set launch [clock_name [get_property $path startpoint_clock]]
        set capture [clock_name [get_property $path endpoint_clock]]
        set class [path_class $start $end $launch $capture]
        if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
            dict set worst $class [list $slack $start $end]
        }
        foreach port [list $start $end] {
            if {[dict exists $port_class $port]} {
                set bus [regsub {\[[0-9]+\]$} $port {}]
                if {![dict exists $port_worst $bus] || $slack < [dict get $port_worst $bus]} {
                    dict set port_worst $bus $slack
                }
            }
        }
        if {![dict exists $port_class $start] && ![dict exists $port_class $end]} {
            if {![dict exists $internal_ends $end] || $slack < [dict get $internal_ends $end]} {
                dict set internal_ends $end $slack
            }
        }
    }
}

set internal_classes {}
foreach name {align surv extract stats grad update control {detector port} hclk other} {
    lappend internal_classes "within $name"
}
lappend internal_classes {between regions} {into macros} {out of macros} {hclk to clk_ch} {clk_ch to hclk}

# table
say "registers    [join [lmap {group cells} $register_groups { format "%s %d" $group [llength $cells] }] {, }], macros [llength $macros]"
say ""
say [format "%-28s %9s  %s" class "$check ps" "start -> end"]
foreach class [concat [dict keys $interfaces] $internal_classes] {
    if {[dict exists $worst $class]} {
        lassign [dict get $worst $class] slack start end
        say [format "%-28s %+9.1f  %s -> %s" $class $slack $start $end]
    } elseif {$class ne "within other"} {
        say [format "%-28s %9s" $class "no path"]
    }
}

# port windows, the worst path of each port or bus
say ""
say [format "%-28s %9s" port "$check ps"]
foreach {class patterns} $interfaces {
    foreach pattern $patterns {
        set bus [regsub {\[\*\]$} $pattern {}]
        if {[dict exists $port_worst $bus]} {
            say [format "%-28s %+9.1f" $bus [dict get $port_worst $bus]]
        }
    }
}

# hold inside the block
if {$check eq "hold"} {
    say ""
    set failed 0
    foreach class $internal_classes {
        if {[dict exists $worst $class] && [lindex [dict get $worst $class] 0] < $hold_floor} {
            lassign [dict get $worst $class] slack start end
            say [format "FAIL: %s hold in %s mode at %s is %+.1f ps (%s -> %s), under the +%.0f ps kept inside the block" \
                $class $mode $corner $slack $start $end $hold_floor]
            set failed 1
        }
    }
    set short [dict filter $internal_ends script {end slack} { expr {$slack < $hold_floor} }]
    if {$failed} {
        stop "[dict size $short] internal ends hold less than +[format %.0f $hold_floor] ps"
    }
    say "every internal path holds at least +[format %.0f $hold_floor] ps"
}
close $table

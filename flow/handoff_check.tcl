source flow/handoff_session.tcl
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set views $::env(HANDOFF)
set sdc $views/dugong_tae_$mode.sdc
set out [open $::env(HANDOFF_CHECK_OUT) w]

proc emit {args} {
    puts $::out [join $args \t]
}

proc ps {seconds} {
    format %.3f [sta::time_sta_ui $seconds]
}

# a view read back with its messages kept for the report
proc read_view {what args} {
    foreach message [messages_of {*}$args] {
        emit message $what $message
    }
}

# interfaces
set interfaces {
    {detector inputs} {det_valid det_dec[*] det_surv[*] det_best[*]}
    {detector outputs} {det_tgt[*]}
    {equalizer and strobe inputs} {eq_raw0[*] eq_raw1[*] eq_y[*] sec_gate sec_strobe}
    {equalizer outputs} {eq_coef[*]}
    {bus inputs} {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}
    {bus outputs} {hrdata[*] hreadyout hresp}
}
# scan_clk times every port in shift, the scan ports and the channel reset among them
if {$mode eq "shift"} {
    lappend interfaces {scan inputs} {scan_in[*] scan_en test_mode} {scan outputs} {scan_out[*]} {channel reset} {rst_ch_n}
}

# the worst setup and hold slack of each interface port
proc port_slacks {} {
    foreach {interface patterns} $::interfaces {
        foreach port [get_ports $patterns] {
            set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
            foreach {side check} {max setup min hold} {
                set worst ""
                foreach path [find_timing_paths $direction $port -path_delay $side -group_path_count 1] {
                    if {$worst eq "" || [$path slack] < [$worst slack]} {
                        set worst $path
                    }
                }
                if {$worst ne ""} {
                    emit port_slack $interface [get_full_name $port] $check [ps [$worst slack]]
                }
            }
        }
    }
}

foreach library [corner_libraries $corner] {
    read_liberty $library
}

# the hand-off netlist with its parasitics and the kit's libraries, where the parasitics and the
# constraints must read, and the first timing run, without a message
if {$::env(HANDOFF_STEP) eq "netlist"} {
    read_verilog $views/dugong_tae.v
    link_design dugong_tae
    read_view parasitics read_spef $views/dugong_tae.spef
    set ::clock_tree_built 1
    read_view [file tail $sdc] read_sdc $sdc
    read_view parasitics report_worst_slack -max

    # what the timing views stand for: the clocks, the clocks that time each port, the ports of each
    # interface, and the clock arrivals that port budgets count from
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            emit clock [get_name $clock] [get_full_name $source]
        }
    }

    foreach {side check} {max setup min hold} {
        foreach port [all_inputs -no_clocks] {
            set clocks {}
            foreach path [find_timing_paths -from $port -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
                dict set clocks [get_name [get_property $path endpoint_clock]] 1
            }
            foreach clock [dict keys $clocks] {
                emit timed [get_full_name $port] $check $clock
            }
        }
        foreach port [all_outputs] {
            foreach path [find_timing_paths -to $port -path_delay $side -group_path_count 1] {
                emit timed [get_full_name $port] $check [get_name [get_property $path startpoint_clock]]
            }
        }
    }

    foreach {interface patterns} $interfaces {
        foreach port [get_ports $patterns] {
            emit member $interface [get_full_name $port]
        }
    }

    set file [open $sdc]
    set text [read $file]
    close $file
    foreach {match name} [regexp -all -inline -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
        with_output_to_variable report { report_arrival -digits 6 [get_pins $name] }
        foreach clock [all_clocks] {
            set head "([get_name $clock] ^) r "
            set at [string first $head $report]
            if {$at >= 0 && [scan [string range $report [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
                emit arrival $name [get_name $clock] $early $late
            }
        }
    }
}

# a top of the block's timing view alone, with the port budgets of the hand-off constraints as delays
if {$::env(HANDOFF_STEP) eq "top"} {
    read_view timing_view read_liberty $views/dugong_tae_${mode}_[string tolower $corner].lib
    read_verilog $::env(HANDOFF_TOP)
    link_design dugong_tae_top

    set arrivals {}
    set file [open $::env(HANDOFF_ARRIVALS)]
    foreach line [split [read $file] \n] {
        set fields [split $line \t]
        if {[lindex $fields 0] eq "arrival"} {
            dict set arrivals [lindex $fields 1] [lrange $fields 3 4]
        }
    }
    close $file

    # a budget that counts from a register's clock arrival becomes a delay from the clock's edge at the
    # port, moved by that register's late arrival for the -max delay and its early one for the -min
    # delay. Sign-off's timer counts so, with no credit for the clock path that the register shares
    # with the port's own register.
    foreach command {set_input_delay set_output_delay} {
        rename $command real_$command
        proc $command {args} "budget $command \$args"
    }
    proc budget {command arguments} {
        set at [lsearch -exact $arguments -reference_pin]
        if {$at < 0} {
            return [real_$command {*}$arguments]
        }
        lassign [dict get $::arrivals [lindex $arguments $at+1]] early late
        set arguments [lreplace $arguments $at $at+1]
        for {set position 0} {[string index [lindex $arguments $position] 0] eq "-"} {incr position} {
            if {[lindex $arguments $position] eq "-clock"} {
                incr position
            }
        }
        set arrival [expr {"-min" in [lrange $arguments 0 $position-1] ? $early : $late}]
        set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
        set delay [lindex $arguments $position]
        real_$command {*}[lreplace $arguments $position $position [expr {$delay + $sign * $arrival}]]
    }

    # the block's inner pins are not in the top, so each reference pin goes in by name
    set file [open $sdc]
    set text [regsub -all -- {-reference_pin \[get_pins \{([^\}]+)\}\]} [read $file] {-reference_pin {\1}}]
    close $file
    set top_sdc [file rootname $::env(HANDOFF_CHECK_OUT)].sdc
    set file [open $top_sdc w]
    puts -nonewline $file $text
    close $file
    set ::clock_tree_built 1
    source $top_sdc
    port_slacks
}

close $out

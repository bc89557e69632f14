source flow/libs.tcl
read_db $::env(CHECK_DB)
read_sdc $::env(CHECK_SDC)
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# constraints: every endpoint timed, scan data pins and scan outputs only in shift
set report $::env(FLOW_REPORTS)/ci_check_setup_$::env(CHECK_MODE).rpt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report
set channel [open $report]
set lines [split [read $channel] "\n"]
close $channel
# the reset synchronizer's first stage has only rst_ch_n, which is asynchronous and bounded by
# set_max_delay, so the timer reports its D pin as unconstrained
set bounded_ends [get_full_name [get_pins -hierarchical u_ctrl.u_sync_rst.u_stage1/D]]
set open_ends {}
foreach line $lines {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning:*" $name] || [string match {\[WARNING*} $name]} continue
    if {$::env(CHECK_MODE) eq "func" && ([string match */SI $name] || [string match scan_out* $name])} continue
    if {$name in $bounded_ends} continue
    lappend open_ends $name
}
if {[llength $open_ends]} {
    lappend failures "[llength $open_ends] unconstrained endpoints or clock faults in $::env(CHECK_MODE), first [lindex $open_ends 0]"
}

# macros placed, on the row grid, inside the core and apart; their x is held by the floorplan check,
# which keeps their pins off the M5 tracks
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is [$inst getPlacementStatus]"
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
        lappend failures "macro $name is turned [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    if {([$box yMin] - [$core yMin]) % $row_height} {
        lappend failures "macro $name is off the row grid"
    }
}
foreach first $macros {
    foreach second $macros {
        if {$first eq $second || [$first getName] > [$second getName]} continue
        set one [$first getBBox]
        set two [$second getBBox]
        if {[$one xMin] < [$two xMax] && [$two xMin] < [$one xMax] && [$one yMin] < [$two yMax] && [$two yMin] < [$one yMax]} {
            lappend failures "macros [$first getName] and [$second getName] overlap"
        }
    }
}

# cells placed inside the core
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
if {$unplaced} {
    lappend failures "$unplaced instances are not placed"
}

# supplies: every cell on VDD and VSS, and each grid joined
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on VDD or VSS"
            break
        }
    }
}
foreach supply {VDD VSS} {
    if {[catch {check_power_grid -net $supply -floorplanning} message]} {
        lappend failures "grid $supply: $message"
    }
}

foreach failure $failures {
    puts "CHECK FAILED: $failure"
}
if {[llength $failures]} {
    error "[llength $failures] checks failed in $::env(CHECK_MODE)"
}
puts "checks passed in $::env(CHECK_MODE)"

source flow/handoff_session.tcl
set corner $::env(HANDOFF_CORNER)
set source_sdc $::env(HANDOFF_SOURCE_SDC)

foreach library [corner_libraries $corner] {
    read_liberty $library
}
read_db $::env(HANDOFF_DB)
read_quietly read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1

# the constraints once, with what each call of the helper returns kept for its clock
set file [open $source_sdc]
set text [read $file]
close $file
set resolved {}
proc resolve_arrival {clock} {
    set words [at_mean_arrival $clock]
    set written {}
    foreach {option value} $words {
        if {$option eq "-reference_pin"} {
            lappend written $option "\[get_pins [list [get_full_name $value]]\]"
        } else {
            lappend written $option $value
        }
    }
    dict set ::resolved $clock "\[list [join $written]\]"
    return $words
}
set probe [open $::env(HANDOFF_PROBE) w]
puts -nonewline $probe [regsub -all {\[at_mean_arrival (\S+)\]} $text {[resolve_arrival \1]}]
close $probe
read_quietly source $::env(HANDOFF_PROBE)

# the line that sources the helper goes, and its calls give way to what they returned on this layout
set lines {}
foreach line [split $text \n] {
    if {[regexp {^\s*source\s+(\S+)} $line -> helper] && [file exists $helper]} {
        set file [open $helper]
        set defines [regexp {proc at_mean_arrival\M} [read $file]]
        close $file
        if {$defines} {
            lappend lines "# resolved on the routed layout at $corner: each clock with its register nearest the mean arrival"
            continue
        }
    }
    while {[regexp {\[at_mean_arrival (\S+)\]} $line -> clock]} {
        set line [string map [list "\[at_mean_arrival $clock\]" [dict get $resolved $clock]] $line]
    }
    lappend lines $line
}
set file [open $::env(HANDOFF_OUT) w]
puts -nonewline $file [join $lines \n]
close $file
dict for {clock words} $resolved {
    puts "mean arrival of $clock at $corner: $words"
}

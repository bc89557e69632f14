# the kit's libraries of one corner and the macros' views, which are typical only and serve every corner
proc corner_libraries {corner} {
    set platform $::env(PLATFORM_DIR)
    set stamps {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
    set libraries {}
    foreach flavour {RVT LVT SLVT} {
        foreach {group stamp} $stamps {
            set name $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$stamp.lib
            lappend libraries [expr {[file exists $name.gz] ? "$name.gz" : $name}]
        }
    }
    foreach macro $::env(MACRO_MASTERS) {
        lappend libraries $platform/lib/NLDM/$macro.lib
    }
    return $libraries
}

# the warnings and errors that a command prints, one a line; a failing command gives its error too
proc messages_of {args} {
    if {[catch {with_output_to_variable text { uplevel #0 $args }} error]} {
        append text "\n\[ERROR\] $error"
    }
    regexp -all -inline -line {^\[(?:WARNING|ERROR).*$} $text
}

# parasitics of another layout, or constraints that name what the design lacks, stop a session
proc read_quietly {args} {
    set found [messages_of {*}$args]
    if {[llength $found]} {
        error "[llength $found] messages from [lrange $args 0 1], the first: [lindex $found 0]"
    }
}

source checks/read_design.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]

proc loads {net} {
    lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
    }
}

# down the control tree from its tap to the first net that clocks registers
set tap [[[$block findInst tap_control] findITerm Y] getNet]
set net $tap
while {1} {
    set registers [lmap iterm [loads $net] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
        set iterm
    }]
    if {[llength $registers]} break
    set net [[[[lindex [loads $net] 0] getInst] findITerm Y] getNet]
}

# those registers taken straight from the tap, ahead of the pad buffers and the tree
foreach iterm $registers {
    $iterm disconnect
    $iterm connect $tap
}
puts "early_control: [llength $registers] control registers on the tap's own net, [string map {\\ {}} [[[lindex $registers 0] getInst] getName]] first"

# parasitics estimated from placement, as the clock-tree stage writes them
estimate_parasitics -placement -spef_file $::env(DEMO_SPEF)
write_db $::env(DEMO_OUTPUT)

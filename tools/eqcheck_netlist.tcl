source flow/libs.tcl
read_verilog $::env(EQUIV_NETLIST_IN)
link_design $::env(DESIGN_TOP)

# outputs that the reference lacks
set block [ord::get_db_block]
foreach term [$block getBTerms] {
    regsub {\[[0-9]+\]$} [$term getName] {} port
    if {$port in $::env(EQUIV_REMOVED_PORTS)} {
        odb::dbBTerm_destroy $term
    }
}

# taps, fillers and decaps have no logic
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match {TAPCELL*} [$master getName]] || [string match {FILLER*} [$master getName]]
                || [string match {DECAP*} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(EQUIV_NETLIST)

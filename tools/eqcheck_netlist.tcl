source flow/libs.tcl
read_verilog $::env(FLOW_BUILD)/3_2_place_gp.v
link_design $::env(DESIGN_TOP)

# outputs that the reference lacks
set block [ord::get_db_block]
foreach term [$block getBTerms] {
    regsub {\[[0-9]+\]$} [$term getName] {} port
    if {$port in $::env(EQUIV_REMOVED_PORTS)} {
        odb::dbBTerm_destroy $term
    }
}

write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $::env(EQUIV_NETLIST)

source checks/read_design.tcl
set block [ord::get_db_block]

# the statistics gate taken out, its clock net left undriven
set gate [$block findInst u_cg_stats.u_icg]
odb::dbInst_destroy $gate
puts "no_gate: u_cg_stats.u_icg removed"
write_db $::env(DEMO_OUTPUT)

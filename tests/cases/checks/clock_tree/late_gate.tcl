source checks/read_design.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]

# four buffers in front of the statistics gate, as if it hung from the trunk's far end
set gate [$block findInst u_cg_stats.u_icg]
set clock [$gate findITerm CLK]
set net [$clock getNet]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
lassign [$gate getLocation] x y
$clock disconnect
foreach step {1 2 3 4} {
    set buffer [odb::dbInst_create $block $master late_gate_buffer_$step]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block late_gate_net_$step]
    [$buffer findITerm Y] connect $net
}
$clock connect $net
puts "late_gate: 4 buffers in front of u_cg_stats.u_icg/CLK"

# parasitics estimated from placement, as the clock-tree stage writes them
estimate_parasitics -placement -spef_file $::env(DEMO_SPEF)
write_db $::env(DEMO_OUTPUT)

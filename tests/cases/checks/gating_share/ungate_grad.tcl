source checks/read_design.tcl
set block [ord::get_db_block]

# every register of the gradient array onto the net that feeds its gate
set trunk [[[$block findInst u_cg_grad.u_icg] findITerm CLK] getNet]
set moved 0
foreach inst [$block getInsts] {
    if {![string match u_grad.* [$inst getName]] || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    set clock [$inst findITerm CLK]
    $clock disconnect
    $clock connect $trunk
    incr moved
}
puts "ungate_grad: $moved registers of u_grad moved to [$trunk getName]"
write_db $::env(DEMO_OUTPUT)

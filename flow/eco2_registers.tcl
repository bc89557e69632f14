# the control group's new flag, a plain flop on the control group's clock, placed later with the cones. It
# joins the leaf of the gradient array's reset register, which carries no port's capture register, since
# the routed leaf's new load delays its registers' clock by about 1.4 ps.
set name {u_ctrl.grad_fresh$_DFF_P_}
eco_inst DFFHQNx1_ASAP7_75t_R $name
set neighbour [$block findInst {u_ctrl.rst_grad$_DFF_P_}]
eco_connect $name CLK [[$neighbour findITerm CLK] getNet]
eco_connect $name QN [odb::dbNet_create $block u_ctrl.grad_fresh]
eco_connect $name D [odb::dbNet_create $block eco2_fresh_open]

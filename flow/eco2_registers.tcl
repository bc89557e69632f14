# the control group's new flag, a plain flop on the control group's clock, placed later with the cones
set name {u_ctrl.grad_fresh$_DFF_P_}
eco_inst DFFHQNx1_ASAP7_75t_R $name
set neighbour [$block findInst {u_ctrl.ch_in_reset$_DFFE_PP_}]
eco_connect $name CLK [[$neighbour findITerm CLK] getNet]
eco_connect $name QN [odb::dbNet_create $block u_ctrl.grad_fresh]
eco_connect $name D [odb::dbNet_create $block eco2_fresh_open]

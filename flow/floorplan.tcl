source flow/libs.tcl
read_db $::env(FLOW_BUILD)/2_1_outline.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# macros
source $::env(FLOW_BUILD)/2_2_macros.tcl
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# pins
source $::env(FLOW_BUILD)/2_3_pins.tcl

# taps, rows cut around the macros
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# scan flops before the group and the grid, which take the new instances
source flow/scan_swap.tcl

# detector-port registers in their column beside the east pins
set region [odb::dbRegion_create $block detport]
odb::dbBox_create $region {*}[lmap value $detport_box {expr {round($value * $dbu)}}]
set group [odb::dbGroup_create $region detport]
foreach inst [$block getInsts] {
    if {[string match u_detport.* [$inst getName]]} {
        $group addInst $inst
    }
}

source flow/pdn.tcl

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

write_db $::env(FLOW_BUILD)/2_floorplan.odb
write_def $::env(FLOW_BUILD)/2_floorplan.def

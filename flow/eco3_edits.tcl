# the 2.1 update enable in spare cells: the enable's last inverter takes AO22(inner term, sector end's
# buffered complement) in place of the inner term, which adds the waiting sector end to the update's
# enable. The array's enable already reads the update's and the sector end, so it follows.
set eco3_spare spare_control_ao22x1_0
set eco3_endpoints {u_cg_update.en_q$_DFF_P_/D u_cg_grad.en_q$_SDFF_PP1_/D u_ctrl.stats_op_clear$_DFFE_PP_/SI}

# the tie nets and the shift hold buffers' nets are dont_touch, which stays as it was
proc eco3_connect {iterm net} {
    set touch [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $touch
}

proc eco3_disconnect {iterm} {
    set net [$iterm getNet]
    set touch [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm disconnect
    $net setDoNotTouch $touch
}

proc eco3_edit {} {
    set block [ord::get_db_block]
    set spare [$block findInst $::eco3_spare]
    set inverter [$block findInst _064826_]
    set inner [[$inverter findITerm A] getNet]
    set complement [[[$block findInst hold11264] findITerm Y] getNet]
    set tie [[$spare findITerm A1] getNet]
    if {[$inner getName] ne "_019703_" || [$complement getName] ne "net11084" || ![string match spare_control_low_* [$tie getName]]} {
        error "eco3: the 2.0 nets are not where the plan has them"
    }
    $spare setDoNotTouch 0

    # the spare's inputs leave the tie
    foreach pin {A1 A2} {
        eco3_disconnect [$spare findITerm $pin]
    }
    eco3_connect [$spare findITerm A1] $inner
    eco3_connect [$spare findITerm A2] $complement

    # the spare drives the inverter
    set enable [odb::dbNet_create $block eco3_update_enable]
    eco3_disconnect [$inverter findITerm A]
    eco3_connect [$inverter findITerm A] $enable
    eco3_connect [$spare findITerm Y] $enable
    $spare setDoNotTouch 1
    return [list $inner $complement $enable $tie]
}

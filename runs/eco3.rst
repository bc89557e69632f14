ECO 3: a sector end that waits opens the update's clock
=======================================================

Release 2.1 is ECO 3 on the 1.125 GHz grade's closing-ECO layout (release 2.0), made in metal only. The
update's clock-gate enable takes the sector end that waits in the gradient array (``upd_pending``), and the
array's enable term ``en_update & upd_pending`` becomes ``upd_pending`` (review row G11). The RTL change is
``eco/eco3/rtl.patch`` on top of ECO 1's and ECO 2's patches.

Spare plan
----------

The update's enable is built in 2.0 as an AND4 (``_064825_``) of the inverted terms, followed by one
inverter (``_064826_``) whose output (``_019704_``) drives ``u_cg_update.en_q`` and the AO21 (``_064830_``)
of the array's enable, which already ANDs it with the sector end. The change puts a spare AO22 between the
AND4 and the inverter. Its first pair takes the AND4's output and the sector end's complement, and its
second pair stays on the spare's tie, so the inverter gives ``en_update | upd_pending``. The array's AO21
then gives ``upd_pending | ...``, which is 2.1's ``en_grad``, with no change of its own.

The sector end's complement is taken from ``net11084``, the output of the shift hold buffer ``hold11264``
on ``u_grad.sector_end``'s QN, because that net is routed on M2 and M3 only. QN's own net and the true
sector end's net (``_009912_``) reach M4 and M5, and rerouting either would change those masks.

=====================  ==========================================================================
item                   value
=====================  ==========================================================================
spare cell             ``spare_control_ao22x1_0`` (AO22x1, LVT), control group's cluster, at
                       (67.446, 30.510) um
distance to            AND4 ``_064825_`` 25.4 um, inverter ``_064826_`` 24.7 um, ``hold11264``
                       9.9 um, ``u_cg_update.en_q`` 18.1 um, ``u_cg_update.u_icg`` 14.9 um
                       (Manhattan, cell origins)
pins cut               ``_064826_/A`` from ``_019703_``; spare A1 and A2 from ``spare_control_low_12``
nets made              ``_019703_`` to spare A1; ``net11084`` to spare A2; new net
                       ``eco3_update_enable`` from spare Y to ``_064826_/A``
nets rerouted          ``_019703_``, ``net11084``, ``eco3_update_enable``, ``spare_control_low_12`` (4)
cells added, removed,  none; the spare keeps its place and master
resized or moved
layers changed         M1 (pin access), V1, M2, V2, M3
layers held            V3 to V9 and M4 to M9, and every base layer
=====================  ==========================================================================

Timing of the change, estimated before the run on 2.0's closing-ECO database with sign-off's parasitics of
2.0 (``make eco3-plan``). Each estimate adds to sign-off's slack the difference that two placement
estimates of the whole block give before and after the edit.

==============================  =========  ========  ========
endpoint                        scene      2.0 (ps)  estimate
==============================  =========  ========  ========
``u_cg_update.en_q/D``          func SS       220.9     108.8
``u_cg_update.en_q/D``          func FF       141.9     188.7
``u_cg_update.en_q/D``          shift FF      139.9     186.7
``u_cg_grad.en_q/D``            func SS       159.4      45.8
``u_cg_grad.en_q/D``            func FF       160.1     160.1
``u_ctrl.stats_op_clear/SI``    func FF        26.7      37.1
``u_ctrl.stats_op_clear/SI``    shift FF       24.7      35.1
==============================  =========  ========  ========

Setup in shift mode keeps more than 8.8 ns at every endpoint above. The AND4 now drives about 25 um of wire
to the spare and the spare as far back, which costs the update's enable about 112 ps and the array's, which
reads the inverter, about 114 ps. Both keep more than 45 ps. The hold buffer's net gains a load, which adds
hold to the scan path into ``u_ctrl.stats_op_clear``.

Runs
----

==  ==============================  ===========================================================================
#   run                             outcome
==  ==============================  ===========================================================================
1   plan (``make eco3-plan``)       the estimate table above, on 2.0's closing-ECO database
2   rewiring and routing            ``make eco3``: 4 nets stripped and rerouted, 5,999 nets held as special
    (``make eco3``)                 wires in the window (46.7, 6.2) to (79.7, 41.0) um, router 0 violations in
                                    3.4 s, the four nets on M1 to M3; the flow's extraction reads +96.8 ps at
                                    ``u_cg_update.en_q/D`` and +32.4 ps at ``u_cg_grad.en_q/D``, func SS
3   equivalence                     ``make eco3-equivalence``: EQUIVALENT, 50 s
4   trial sign-off                  ``signoff run signoff/dugong_tae_1125_eco3.toml``: 29 checks passed, the
                                    record failed, as the configuration had no row yet
5   block checks                    ``make eco3-checks`` parts on the trial's parasitics: all passed, figures
                                    equal to 2.0's
==  ==============================  ===========================================================================

The mapping first considered, a spare NAND2 driving ``u_cg_update.en_q/D`` directly, was not run. The
enable's net ``_019704_`` and the sector end's nets reach M4 and M5, and taking a load off them would have
changed those masks. Placing the AO22 before the inverter leaves ``_019704_`` and every M4 and M5 wire as
2.0 has them.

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
6   recorded sign-off               ``make eco3-signoff SIGNOFF_FLAGS=--record`` after the bench took the close
                                    sweep (commit 26bbb12, record 5fdc2ff): SIGNOFF PASS, every block check
                                    passed, 37.7 minutes
7   hand-off                        ``make handoff-eco3`` and ``make handoff-eco3-check``: passed
                                    (``runs/handoff.rst``)
==  ==============================  ===========================================================================

The review of the patch and the spare plan (design review, Review of ECO 3) ran beside runs 2 to 5, not
before them. It found no fault of the design or of the spare plan, and corrected three statements of the
specification and the interface (U3, U8, U9), so the layout of run 2 stands.

The mapping first considered, a spare NAND2 driving ``u_cg_update.en_q/D`` directly, was not run. The
enable's net ``_019704_`` and the sector end's nets reach M4 and M5, and taking a load off them would have
changed those masks. Placing the AO22 before the inverter leaves ``_019704_`` and every M4 and M5 wire as
2.0 has them.

Sign-off
--------

Run 6, ``signoff run signoff/dugong_tae_1125_eco3.toml --record``:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 361 s
   PASS  frozen       20 of 20 items passed, 370 s
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed, 1346 s
   PASS  mutants      2 of 2 items passed, 1379 s
   PASS  rtl          7 of 7 items passed, 1592 s
   PASS  gatesim      24 of 24 items passed, 1968 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dugong_tae_1125_eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check kept ports, pins, pin order, outline, clock tree, placement, base layers and each of V3 to
V9 and M4 to M9 with 0 changes. The goals gave 0 cells added, removed, resized and moved, and 4 nets
rerouted (at most 4). Setup is +2.5 ps at SS (sec_gate, 2.0: +2.6) and hold +6.5 ps at FF in shift, as in
2.0. The gate-level runs of the bench now take most of the sign-off: the sweep takes about 870 s on each
netlist and start.

The new path
------------

``make eco3-path`` on sign-off's parasitics of 2.1, in one session of both corners:

================================  ==========  ==========  ===========  ===========
spare input                       setup SS    setup SS    hold FF      hold FF
                                  func (ps)   shift (ps)  func (ps)    shift (ps)
================================  ==========  ==========  ===========  ===========
A1, the enable's inner term       +53.7       +8,892.7    +186.2       +184.2
A2, the sector end's complement   +324.0      +9,163.0    +183.2       +181.2
================================  ==========  ==========  ===========  ===========

The worst setup path through the spare starts at ``u_ctrl.sec_gate_q`` and ends at ``u_cg_grad.en_q/D``,
through the AND4, the spare, the inverter and the array's AO21. It keeps +53.7 ps against the plan's estimate
of +45.8 ps. The sector end's own path ends at the same register with +324.0 ps. The hold paths end at
``u_cg_update.en_q/D``, which is clocked at the trunk (113 ps), ahead of the registers that launch them
(248 to 269 ps).

Path classes
------------

Worst slack of each path class, from ``make grade-checks`` on 2.0 (``build/paths_1125``) and ``make
eco3-checks`` on 2.1 (``build/paths_eco3``), each on its own sign-off's parasitics:

============================  ==========  ==========  ==========  ==========  ==========  ==========
path class                    setup SS                hold FF                 shift FF
                              2.0         2.1         2.0         2.1         2.0         2.1
============================  ==========  ==========  ==========  ==========  ==========  ==========
detector inputs               +56.3       +56.3       +35.0       +35.0       +32.3       +32.3
detector outputs              +32.5       +32.5       +106.5      +106.5      +105.5      +105.5
equalizer and strobe inputs   +2.8        +2.8        +156.2      +156.2      +6.5        +6.5
equalizer outputs             +266.3      +266.2      +54.5       +54.5       +205.1      +205.1
bus inputs                    +113.6      +113.6      +167.0      +167.0      +43.3       +43.3
bus outputs                   +1238.8     +1238.8     +62.1       +62.1       +183.5      +183.5
reset and scan inputs         +134.4      +134.4      none        none        +59.1       +59.1
scan outputs                  none        none        none        none        +119.6      +119.6
within align                  +228.6      +228.6      +17.0       +17.0       +15.0       +15.0
within surv                   +214.6      +214.6      +17.3       +17.3       +15.3       +15.3
within extract                +31.9       +31.9       +15.7       +15.7       +13.7       +13.7
within stats                  +109.3      +109.3      +17.5       +17.5       +15.5       +15.5
within grad                   +22.9       +22.9       +16.9       +16.9       +14.9       +14.9
within update                 +78.5       +78.5       +17.7       +17.7       +15.7       +15.7
within control                +9.0        +8.8        +18.1       +18.1       +16.1       +16.1
within detector port          +717.1      +717.1      +17.1       +17.1       +15.1       +15.1
within hclk                   +2741.2     +2741.2     +16.2       +16.2       +16.2       +16.2
between regions               +85.0       +85.0       +16.8       +16.8       +14.8       +14.8
into macros                   +280.6      +280.6      +12.5       +12.5       +10.5       +10.5
out of macros                 +63.8       +63.8       +177.6      +177.6      +175.6      +175.6
hclk to clk_ch                +490.1      +490.1      none        none        +22.6       +22.6
clk_ch to hclk                +619.3      +619.3      none        none        +57.8       +57.8
============================  ==========  ==========  ==========  ==========  ==========  ==========

Only the control group's worst setup path (``u_ctrl.stats_ctx``, +9.0 to +8.8 ps) and the equalizer outputs
(+266.3 to +266.2 ps) moved, by the coupling of the rerouted wires. Every port's slack equals 2.0's within
0.1 ps.

Masks
-----

``make masks`` compares 2.0's and 2.1's GDS layer by layer (``runs/eco3_masks.csv``). Five of 48 layers
differ, all of them among those that the plan allows, and every standard cell and macro is the same in
master, place and orientation.

=======  =====  ================
layer    name   differing shapes
=======  =====  ================
19/0     M1     17
21/0     V1     17
20/0     M2     99
25/0     V2     43
30/0     M3     66
=======  =====  ================

The M1 shapes are the lower enclosures of the 17 VIA12 instances that changed, since the routed nets do not
run on M1 itself. Masks V0, V3 to V9 and M4 to M9, and every base layer, are those of 2.0.

Block checks
------------

``make eco3-checks`` on run 6's parasitics gave 2.0's figures: scan shift through 16 chains of 7,449 flops,
gating 95.6% of 7,253, SLVT 17.0% of 55,598 cells, utilization 56.9% at placement, idle power 7.9%, the
trunk at 113 ps with 17 ps between gates, the regions at 239 to 276 ps with at most 20 ps of skew, and pins
equal to 2.0's. The regional clocks with 2.1's rule passed on the RTL and on the routed netlist, six runs
each with the waiting run among them. The same rule fails on 2.0's RTL and routed netlist (``make
eco3-clocks-20``), and the bench's sweep fails 37 of its 7,458 cases on 2.0's RTL (``make eco3-sweep-20``).

Spare cells
-----------

``runs/eco3_spares.csv`` lists every spare of 2.1 with its use: ``spare_control_ao22x1_0`` is used and the
other 475 are free, with 27 AO22 cells left in the seven clusters.

Not checked
-----------

* The sweep runs one seed, with A = 64 and CTRL = 0x3. Its model refuses resets and the steps that meet an
  update started after the close, so the interface's L + 5 to L + 31 for such a sector (U8) is not swept,
  and the reset, hresetn and statistics cases of the review (U1, U2, U7) ran in the review's directed
  simulation only.
* The best-state mismatch count is 0 throughout the sweep, so DIAG_READ checks little of it there.
* Idle power is measured on the workload, whose idle window no sector end reaches, so it does not show the
  28 cycles that the array's region stays open after a close at F + A + 120 (U10).
* The new path's timing in the table above comes from one session of both corners, not sign-off's own.
* No other spare mapping was run, since the first met timing with 53.7 ps to spare.

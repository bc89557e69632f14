ECO 2: the gradient array takes each step once
==============================================

Release 1.1 took the step at the extractor's output into the gradient array in every edge of the array's
clock, and that clock runs while an update runs. With the tail rule broken and an update started after the
regions close, the step held at the extractor's output was flagged as an overrun at each update edge and
taken again after the update and when the next window opened. ECO 2 fixes this on 1.1's routed database,
gives the detector and sector inputs' delay cells the flavours that their windows need in the same stage,
and is released as 1.2.

Test on 1.1
-----------

The ``grad`` run (``eco/eco2/tb.patch``, ``eco/eco2/model.patch``, case ``tests/cases/grad``) breaks the
tail rule: sec_gate falls 108 steps before the first sector's last, and a second sector follows 10 cycles
later in the first sector's tail. The regions close during the first sector's update with one of the second
sector's steps, in sector and below THR_GRAD, at the extractor's output and four in the extractor's stages.
A window with no decisions then lets the held steps leave, COEF_READ reads every shadow after the second
sector's update, and a strobe loads them. The run checks the coefficients loaded at the strobe, every
COEF_READ, grad_overrun and the mismatch and update counts against the model. It adapts the target only
(CTRL 0x2), since the model refuses the equalizer history of this case (row G8 of the design review).

On the 1.1 RTL with the 1.2 bench (ECO 1's patched sources with ECO 2's patches but its RTL patch, and
``signoff run --only design,bench`` on a scratch configuration naming them, in the work tree of commit
4001177), the grad run failed and the other eleven passed::

    FAIL  bench        16 of 17 items passed, 79 s
            fail run/test=grad: BENCH FAIL: 5 errors, 0 of them port rules, after: ERROR 7582.013 ns:
            COEF_READ 20 with the regions closed reads applied 78 shadow 86, expected applied 78 shadow 80

The run's log gives the five errors: COEF_READ 20 to 23 read shadows 86, 48, 19 and 58 where the model
gives 80, 52, 25 and 55, and the strobe then loads 86 for 80 onto det_tgt's g1 coefficient.

=====  =======================================================  ==========================================
case   what 1.1 does                                            seen in the grad run on 1.1
=====  =======================================================  ==========================================
(a)    ``overrun <= ev_insec & upd_busy`` reads the held step   grad_overrun is sticky, so a second rise
       at every update edge after the close                     does not show at the port
(b)    ``en_q`` lags ``upd_busy`` by one edge, so the held      the four target shadows differ from the
       step is taken after the update, into the next sums       model, and the strobe loads them
(c)    the held step is taken again at the next window's        as (b), since both reach the same sums
       first edge
=====  =======================================================  ==========================================

The review of the design worked each case through the patched RTL (``doc/design_review.rst``, Review of
the gradient-array fix, rows G1 to G12). On the 1.2 RTL the grad run passes.

Change
------

The RTL patch (``eco/eco2/rtl.patch``) changes the control group and the gradient array.

========================  ===================================================================================
unit                      change
========================  ===================================================================================
control, ``grad_fresh``   a new flag: the step at the extractor's output is new to the gradient array when
                          the extractor's clock passed the last edge, or when it was new and the array's
                          clock has not passed an edge since (``grad_new = ran_extract | (grad_fresh &
                          ~ran_grad)``); a clk_ch reset clears it
gradient array            ``take_event`` and ``overrun`` take a step only when it is new
                          (``ev_new``), so a held step is taken or flagged once
control, ``en_grad``      the array's clock also passes every edge that the update's passes while a sector
                          end waits (``en_update & upd_pending``), so the update finds the sector end
========================  ===================================================================================

The changed registers are ``u_grad.take_event``, ``u_grad.overrun`` and ``u_cg_grad.en_q``, and the new
one is ``u_ctrl.grad_fresh``.

The new register is a plain DFFHQNx1 on no scan chain. Its next state is set in every clk_ch cycle from two
scanned registers (``u_cg_extract.ran`` and ``u_cg_grad.ran``) and itself, so one capture cycle after a
shift controls it, and it is observed through the scanned ``take_event`` and ``overrun``. Adding it to a
chain would change the length of a routed chain and the scan report of 1.0 that the scan check reads for
every release; the scan check counts the scan flops only and passes.

Cone
----

Synthesis of the 1.2 RTL with the 1.0 script and settings (``make eco2-synth``) gives the cone of the four
registers (``build/eco2/flow/cone.txt``).

=========================  =================================================================================
cone                       cells
=========================  =================================================================================
gates                      68: 29 INVx1, 12 AO32x1, 11 FAx1, 10 AND2x2 to AND5x1, 2 NOR2x1, 1 NAND2x1,
                           1 OA21x2, 1 OA211x2, 1 OR5x1; RVT but for 12 LVT (8 FAx1, 1 AND2x2,
                           3 INVx1) and 3 SLVT (INVx1)
new register               ``u_ctrl.grad_fresh``, DFFHQNx1
register outputs tapped    40, among them ``u_cg_extract.ran``, ``u_cg_grad.ran``, THR_GRAD's 12 bits and
                           the margin's 12
1.1 cone of the registers  66 gates, of which 20 are read by nothing else after the ECO
=========================  =================================================================================

Delay cells of the port paths
-----------------------------

The plan step (``make eco2-plan``, ``flow/eco_ports.tcl``) reads 1.1's routed database with sign-off's
parasitics of 1.1 at SS and FF in both modes, before the ECO runs. For each detector and sector input
register it walks the delay cells (HB1 to HB4) on the path from the pin and gives each the fastest flavour
that keeps the register's hold at FF, in both modes, at 10 ps or more, and its functional setup at SS at 3 ps
or more. The plan session holds both corners and reads the sector inputs' setup about 6.6 ps below
sign-off's session of one corner, so the floor of 3 ps keeps about 10 ps at sign-off. Its table
(``build/eco2/flow/ports.txt``) before and after, plan session:

==========================  ==============  ==============  ======  ==========================================
registers                   setup SS        hold FF         cells   change
==========================  ==============  ==============  ======  ==========================================
``u_detport.*``, 39         +6.8 to +37.7   +34.5 to +47.1  208     SL and R delay cells to R and L flavours
                            to +149.7 to    to +10.2 to
                            +162.6          +16.3
``u_ctrl.sec_gate_q``       +18.9 to +3.3   +2.4 to +6.2    1       ``input154`` SL to R
``u_ctrl.sec_strobe_q``     +18.1 to +7.5   +4.9 to +7.2    2       ``input155`` and ``shift_hold7573`` SL
                                                                    to L
==========================  ==============  ==============  ======  ==========================================

The equalizer inputs keep their cells: their setup at SS is +8.4 ps (eq_raw1), and a flavour step of an
HB4 costs about 45 ps of setup at SS for 8.5 ps of hold at FF, so none of their cells can give the sector
inputs' hold without taking theirs below zero. The sector inputs' own setup pays for their hold. The
cells keep their footprint, pins and place; the stage changes their flavour after detailed routing, so no
wire moves for them.

ECO stage
---------

``make eco2`` runs ``flow/eco_patch.tcl`` on 1.1's routed database with sign-off's parasitics of 1.1. It adds
the new register on the clock leaf of ``u_ctrl.rst_grad`` in the control group (a leaf with no port capture
register), copies the cone in, reconnects each changed register's D pin, removes the gates that no longer
drive anything and places each new cell at the mean of the cells it joins. The new cells on the slowest
changed register's path take the fastest flavour until it has 20 ps of setup at SS. Hold of the changed
registers is read at FF in both modes, and a delay cell goes in front of each D pin below +15 ps. Fillers
near the new cells are taken out, every standing cell is locked, the new cells are legalized, the wires of
every net whose pins changed are destroyed and routed again, the delay cells of the plan change flavour, the
gaps are filled and the GDS is merged.

==================================  ============================================================
figure                              ECO 2
==================================  ============================================================
cells added                         70: the 68 cone gates, the new register, 1 HB4xp67 delay cell
cells removed                       20: ``rebuffer5864``, ``rebuffer5865``, ``_089225_``,
                                    ``_089246_`` to ``_089261_`` and ``_089264_``
cells resized                       211 delay cells, flavour only (table above); 13 new cone
                                    cells take SLVT before placement
cells moved                         0
nets routed anew                    150 by the router; sign-off counts 169 rerouted
fillers                             756 taken out, 783 placed in the gaps
router                              0 violations
setup SS / hold FF, changed         take_event +132.1 / +12.4, overrun +556.6 / +19.1,
registers, routed                   ``u_cg_grad.en_q`` +246.7 / +175.5, grad_fresh +484.5 / +57.0 ps
                                    (flow's extraction)
==================================  ============================================================

``make eco2-equivalence`` proved the routed netlist equal to the 1.2 RTL in the functional mode (EQUIVALENT).
Sign-off's frozen check starts at 1.1's routed layout and confirms that ports, pins, pin order, outline,
clock tree and placement are 1.1's apart from the 20 removed gates and the new register.

The plan listed every resized cell under the frozen table's except. Sign-off's frozen check counts a
flavour change as a resize and not as a change of placement, and a name under except that matches no
change fails it (a probe that listed one of the 211 gave ``frozen.except names that match no change``). The
211 cells are therefore bounded by the goal on resized cells, with their reason, and listed by the plan's
table; the except list holds the 20 removed gates and the new register.

Goals
-----

The goals of ``signoff/dugong_tae_eco2.toml`` were set from the synthesized cone and the plan before the ECO
ran.

=================  ======  ==========  ================================================================
figure             goal    measured    reason
=================  ======  ==========  ================================================================
cells added        77      70          68 cone gates, the new register, up to two delay cells for each
                                       of the four registers
cells removed      66      20          at most the 66 gates of 1.1's cone of the three standing registers
cells resized      211     211         the plan's delay cells
cells moved        0       0           no standing cell moves
nets rerouted      184     169         the cone's 68 nets, the new register's output and clock, up to 8
                                       delay-cell nets, the 40 tapped outputs and 1.1's 66 cone nets
=================  ======  ==========  ================================================================

Timing before and after
-----------------------

Sign-off's worst slack, 1.1 from its release run of commit 8e13ec3 and 1.2 from the ECO's whole sign-off
below. The hold inside the block comes from the path classes on each layout with sign-off's parasitics
(``make path-classes``, 1.1's on the ECO 1 layout and sign-off parasitics rebuilt in the same work tree).

============================  ==============  ==============  ===================================
check                         1.1             1.2             worst end in 1.2
============================  ==============  ==============  ===================================
setup, func SS                +6.74 ps        +8.14 ps        eq_raw1[14] (1.1: det_surv)
setup, shift SS               +5505.3 ps      +5505.7 ps      hresetn
hold, func FF                 +10.26 ps       +10.37 ps       an SI pin between regions
hold, shift FF                +2.27 ps        +6.26 ps        sec_gate
hold inside the block, FF     +10.2 / +6.9    +10.3 / +7.4    func / shift (path classes)
============================  ==============  ==============  ===================================

Port windows, the worst slack of each input from the path classes (ps):

============  =====================  =====================  =====================
input         setup SS, func         hold FF, func          hold FF, shift
              1.1        1.2         1.1        1.2         1.1        1.2
============  =====================  =====================  =====================
det_valid     +37.7      +156.6      +38.0      +12.8       +35.5      +10.3
det_dec       +11.9      +152.4      +45.2      +16.1       +42.8      +13.6
det_surv      +6.8       +149.7      +38.0      +12.7       +35.5      +10.2
det_best      +11.0      +151.2      +37.0      +12.7       +34.5      +10.2
eq_raw0       +10.0      +10.0       +158.5     +159.9      +6.3       +6.5
eq_raw1       +8.4       +8.4        +159.8     +161.3      +7.7       +7.8
eq_y          +10.4      +10.4       +160.4     +161.8      +8.2       +8.4
sec_gate      +25.5      +9.9        +154.5     +159.8      +2.4       +6.4
sec_strobe    +24.7      +14.1       +157.0     +160.8      +4.9       +7.4
============  =====================  =====================  =====================

The detector inputs gain 112 to 143 ps of setup and keep 10.2 ps or more of hold in both modes; sec_gate
and sec_strobe give 15.6 and 10.6 ps of their setup for 4.0 and 2.5 ps of shift hold. The equalizer
inputs' cells were not changed, and their figures move by up to 1.5 ps with the re-extracted neighbours.
The path classes read eq_raw1 0.3 ps above sign-off (+8.4 against +8.14). The outputs' windows are 1.1's
(det_tgt +35.8 ps setup at SS).

Sign-off
--------

``signoff run signoff/dugong_tae_eco2.toml --record`` on the ECO's layout, in the work tree of commit 94bdef2,
which wrote the figures of commit 3f7c800 (excerpt):

.. code-block:: text

   PASS  bench        17 of 17 items passed, 167 s
   PASS  coverage     3 of 3 items passed, 332 s
   PASS  slack        36 of 36 items passed, 363 s
   PASS  equiv        6 of 6 items passed, 368 s
   PASS  frozen       7 of 7 items passed, 380 s
           note: clock_tree: frozen.except allows 1 changes
           note: placement: frozen.except allows 20 changes
   PASS  mutants      2 of 2 items passed, 403 s
   PASS  lvs          7 of 7 items passed, 535 s
   PASS  drc          3 of 3 items passed, 1022 s
   PASS  gatesim      24 of 24 items passed, 1131 s
   PASS  rtl          7 of 7 items passed, 1596 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dugong_tae_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The bench ran its twelve runs, the grad run among them; lines 99.9% and branches 99.6%; mutants 30 of 30
and 20 of 20 with no survivor. Gatesim ran every bench run on the 1.2 synthesis and the ECO's routed
netlist. ``make eco2-checks`` on the same layout and sign-off's parasitics of it passed every block check,
the regional clocks on the RTL and both netlists, and the path classes:

.. code-block:: text

   reset_x: passed, 0 of 6944 output samples hold X or Z, 177 register reads
   scan_shift: passed, 16 chains shift 7448 flops, lengths 480 480 480 480 480 480 480 481 480 480 480 480 480 480 481 246
   gating_share: passed, 95.7 % of 7211 clk_ch flops behind the regional gates (limit 90 %)
   vt_mix: passed, SLVT 13.7 % of 52481 placed cells (limit 28 %)
   utilization: passed, 57.7 % of the core (target 54 %, window 52 to 58 %)
   clock_tree: passed, insertion/skew in ps: trunk 127/25, enables 126/25, u_detport 127/1, control 271/4, hclk 106/1, u_align 259/6, u_surv 267/17, u_extract 270/6, u_stats 297/20, u_grad 260/10, u_update 271/4
   idle_power: passed, standard cells idle 1.656 mW, full load 30.646 mW, 5.4 % (limit 18 %)
   region_clocks: passed, 5 runs on release 1.2, edges checked (open) align 327055 (11061), surv 327055 (11061), extract 327055 (11061), stats 327055 (60309), grad 327055 (11077), update 327055 (86351)
   every internal path holds at least +6 ps

The regional clock line is that of each of the three designs (RTL, synthesis, routed netlist): they gave
the same counts. The new register joins the control group (231 registers, 1.1: 230), whose insertion is
271 ps and skew 3.8 ps (1.1: 269 and 2). The region report gives the gradient group 21,904 cells (1.0:
21,863), the control group 1,122 (1.1: 1,113) and the statistics group 2,677 (1.1: 2,676).

Not checked
-----------

* The grad run adapts the target only. With equalizer adaptation on, the history of the held steps repeats
  (row G8), the model refuses the case, and on 1.2 with CTRL 0x3 the equalizer shadows came out 1 to 4 LSB
  off the model; the interface leaves them unspecified.
* A sector end that waits with both the update and the array stopped (row G11) waits for the next strobe,
  COEF_READ or window; the enable fix found was not applied.
* The reset_ch and idle_ahb sweeps run at one phase, with the regions closed. The grad_overrun and
  best-state mismatch flags beside strobe_miss are not swept across FLAGS_CLEAR.
* The regional clock check does not test the update-busy term of the gradient array's rule alone. It runs
  on the RTL, the synthesized and the routed netlist by ``make eco2-checks``, not in sign-off's gatesim,
  whose bench cannot reach inside the design under test.
* ``u_ctrl.grad_fresh`` is on no scan chain (reason above).
* The equalizer inputs keep their thin setup (+8.4 ps at SS on eq_raw1) and shift hold (+6.3 ps on eq_raw0).

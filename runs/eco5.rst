ECO 5: the gradient array's history moves only with a new step
===============================================================

Release 2.3 is ECO 5 on release 2.2's routed layout (``build/eco4/flow/final.odb``), in all layers. The
raw-sample history of the gradient array (352 registers, two readers by eleven 16-bit words) shifts only with
a step new to the array, which closes review row G8. The outline, pins and limits are 2.2's, and the RTL is
2.2's with ``eco/eco5/rtl.patch``.

The netlist change
------------------

ECO 5 puts an AO22 beside each history register:

``D = en & d | en_n & q``

where ``d`` is the net that drove D in 2.2 (an inverter of the previous register's QN, or of the extractor's
raw-sample register's QN behind hold buffers) and ``q`` the output of an inverter on the register's own QN.
D takes the new value when the step is new and keeps the register's value otherwise. ``q`` comes from the
inverter already on that QN whose output has the most setup slack, and 16 registers with no such inverter
get one of their own. The QN nets start the lanes' paths, the array's slowest, so they take no load.

The enable is grad_new, which the control group already forms in one OAI21 from ``u_cg_extract.ran``,
``u_cg_grad.ran`` and ``u_ctrl.grad_fresh``. ECO 5 copies that gate onto the same three nets, adds an OA21
for the complement, and spreads both through a BUFx4 pair for each reader and a BUFx2 pair for each group of
14 to 16 registers. The new cells are RVT. Eighteen standing cells on the lanes' slowest paths take the SLVT
master of the same footprint. No cell is removed, and the registers, their scan pins and the clock tree are
not touched.

Plan
----

Two forms were estimated before any ECO run, in a session on 2.2's routed database with sign-off's SS and
FF parasitics of 2.2 and 2.2's workload activity (``make eco5-plan``, ``build/eco5/plan/plan.log``). The
hold enable form was placed and timed in that session, with the new nets unextracted. The gate form was
estimated from the same session's clock arrivals, since it needs a clock tree step on a routed tree.

==============================  ======================================  ======================================
figure                          hold enable on D (chosen)               own gate below the array's gate
==============================  ======================================  ======================================
cells added                     422: 352 AO22x1, 16 INVx1, OAI21x1,     about 20: one ICGx2 and 18 leaf
                                OA21x2, 4 BUFx4, 48 BUFx2               buffers for 352 sinks at 20 a leaf
cells resized                   18 standing cells to SLVT               none
cell area                       +51.02 um2                              about +5 um2 (estimate)
enable fan-out                  2 trunks, 12 groups a trunk, 14 to 16   one gate
                                AO22 a group
setup at SS, history D          +210.3 ps, from ``u_cg_grad.ran``       the gate's enable, below
                                (2.2: +614.0 ps)
setup at SS, whole block        +5 ps or more (2.2: +9.6 ps in the      unchanged
                                same session)
hold at FF, history D           +24.7 ps func, +22.7 ps shift           unchanged for D. The history's
                                (2.2: +11.9 and +9.9 ps)                clock is about 17 ps later.
power, standard cells at SS     workload 33.354 to 33.467 mW, idle      not estimated in a session. It saves
                                1.916 to 1.918 mW, idle 5.73%           history clock pins only on array
                                                                        edges with no new step, which occur
                                                                        only with the regions closed.
clk_ch flops behind gates       unchanged (95.6% in 2.2)                unchanged
insertion and skew              unchanged                               history at 290 to 295 ps against
                                                                        272.3 to 278.3 ps for the array's
                                                                        other sinks, about 23 ps of skew
                                                                        (limit 80 ps)
enable against the early clock  not applicable                          grad_new arrives at 462.9 ps, the
                                                                        gate's clock at about 137.8 ps of
                                                                        the next cycle (1,026.8 ps)
test enable                     not needed. The history registers       the gate's SE on the scan enable of
                                shift through SI with SE high.          ``u_cg_grad.u_icg``
==============================  ======================================  ======================================

The gate form's figures come from the same session: the array's regional gate has its clock at 120.4 ps and
its output at 137.8 ps at SS (17.4 ps, taken as the new gate's delay), and the array's 2,235 clock sinks are
at 272.3 to 278.3 ps, the history's at 272.9 to 277.6 ps.

The hold enable was chosen. It leaves the clock tree's nets and sinks as they are, so the insertion, the
skew of every group and the trunk are 2.2's, while the gate form would move 352 sinks off the array's
routed leaves and change the loads and skew of the rest of the group. It adds no gate whose enable meets
the early clock, and no gate that shift mode must hold open. Its cost is 422 cells and 51.0 um2, and 0.11 mW at
the workload in the plan's estimate.

Reset and scan
--------------

The history registers have no reset in any release. Across a clk_ch reset they hold their contents, with
the regions open or closed, except at an array edge with grad_new high. The reset clears grad_fresh and
sets ``u_cg_grad.ran``, so during the reset only ``u_cg_extract.ran`` can make a step new, as in the RTL. In
shift mode every history register takes SI with SE high, whatever its D, so the chains, their order and
their lengths are 2.2's. The AO22 sits in the functional D path only.

Runs
----

=====  ==========================================================  ==========================================
run    change                                                      result
=====  ==========================================================  ==========================================
plan   AOI22 per register on its own and the previous              func setup at SS -31.2 ps over 68 ends,
       register's QN, 66 dead cells removed                        all lanes' ``sum_q`` from history QN
                                                                   (review row V6)
plan   AO22 per register, ``q`` from the inverter on QN with the   7 ends at -1.7 to -16.5 ps, behind the
       most slack                                                  inverters that took the new load
plan   as above, with 18 standing cells on the worst paths to      no failing end in any scene
       SLVT
ECO    the last plan, routed (``make eco5``)                       0 router violations, 859 nets routed anew,
                                                                   0 delay cells. Sign-off: 48 group nets
                                                                   without parasitics, since each group
                                                                   buffer had its net's name
ECO    group buffers renamed                                       0 router violations, sign-off FAIL on
                                                                   equiv (undecided) and record only
proof  2.3's stages as hints (``make eco5-equivalence``), 300 s    INCONCLUSIVE, no relation between the
       and 1,500 s; 2.2's stages, 300 s                            registers
proof  2.3's and 2.2's stages together, 900 s                      INCONCLUSIVE; the second folder's guide
                                                                   refused, since it names the same middle
                                                                   netlists
proof  registers paired one to one, with 2.3's or 2.2's stages     INCONCLUSIVE in 97 s: 13,697 registers
                                                                   without partner, since the reference's
                                                                   registers are words with other names
proof  2.2's stages with 2.3's enable in the three middle          INCONCLUSIVE at 900 s; the ladder left
       netlists only, 900 s                                        the 352 history points undecided
proof  2.2's stages with 2.3's enable in every stage               EQUIVALENT in 32 s at 8 threads
       (``make eco5-hints``, ``make eco5-equivalence``)
proof  ECO 5's netlist before layout (``make eco5-netlist``)       EQUIVALENT in 33 s; sign-off's equiv
       against the 2.3 RTL with the same hints                     with it as ``files.synth``: PASS, 77 s
proof  the routed netlist against 2.2's RTL                        NOT-EQUIVALENT (exit 1), eq_coef[190]
       (``make eco5-equivalence-22``)                              after 862 frames, in 190 s
=====  ==========================================================  ==========================================

Every proof ran on the routed netlist of ``make eco5`` as rebuilt from commit 4ccd9e1's files (the same 859
nets routed anew and the same counts as the second ECO run), with ``scan_en`` and ``test_mode`` at 0 and
the control check off. The routed layout keeps the lanes of 2.2's synthesis, and the synthesis of the 2.3
RTL builds some lanes' multipliers (``product_q``) in another form, so no ladder of 2.3's stages reaches
them, while 2.2's stages hold 2.2's history in every stage. Hints are only a guide, and the proof
believes nothing in them. The proof against 2.2's RTL shows that the routed netlist differs from it. It does not
name the points: the routed netlist is proved equal to 2.3's RTL, and 2.3's RTL differs from 2.2's only in
the history's always block (``eco/eco5/rtl.patch``), so the difference lies in the history's next state.

On the flow's extraction the routed ECO reads -7.7 ps of func setup at SS over 49 ends, where 2.2's
routed layout reads -5.8 ps over 18 ends on the same extraction and +3.6 ps at sign-off. Hold at FF reads
+12.9 ps in func and +10.9 ps in shift, as 2.2 does, and the history D pins keep +220.4 ps of setup and
+34.4 / +32.4 ps of hold.

Sign-off
--------

First, ``signoff run signoff/dugong_tae_1125_eco5.toml -j 8`` without ``--record``, on the second ECO
run's layout, with 2.3's synthesis as ``files.synth``::

   PASS  gatesim      24 of 24 items passed, 1706 s
   ERROR equiv        5 of 6 items passed, 2015 s
           error registers: 85 of 7474 registers' next states are undecided: u_grad.g_reader[0].g_tap[1].u_lane.product_q[10], ...
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL dugong_tae_1125_eco5 (not signed off): 28 passed; failed: equiv, record; not applicable: antenna, rebuilt, levels, faults

The undecided points are no difference found, but not a pass. The layout keeps 2.2's lanes, which 2.3's
synthesis builds in another form in some lanes. The configuration's ``files.synth`` is now ECO 5's netlist
before layout (``make eco5-netlist``): 2.2's synthesized netlist with the ECO's edit, the AO22, its inverter
and the two enable gates, without the enable tree's buffers. The proof above shows it equal to the 2.3 RTL.
Sign-off's ``rtl`` check still compares the routed netlist with the 2.3 RTL directly.

Then ``make eco5-signoff SIGNOFF_FLAGS="--record -j 8"`` at commit fd123f2, on the layout that ``make eco5``
rebuilt from the same files::

   PASS  frozen       4 of 4 items passed, 291 s
   PASS  equiv        6 of 6 items passed, 331 s
   PASS  slack        36 of 36 items passed, 332 s
   PASS  rtl          7 of 7 items passed, 1790 s
           note: not a full proof: 1640 of 23545 compare points rest on 20000 random cycles (u_extract.distance_s4[10], ...)
   PASS  drc          3 of 3 items passed, 2214 s
   PASS  gatesim      24 of 24 items passed, 2752 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dugong_tae_1125_eco5: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every other check passed, lock, design, bench, coverage, mutants, structure, crossings, electrical,
corners, clocks, sdc, constrained, power, ir and lvs among them. The record is the 18 rows of
``dugong_tae_1125_eco5`` in ``runs/signoff.csv`` (commit 63dab03). ``make eco5-checks`` then ran on the
sign-off's parasitics:

.. code-block:: text

   reset_x: passed, 0 of 6944 output samples hold X or Z, 177 register reads
   scan_shift: passed, 16 chains shift 7449 flops, lengths 480 480 480 480 481 480 480 480 480 481 480 480 480 480 481 246
   gating_share: passed, 95.6 % of 7253 clk_ch flops behind the regional gates (limit 90 %)
   vt_mix: passed, SLVT 6.9 % of 55322 placed cells (limit 28 %)
   utilization: passed, 56.9 % of the core (target 54 %, window 52 to 58 %)
   clock_tree: passed, insertion/skew in ps: trunk 109/16, enables 109/16, u_detport 120/1, control 265/12, hclk 122/4, u_align 253/20, u_surv 235/4, u_extract 243/8, u_stats 272/16, u_grad 253/6, u_update 244/3
   idle_power: passed, standard cells idle 1.896 mW, full load 33.518 mW, 5.7 % (limit 18 %)
   pins: passed, same die, and every pin on the same layer, shape and place
   region_clocks: passed, 6 runs on release 2.1, ... (2.3's RTL)
   region_clocks: passed, 6 runs on release 2.1, ... (routed netlist)
   every internal path holds at least +6 ps
   largest setup gap: equalizer outputs -23.0 ps

The regional clocks ran with 2.3's sources under 2.1's rule, on the RTL and on the routed netlist. The path
classes against 2.2's (``build/paths_eco5/against_2_2.txt``) move only where the ECO reaches: within the
gradient array +11.4 to +4.0 ps at SS, the equalizer outputs +270.2 to +247.2 ps, the equalizer and strobe
inputs +4.4 to +3.5 ps, reset and scan inputs +136.8 to +134.0 ps, the update and control groups by 0.9 and
1.2 ps; every hold class is within 0.2 ps of 2.2's. Utilization is judged at placement, on the grade's
placed DEF.

``make eco5-breakdown``, which ``make eco5-checks`` now ends with, gives power by ECO 4's classes on the same
parasitics: 33.469 mW at full load and 1.918 mW idle at SS (5.73%), of which the RVT logic that holds the
new cells takes 19.092 and 0.428 mW, against 33.403 and 1.895 mW for 2.2 in ``make idle_power``.

Before and after
----------------

=====================================  ============================  ============================
figure                                 2.2 (sign-off, record)        2.3 (sign-off, record)
=====================================  ============================  ============================
setup at SS, func                      +3.6 ps                       +3.5 ps
hold at FF, func / shift               +9.0 / +7.0 ps                +9.0 / +7.0 ps
power at the workload                  105.44 mW                     105.58 mW (goal 105.62)
cell area                              8,069.67 um2                  8,120.68 um2 (goal 8,120.69)
placed cells                           54,900                        55,322
cells added, removed, resized, moved   n/a                           422, 0, 18, 0 (goals)
nets routed again                      n/a                           941
static IR drop (est.)                  2.14%                         2.14%
idle power (``make idle_power``)       5.7%, 1.895 of 33.403 mW      5.7%, 1.896 of 33.518 mW
SLVT share (``make vt_mix``)           6.9%                          6.9%
clk_ch flops behind the gates          95.6% of 7,253                95.6% of 7,253
region insertion, group skew           235 to 272 ps, 1 to 20 ps     235 to 272 ps, 1 to 20 ps
equivalence                            routed against 2.1's RTL      routed against 2.3's RTL, and
                                                                     against 2.2's: a difference
lines, branches, mutants               99.9%, 99.6%, 30/30           99.9%, 99.6%, 30/30 (2.3 bench)
=====================================  ============================  ============================

G8 cases
--------

The four G8 cases of the 2.3 bench (``make eco5-g8-22`` and ``make eco5-g8-23``), each against the model:

=============  ====================================  ===========  ================  ===========  =============
case           what                                  2.2 RTL      2.2 routed        2.3 RTL      2.3 routed
=============  ====================================  ===========  ================  ===========  =============
grad_eq        ``grad`` with CTRL 0x3                FAILED (16)  FAILED (16)       passed       passed
overrun_eq     G5's case                             FAILED (21)  FAILED (21)       passed       passed
strobe_eq_4    G8's strobe case, next sector at L+5  FAILED (20)  FAILED (20)       passed       passed
strobe_eq_5    the same at L+6                       FAILED (21)  FAILED (21)       passed       passed
=============  ====================================  ===========  ================  ===========  =============

The counts are the cases' error lines. All four columns ran again on the layouts rebuilt at commit fd123f2,
the 2.3 routed column on the netlist signed off with ``--record``, with the same verdicts and counts. On 2.2
the equalizer shadows came out 1 to 4 LSB off the model. Sign-off's gate-level runs of the 2.3 bench on the
routed netlist passed as well.

Not checked
-----------

* ``make eco5-equivalence-22`` shows a difference from 2.2's RTL but does not name the points that differ;
  that they are the history's next state follows from the proof against 2.3's RTL and the RTL patch, not
  from a run.
* Sign-off's ``equiv`` compares the routed netlist with ECO 5's netlist before layout, not with a synthesis
  of the 2.3 RTL; that netlist is proved equal to the 2.3 RTL by ``make eco5-equivalence-netlist``, and
  sign-off's ``rtl`` check compares the routed netlist with the RTL, with 1,640 of 23,545 points on random
  cycles.
* The plan's timing had the new nets unextracted, and the flow's extraction reads 2.3's routed layout at
  -7.7 ps of func setup at SS (49 ends) where sign-off reads +3.5 ps.
* The first sign-off's layout was not kept, so the rebuilt layout is matched to it by its counts (422
  added, 18 resized, 859 nets routed anew), its sign-off figures and the mask list and spare table, which
  ``make masks-eco5`` and ``make eco5-spares`` wrote again byte for byte, not by its files.
* ``runs/eco5_masks.csv`` compares 2.2's and 2.3's GDS layer by layer, and ``runs/eco5_spares.csv`` is
  2.2's table, all 476 spare cells where they were.

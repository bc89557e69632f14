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
plan   AOI22 per register on its own and the previous             func setup at SS -31.2 ps over 68 ends,
       register's QN, 66 dead cells removed                        all lanes' ``sum_q`` from history QN
                                                                   (review row V6)
plan   AO22 per register, ``q`` from the inverter on QN with the   7 ends at -1.7 to -16.5 ps, behind the
       most slack                                                  inverters that took the new load
plan   as above, with 18 standing cells on the worst paths to      no failing end in any scene
       SLVT
ECO    the last plan, routed (``make eco5``)                       0 router violations, 859 nets routed anew,
                                                                   0 delay cells
=====  ==========================================================  ==========================================

On the flow's extraction the routed ECO reads -7.7 ps of func setup at SS over 49 ends, where 2.2's
routed layout reads -5.8 ps over 18 ends on the same extraction and +3.6 ps at sign-off. Hold at FF reads
+12.9 ps in func and +10.9 ps in shift, as 2.2 does, and the history D pins keep +220.4 ps of setup and
+34.4 / +32.4 ps of hold.

Releases
========

Release 2.5
-----------

Release 2.5 mends the joint update of CTRL 0x3, which climbed back to about 45% errors from THR_GRAD about
850 in 2.4, in a patch on 2.4's sources (``eco/rel25/``), and lays the block out anew with the grade's
flow, closing ECO and slew stage (``flow/rel25.mk``, ``runs/rel25.rst``). It brings its sign-off
configuration and record, the settings test's closed loop at THR_GRAD 1200, the model's loop study, the
spare table, 2.5's hand-off targets, and CI with 2.5's bench and flow. ``make signoff``, ``make handoff``
and ``make ci`` no longer build 2.4's layout, whose targets stay in ``flow/rel24.mk`` and run at commit
e54a125.

2.5's whole sign-off ran in the work tree with ``--record`` (SIGNOFF PASS, 28 checks, 30 of 30 mutants,
sign-off of commit ebdfebe on the layout of commit eb0cf26), and ``make rel25-checks``, ``make rel25-loop``,
``make rel25-faults-24`` and ``make rel25-routed-equivalence`` passed there. The first sign-off, of the
first form of the mend (commit d92c988), passed but failed the block check of utilization, and the mend
was moved into the update (``runs/rel25.rst``). No release run in a fresh clone (``make signoff`` with
``SIGNOFF_FLAGS=--release``) has been made for 2.5, and its hand-off views were not built.

Closed in 2.5
~~~~~~~~~~~~~

* With CTRL 0x3 the update takes from each total its coefficient's departure from the reset value times
  D, between 4 and 8 times the sector's weight sum, for the equalizer as for the target, whose departure
  replaces 2.4's energy term. Equalizer and target adapted together keep the error rate near its lowest in
  the closed loops at THR_GRAD 300 to 2047, TGT_MAIN 38 to 64, 10 and 12 taps and four seeds, where 2.4
  climbs to 47% at THR_GRAD 1200 (``make rel25-loop``, ``model/loop_study.py``). The bench's settings test
  fails on 2.4's RTL (``make rel25-faults-24``).

Open at release 2.5
~~~~~~~~~~~~~~~~~~~

The list in the README's "Closed and open" section.

Release 2.4
-----------

Release 2.4 mends three faults of 2.3's function (a STATS_CLEAR_ALL cut by hresetn, a second update from a
sector whose steps all meet the first, and the joint drift of CTRL 0x3) in patches on 2.3's sources
(``eco/rel24/``), and lays the block out anew with the grade's flow, closing ECO and a slew repair stage
(``flow/rel24.mk``, ``runs/rel24.rst``). It brings its sign-off configuration and record, the bench's new
tests, the model's closed-loop cases, the spare table and 2.4's hand-off, and CI with 2.4's bench and
flow. ``make signoff``, ``make handoff`` and ``make ci`` no longer build the layouts of 2.1 to 2.3, whose
scripts stay and run at commit 72d3dfd.

2.4's whole sign-off ran in the work tree with ``--record`` (SIGNOFF PASS, record 1b30d86), and ``make
rel24-checks``, ``make rel24-loop``, ``make rel24-faults-23`` and ``make rel24-routed-equivalence`` passed
there. No release run in a fresh clone (``make signoff`` with ``SIGNOFF_FLAGS=--release``) has been made for
2.4. Its hand-off views were built after the grade's checks, region report and views (2.0's pins are their
reference), and ``make handoff-rel24-check`` failed on 464 items: the views give eq_coef up to 5.5 ps more
setup than sign-off at TT and FF and the equalizer inputs about 3.9 ps more hold at FF, against 2.6 ps at
most for 2.3. The even offset points at the port capture registers' arrival that the hand-off constraints
take, which was not traced.

Closed in 2.4
~~~~~~~~~~~~~

* A maintenance command that clk_ch has taken runs to its end when hresetn falls: a STATS_CLEAR_ALL clears
  all 512 contexts and ch_ready waits for it (bench ``reset_h``).
* A sector whose every step meets an update starts no update of its own (bench ``closed``).
* With CTRL 0x3 the target gradient takes -4 g_i for each event, which bounds the target's energy, and the
  closed loop at THR_GRAD 600 holds 0 errors for 280 sectors where 2.3 climbs to 21.7% (``make
  rel24-loop``). From THR_GRAD about 850 up the loop still climbs back on some channels, a fault that 2.5
  mends (review row W5).

Open at release 2.4
~~~~~~~~~~~~~~~~~~~

The list in the README's "Closed and open" section.

Release 2.3
-----------

Release 2.3 adds ECO 5 on the grade, in all layers: the RTL, model and bench patches in ``eco/eco5/``, the
plan with both forms and its review (rows V1 to V6), the stage, ECO 5's netlist before layout and the hints
for its proofs, its sign-off configuration and record, the spare and mask tables, 2.3's hand-off and CI
with 2.3's bench (``runs/eco5.rst``). The files of 1.x, 2.0, 2.1 and 2.2 still build them.

The layouts of 1.0, the grade, ECO 3, ECO 4 and ECO 5 were built in a fresh clone of commit fd123f2 with an
empty build folder, ``make finish`` (THREADS = 8) beside ``make grade-eco`` (THREADS = 4), then ``make
eco5-base`` and ``make eco5`` (THREADS = 8), with extraction alone for 2.0, 2.1 and 2.2 where the plans
read it, while ECO 5's recorded sign-off ran in the work tree. ``make eco5-base`` first stopped for want of
2.1's sources, which ``make eco3-src`` made by hand; the clone took commit 63dab03, which adds that
prerequisite and the record, while it ran again. The clone then took commit 4c5bfde, which adds the
documents, and ``make signoff`` ran there with ``SIGNOFF_FLAGS=--release`` at
THREADS = 8, beside 2.3's hand-off and a CI run in another clone. The clone sat where the lock folder
could not be seen until 1.0's sign-off had passed, so 1.0's lock check was not applicable; ``signoff lock``
in the clone then passed, and each later sign-off passed its lock check.

It gave SIGNOFF PASS on 1.0, ECO 1, ECO 2, the grade, ECO 3 and ECO 4 under the release bars, each with its
record matched and every block check passed, from 22:02 to 01:08 UTC. ECO 5's sign-off then stopped on
every check at once: ``eco5-signoff`` lacked the 2.3 sources as a prerequisite, which the work tree had from
earlier targets. Commit 72d3dfd adds it, and the clone took that commit and ran ``make eco5-signoff`` with
``SIGNOFF_FLAGS=--release`` at THREADS = 8, on the same layout, which passed with its block checks. Excerpt
of the two logs:

.. code-block:: text

   SIGNOFF PASS dugong_tae: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dugong_tae_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dugong_tae_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dugong_tae_1125: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dugong_tae_1125_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dugong_tae_1125_eco4: 30 passed; not applicable: antenna, rebuilt, levels, faults

   PASS  lock         2 of 2 items passed, 1 s
   PASS  frozen       4 of 4 items passed, 310 s
   PASS  equiv        6 of 6 items passed, 318 s
   PASS  drc          3 of 3 items passed, 1131 s
   PASS  gatesim      24 of 24 items passed, 1977 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dugong_tae_1125_eco5: 30 passed; not applicable: antenna, rebuilt, levels, faults

   vt_mix: passed, SLVT 6.9 % of 55322 placed cells (limit 28 %)
   idle_power: passed, standard cells idle 1.896 mW, full load 33.518 mW, 5.7 % (limit 18 %)
   pins: passed, same die, and every pin on the same layer, shape and place
   every internal path holds at least +6 ps

The DEFs of the grade's routed and closing-ECO layouts, ECO 3, ECO 4 and ECO 5 are the same files as the
work tree's, which ``make eco5-base`` and ``make eco5`` rebuilt the same day. Release 2.2's build folder is
no longer on this machine, so the DEFs of 1.0 to 2.2 are matched to release 2.2's by their records, which
every sign-off found again, and by the mask lists of 2.1 and 2.2 and the spare tables of 2.0 to 2.3, which
``make masks``, ``make masks-eco4``, ``make masks-eco5`` and the spare targets wrote again byte for byte,
not file by file.

Closed in 2.3
~~~~~~~~~~~~~

* G8: the gradient array's sample history moves only with a step new to the array, so the held steps
  after a close get the equalizer gradients of one open window, and equalizer adaptation (CTRL 0x3) is
  specified across a close. The four G8 cases and ``grad`` with CTRL 0x3 match the model on 2.3's RTL and
  routed netlist and fail on 2.2's (``runs/eco5.rst``).
* The 2.3 bench adds the G8 cases, a clk_ch reset with the regions closed and an update running, and
  hresetn and a statistics command within the close sweep (rows U1, U2 and U7), with lines at 99.9%,
  branches at 99.6% and every mutant caught.
* ECO 5 adds 422 cells and resizes 18 in all layers on 2.2's layout, with setup at SS at +3.5 ps, hold
  inside the block at +9.0 ps in func and +7.0 ps in shift at FF, idle power at 5.7%, SLVT cells at 6.9%
  and 95.6% of clk_ch flops behind the regional gates, and the clock tree's nets and sinks kept.
* The routed netlist is proved equal to 2.3's RTL with hints made from 2.2's synthesis stages, and
  sign-off's equivalence check compares it with ECO 5's netlist before layout.

Open at release 2.3
~~~~~~~~~~~~~~~~~~~

The items open at release 2.2 stay open, with these changes.

* G8 is no longer open in 2.3, and stays open in 1.0 to 2.2.
* Setup within the gradient array falls from +11.4 to +4.0 ps at SS and the equalizer outputs from +270 to
  +247 ps; sec_gate keeps +3.5 ps, the block's worst.
* Sign-off's ``equiv`` compares the routed netlist with ECO 5's netlist before layout rather than a
  synthesis of the 2.3 RTL, and the project's proof needs hints made from 2.2's stages; sign-off's ``rtl``
  check leaves 1,640 of 23,545 points to random cycles.
* ``make eco5-equivalence-22`` shows a difference from 2.2's RTL without naming the points.
* Each grade sign-off takes 36 to 46 minutes, most of it the gate-level runs.

Release 2.2
-----------

Release 2.2 adds ECO 4 on the grade, a power and area recovery with no change of function: the power
breakdown, the plan sessions and their review, the stage, its sign-off configuration and record, the
kept-pad, spare and mask tables, 2.2's hand-off and CI in lanes (``runs/eco4.rst``). The files of 1.x, 2.0
and 2.1 still build them exactly.

The layouts of 1.0, the grade and ECO 3 were built in a fresh clone of commit 85caf89 with an empty build
folder, ``make finish`` (11 minutes) beside ``make grade-eco`` and ``make eco3`` (21 minutes) at THREADS = 4
each, while ECO 4's recorded sign-off ran in the work tree. The clone then took commit 42f750a, which adds
the stage's supply rules, the ECO 4 configuration and the record, and ``make signoff`` ran there with
``SIGNOFF_FLAGS=--release`` at THREADS = 8. It found the three layouts up to date, signed off 1.0 with its
block checks, built ECO 1 and ECO 2 and signed each off with its checks, signed off the grade and ECO 3 with
their checks, then built ECO 4's plan on ECO 3's sign-off parasitics and region report, the ECO and its GDS,
and signed it off with its block checks. It took 184 minutes and ended with exit 0, beside the
hand-off of 2.2 and a CI run in the work tree and another clone. Each whole sign-off was held to the release
bars, and a separate ``signoff run --release`` was not repeated.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dugong_tae: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dugong_tae_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dugong_tae_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dugong_tae_1125: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dugong_tae_1125_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults

   PASS  frozen       4 of 4 items passed, 256 s
   PASS  equiv        6 of 6 items passed, 261 s
   PASS  drc          3 of 3 items passed, 1030 s
   PASS  gatesim      24 of 24 items passed, 1885 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dugong_tae_1125_eco4: 30 passed; not applicable: antenna, rebuilt, levels, faults

   idle_power: passed, standard cells idle 1.895 mW, full load 33.403 mW, 5.7 % (limit 18 %)
   vt_mix: passed, SLVT 6.9 % of 54900 placed cells (limit 28 %)
   pins: passed, same die, and every pin on the same layer, shape and place
   every internal path holds at least +6 ps

Every block check of the six layouts passed, each record check found its figures of ``runs/signoff.csv``
again, and the lock passed in every configuration. The DEFs of 1.0, ECO 1, ECO 2, the grade's routed and
closing-ECO layouts and ECO 3 are the same files as those of release 2.1's run, and the plan's decision
files and ECO 4's DEF are the same as the work tree's (run 8 of ``runs/eco4.rst``).

Closed in 2.2
~~~~~~~~~~~~~

* Idle power of the standard cells falls from 7.9% to 5.7% of full load and SLVT cells from 17.0% to 6.9%
  of 54,900, power at the workload from 106.73 to 105.44 mW and cell area from 8,128.13 to 8,069.67 um2,
  with setup at SS at +3.6 ps (2.1: +2.5 ps) and hold inside the block at +9.0 ps in func and +7.0 ps in
  shift at FF.
* 629 of the closing ECO's 661 hold pads leave, and each of the 32 that stay is listed with its end and
  reason (``runs/eco4_kept_pads.csv``). 69 hold chain stages leave and 480 take LVT, and 27 buffers of the
  ungated control and detector-port trees are resized.
* CI runs its checks in three lanes side by side and took 14.2 and 17.1 minutes in clean clones beside
  heavy runs, against 20.6 minutes at 2.1.

Open at release 2.2
~~~~~~~~~~~~~~~~~~~

The items open at release 2.1 stay open, with these changes.

* The grade's idle power, SLVT share and closing-ECO pads are no longer open.
* Hold inside the block is +7.0 ps in shift, 1 ps above the chip-level margin, and the swaps leave within
  extract at +11.3 ps, within grad at +11.4 ps and out of macros at +13.9 ps of setup at SS.
* The leaf step's guard on the capture registers' clock held only the registers (review row P3), so
  ``clkbuf_0_clk_control`` took BUFx12f in 2.2.
* G8 stays open in every release. It needs an RTL change in new base layers.
* Each grade sign-off takes 36 to 38 minutes, most of it the sweep's gate-level runs.

Release 2.1
-----------

Release 2.1 adds ECO 3 on the grade: the RTL, model and bench patches in ``eco/eco3/``, the close sweep of
review row G9 in the 2.1 bench, the regional clock check's 2.1 rule, the metal-only ECO stage with its spare
plan, its sign-off configuration and record, the mask list and 2.1's hand-off, and 2.1's bench in CI
(``runs/eco3.rst``). The files of 1.x and 2.0 still build them exactly.

The layouts were built in a fresh clone of commit 14b81ce with an empty build folder: ``make finish`` (1.0,
10 minutes) beside ``make grade-eco`` and ``make eco3`` (22 minutes), at THREADS = 4 each, while ECO 3's
recorded sign-off ran in the work tree. The clone then took the record commit 5fdc2ff, which changes only
``runs/signoff.csv``, and ``make signoff`` ran there with ``SIGNOFF_FLAGS=--release`` at THREADS = 8. It
found 1.0's, the grade's and ECO 3's layouts up to date, signed off 1.0 with its block checks, built ECO 1
and ECO 2 on the sign-off parasitics before them and signed each off with its checks, then signed off the
grade and ECO 3, each with its block checks, pins, regional clocks, region report and path classes. It took
149 minutes and ended with exit 0. Each whole sign-off was held to the release bars, and a separate
``signoff run --release`` was not repeated.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dugong_tae: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dugong_tae_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dugong_tae_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dugong_tae_1125: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  equiv        6 of 6 items passed, 330 s
   PASS  frozen       20 of 20 items passed, 333 s
   PASS  drc          3 of 3 items passed, 1262 s
   PASS  gatesim      24 of 24 items passed, 1898 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dugong_tae_1125_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults

   idle_power: passed, standard cells idle 2.794 mW, full load 35.509 mW, 7.9 % (limit 18 %)
   pins: passed, same die, and every pin on the same layer, shape and place
   region_clocks: passed, 6 runs on release 2.1, edges checked (open) align 1883372 (326981), ...
   region_clocks: passed, 6 runs on release 2.1, edges checked (open) align 1886084 (327003), ...
   every internal path holds at least +6 ps

Every block check of the five layouts passed, each record check found its figures of ``runs/signoff.csv``
again, and the lock passed in every configuration. The DEFs of 1.0, ECO 1, ECO 2 and the grade's routed
and closing-ECO layouts are the same files as those of release 2.0's run, and ECO 3's DEF is the same file
as the work tree's (run 6 of ``runs/eco3.rst``). The two regional clock lines are those of 2.1's RTL and of
its routed netlist.

Closed in 2.1
~~~~~~~~~~~~~

* A sector end that the gradient array registers at its last edge before the regions close opens the
  update's and the array's clocks, so its update runs with the regions closed and a strobe 160 or more
  cycles after L loads its set, where 2.0 set strobe_miss (review row G11). The change is one spare AO22
  of the control cluster and four rerouted nets on M1 to M3. Every base layer, V3 to V9 and M4 to M9 are
  2.0's, and sign-off's frozen check and ``make masks`` both show it.
* The 2.1 bench runs the close sweep of G9 and G10 against the model (7,458 cases). It fails 37 cases on
  2.0's RTL, and the regional clock check with 2.1's rule fails on 2.0's RTL and routed netlist.
* Three statements of the specification and the interface were corrected in the review (rows U3, U8, U9).

Open at release 2.1
~~~~~~~~~~~~~~~~~~~

The items open at release 2.0 stay open, with these changes.

* G11 is closed in 2.1 and stays open in 1.2, which has no spare cells, and in 2.0.
* Grade: sec_gate keeps +2.5 ps of setup at SS in 2.1 (2.0: +2.6 ps), from the coupling of the rerouted
  wires, and the control group's worst path +8.8 ps (2.0: +9.0 ps).
* G8 stays open in every release. A hold enable on the 352 history registers needs more cells than the
  spare clusters hold, 28 AO22 cells in all for 352 multiplexers, so it needs new base layers.
* The close sweep runs one seed with A = 64 and CTRL = 0x3, no reset, hresetn or statistics command, and its
  model refuses the steps that meet an update started after the close (U8). The review's directed
  simulation ran those cases (U1, U2, U7).
* The sweep's gate-level runs take about 15 minutes a netlist and start, so ECO 3's sign-off takes about
  38 minutes, and CI took 20.6 minutes beside the release run.
* The grade's port-register figure given at release 2.0, 41.7 ps, was scan_clk's (limit 500 ps). clk_ch's
  port registers lie within 21.9 ps of the mean at SS (limit 44.45 ps) in 2.0 and 2.1.

Release 2.0
-----------

Release 2.0 adds the 1.125 GHz grade: its constraints, the flow's new steps (spare clusters, capture
registers at their pins, capture leaves, chain and clock settings by stage, the closing ECO with its chain
step), its sign-off configuration and record, the pins check, the grade's records and hand-off, and CI on the
grade's flow. 1.x's files still build 1.x exactly.

The release run was made on commit 95c5116, in a fresh clone with an empty build folder and THREADS = 8, and
the commits after it change run records and documents only. ``make signoff`` ran with
``SIGNOFF_FLAGS=--release``, so each of the four whole sign-offs was held to the release bars, with nothing on
a pending list, and a separate ``signoff run --release`` of the same layouts was not repeated. It rebuilt
1.0's layout and signed it off with its block checks, then ECO 1 and ECO 2, each with its sign-off and checks,
then the grade: its flow from synthesis, sign-off's parasitics of its routed layout, the port plan, the
closing ECO, its sign-off, block checks, pins against 1.2's, regional clocks, region report and path classes.
To save time the grade's layout (``make grade-eco``) was built in the same clone beside the 1.x sign-offs, in
12.8 minutes, and ``make signoff`` found it up to date. The run took 105.7 minutes and ended with exit 0.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dugong_tae: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dugong_tae_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dugong_tae_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

   eco: 120 cells change flavour
   PASS  equiv        6 of 6 items passed, 206 s
   PASS  slack        36 of 36 items passed, 286 s
   PASS  drc          3 of 3 items passed, 870 s
   PASS  power        5 of 5 items passed, 890 s
   PASS  clocks       13 of 13 items passed, 969 s
   PASS  ir           2 of 2 items passed, 975 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dugong_tae_1125: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   scan_shift: passed, 16 chains shift 7449 flops, lengths 480 480 480 480 481 480 480 480 480 481 480 480 480 480 481 246
   gating_share: passed, 95.6 % of 7253 clk_ch flops behind the regional gates (limit 90 %)
   vt_mix: passed, SLVT 17.0 % of 55598 placed cells (limit 28 %)
   utilization: passed, 56.9 % of the core (target 54 %, window 52 to 58 %)
   idle_power: passed, standard cells idle 2.794 mW, full load 35.509 mW, 7.9 % (limit 18 %)
   pins: passed, same die, and every pin on the same layer, shape and place
   every internal path holds at least +6 ps

The block checks of 1.0's, 1.1's and 1.2's layouts passed with release 1.2's lines, and the regional clocks
passed on 1.2's RTL, synthesis and routed netlist and on the grade's routed netlist. The four record checks
found every figure of ``runs/signoff.csv`` again. The DEFs of 1.0, ECO 1 and ECO 2 are the same files as
those of release 1.2's run, and the grade's routed and closing-ECO DEFs are the same files as those of the work tree's
run (``runs/grade_1125.rst``).

The CI run (``.ci/run``, empty HOME) passed on a fresh clone of commit 5540cb3 in 16.5 minutes beside a
sign-off run, and on a fresh clone of commit 30fe64a, whose code is that of the release commit, in 10.3
minutes on an idle machine: the model tests of all three releases, sign-off's RTL checks of 1.0's and 1.2's
sources, and the grade's flow through global placement, its equivalence proof (EQUIVALENT) and ``signoff run
--early`` on the grade's configuration.

Closed in 2.0
~~~~~~~~~~~~~

The grade's figures are those of sign-off 4 (commit 8e4f6aa) and ``make grade-checks`` on the same layout
(``runs/grade_1125.rst``).

* Synthesis, placement, clock trees, routing and a closing ECO at 889 ps in 1.2's outline, with every pin
  on 1.2's place, layer and order (``checks/pins.py``, shown failing on a moved pin in
  ``runs/own_checks.rst``), and every functional flop scanned, u_ctrl.grad_fresh included. No RTL change was
  needed.
* The equalizer and sector inputs lose 52 ps at 889 ps and were 44 ps short with 1.2's clocking. They close
  by the design of their capture registers (at their pins, SLVT flops, leaves of their own), SLVT hold
  chains and clock trees, and a closing ECO that sets each chain on sign-off's parasitics. The review of the
  plan is ``doc/design_review.rst``, rows F1 to F6.
* 476 spare cells (inverters, NAND2, NOR2, AOI, OAI, AO22 as the mux, buffers and plain flops) sit in one
  cluster at the middle of each region and of the control group, tied low through 119 tie cells and
  listed in ``runs/grade_1125_spares.csv``. The spare flops take their group's clock, hold their tied
  input in test and are on no chain. They count in the gating share, 36 behind the gates and 6 in the
  control group.
* ``make handoff`` writes the grade's views beside 1.2's, and ``make ci`` runs the grade's flow through
  global placement, its equivalence proof and ``signoff run --early``.

Open at release 2.0
~~~~~~~~~~~~~~~~~~~

None of these items fails a check. The 1.2 figures come from ECO 2's whole sign-off (commit 94bdef2, records
of commit 3f7c800) and the grade's from sign-off 4 (commit 8e4f6aa) on the closing ECO of commit 007d9a5.

* Release 2.0's ``--release`` verdicts come from ``make signoff`` run with ``SIGNOFF_FLAGS=--release``. A
  second, separate ``signoff run --release`` of the same layouts was not made.
* Both grades: the raw-sample history of the gradient array still shifts at each array edge while the
  regions are closed, so after an update that ran with the regions closed the equalizer gradients of the
  held steps are not specified (review row G8, as in 1.1). The ``grad`` run therefore adapts the target
  only. A hold enable on the history registers was found and not applied. It cannot be made in metal
  only, because a hold enable on the 352 history registers needs far more cells than the grade's spare
  cells hold (476 in seven clusters, 42 of them flops), so it needs new base layers.
* Both grades: a sector end that waits with both the update's and the array's clocks stopped waits for the
  next strobe, COEF_READ or window (review row G11). The enable fix was not applied.
* 1.2: the equalizer inputs keep thin margins, setup +8.1 ps at SS (eq_raw1) and shift hold +6.5 ps
  (eq_raw0) at FF. Their delay cells cannot give up hold without taking setup below zero or the reverse
  (``runs/eco2.rst``).
* Grade: sec_gate keeps +2.6 ps of setup at SS (1.2: +9.9 ps) and +6.5 ps of shift hold, and the control
  group's worst path +9.0 ps (1.2: +171 ps). The flow's own extraction reads sec_gate's setup at -7.2 ps,
  so the closing ECO's figures rest on sign-off's.
* Grade: idle power is 7.9% (1.2: 5.4%), most of the rise the leakage of the 1,081 SLVT chain buffers.
  The closing ECO's hold repair padded 608 endpoints that already held with 661 buffers, which stay. The
  capture leaves arrive within 20 ps of their group, not a tree level ahead, since the tree builder places
  each root as one of its leaves. No metal-only change has been tried with the spare cells.
* 1.2: ``u_ctrl.grad_fresh`` is on no scan chain. It is set from two scanned registers in every cycle and
  observed through two others (``runs/eco2.rst``). The grade scans it.
* The regional clock check does not run in sign-off's gatesim, whose bench cannot carry probes inside the
  design, and it does not test the update term of the gradient array's rule alone. The reset and
  FLAGS_CLEAR sweeps run at one phase with the regions closed, and the overrun and mismatch flags are not
  swept across FLAGS_CLEAR. The interface's bound of 10 cycles for a command with the regions closed is
  loose (9 measured).
* ECO 2 was planned with every resized cell under the frozen table's except. Sign-off's frozen check
  counts a flavour change as no change of placement and fails on an except name that matches no change,
  so the 211 cells are bounded by the goal on resized cells instead.
* Sign-off's extraction gives the wide trunk spine about 2.5 times the resistance that the flow's gives
  it, so the gates lie about 25 ps apart in sign-off's parasitics and 8 ps in the flow's.
* Signals route on M2 to M7, and M1 only reaches the cell pins, since routing on M1 left corner-spacing
  markers that the router could not clear. The global route of 1.0 leaves 15 tracks of overflow, which
  the detailed router clears.
* For ports whose path is not the worst at its register, the timing views read up to 44 ps lower than
  sign-off (pessimistic). The region report counts cells that feed several groups with the group of most
  of their loads.

Release 1.2
-----------

Release 1.2 adds ECO 2: its patches in ``eco/eco2/``, the delay-cell plan and the ECO stage on 1.1's routed
database, its sign-off configuration and records, the regional clock check, the bench's new runs and sweeps,
and the hand-off of ECO 2's layout with views of both modes. Its documents describe 1.2 and keep 1.1's
behaviour as a note.

The release runs were made on commit 858ed66, in a fresh clone with an empty build folder and THREADS = 8,
and the commits after it change the run records, documents and tools notes only. ``make signoff`` rebuilt
1.0's layout from synthesis and signed it off with its block checks, then ECO 1 on 1.0's routed database
with its sign-off, block checks, region report and path classes, then ECO 2 on 1.1's routed database with
its sign-off, block checks, regional clocks on the RTL and both netlists, region report and path classes
(92.5 minutes in all, exit 0). ``signoff run --release`` then ran on the three configurations, one after
the other, on the layouts that ``make signoff`` had built.

make signoff, 1.2
~~~~~~~~~~~~~~~~~

.. code-block:: text

   PASS  slack        36 of 36 items passed, 385 s
   PASS  rtl          7 of 7 items passed, 1594 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dugong_tae: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   eco: 16 cells added from the cones, 6 removed
   eco: 46 nets routed anew
   PASS  frozen       7 of 7 items passed, 423 s
   PASS  rtl          7 of 7 items passed, 1439 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dugong_tae_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

   eco: 69 cells added from the cones, 20 removed
   eco: 1 delay cells
   eco: 150 nets routed anew
   eco: 211 cells change flavour
   PASS  slack        36 of 36 items passed, 349 s
   PASS  frozen       7 of 7 items passed, 372 s
   PASS  mutants      2 of 2 items passed, 386 s
   PASS  drc          3 of 3 items passed, 1088 s
   PASS  gatesim      24 of 24 items passed, 1142 s
   PASS  rtl          7 of 7 items passed, 1414 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dugong_tae_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

   gating_share: passed, 95.7 % of 7211 clk_ch flops behind the regional gates (limit 90 %)
   vt_mix: passed, SLVT 13.7 % of 52481 placed cells (limit 28 %)
   clock_tree: passed, insertion/skew in ps: trunk 127/25, enables 126/25, u_detport 127/1, control 271/4, hclk 106/1, u_align 259/6, u_surv 267/17, u_extract 270/6, u_stats 297/20, u_grad 260/10, u_update 271/4
   idle_power: passed, standard cells idle 1.656 mW, full load 30.646 mW, 5.4 % (limit 18 %)
   region_clocks: passed, 5 runs on release 1.2, edges checked (open) align 327055 (11061), surv 327055 (11061), extract 327055 (11061), stats 327055 (60309), grad 327055 (11077), update 327055 (86351)
   every internal path holds at least +6 ps

The block checks of 1.0's and 1.1's layouts passed with release 1.1's lines, and those of 1.2's with the
lines of ``runs/eco2.rst``; reset_x, scan_shift and utilization passed on all three, and the regional
clocks passed on 1.2's RTL, synthesis and routed netlist. The three record checks found every figure of
``runs/signoff.csv`` again. ECO 2's DEF is the same file as that of the work tree's run, and its 106
sign-off figures equal those of ``runs/eco2.rst`` apart from the RTL simulation's run time.

signoff --release, 1.2
~~~~~~~~~~~~~~~~~~~~~~

Each configuration ran the whole sign-off again on the layout that ``make signoff`` had built, held to the
release bars, with nothing on a pending list: 1.0's in 28 minutes, 1.1's in 27 and 1.2's in 35 (beside the
CI run below).

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 427 s
   PASS  rtl          7 of 7 items passed, 1666 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dugong_tae: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  frozen       7 of 7 items passed, 456 s
   PASS  gatesim      24 of 24 items passed, 1326 s
   PASS  rtl          7 of 7 items passed, 1582 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dugong_tae_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

   PASS  bench        17 of 17 items passed, 159 s
   PASS  coverage     3 of 3 items passed, 347 s
   PASS  frozen       7 of 7 items passed, 411 s
   PASS  slack        36 of 36 items passed, 435 s
   PASS  mutants      2 of 2 items passed, 512 s
   PASS  drc          3 of 3 items passed, 1782 s
   PASS  gatesim      24 of 24 items passed, 1880 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dugong_tae_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Continuous integration, 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``.ci/run`` ran with an empty HOME on a fresh clone of commit 94bdef2, whose test command is that of
858ed66, and passed in 11.0 minutes on an idle machine. It passed again on a fresh clone of commit 4dbdcc9,
whose code is that of the release commit (the commits between change run records and documents only), in
22.5 minutes, beside 1.2's release sign-off on the same cores. The run comprises the model tests of all
three releases, sign-off's lock, design, bench, coverage and mutant checks for 1.0's sources and for 1.2's
patched copy, the flow to global placement with its checks, the equivalence proof and ``signoff run
--early``.

Closed in 1.2
~~~~~~~~~~~~~

The 1.2 figures are those of ECO 2's whole sign-off and its path classes (commit 94bdef2), and the 1.1
figures those of ``runs/eco2.rst``.

* The gradient array takes a step, and flags an overrun, only for a step that the extractor made and that
  the array's clock has not yet passed, and its clock follows the update's while a sector end waits. The
  ``grad`` run fails on 1.1 and passes on 1.2. The review of the fix is ``doc/design_review.rst``, rows G1
  to G12.
* The detector inputs hold +149.7 ps of setup at SS (1.1: +6.7) and +12.7 ps (func) and +10.2 ps (shift) of
  hold at FF. sec_gate's shift hold is +6.3 ps (1.1: +2.3) and sec_strobe's +7.4 ps (1.1: +4.9).
* The regional clock check (``make region_clocks``) judges each of the six regional gates against its rule
  in every cycle of five bench runs, on the RTL and on the synthesized and routed netlists. It catches the
  statistics gate's test enable stuck at 1. The bench sweeps a clk_ch reset across a STATS_CLEAR (review row
  E7) and a missed strobe across a FLAGS_CLEAR, reads every context after the held run's reset, and plays
  gaps of 1 to 3 cycles, which the specification now states. Mutants are 30 of 30 and 20 of 20.
* The hand-off has timing views of the shift mode as well as the functional one, at each corner in a
  session of its own.

Release 1.1
-----------

Release 1.1 adds ECO 1: the patches in ``eco/``, the ECO stage, its sign-off configuration and records,
and the hand-off of the ECO's layout. Its documents describe 1.1 and keep 1.0's behaviour as a note.

The release runs were made on commit 8e13ec3, in a fresh clone with an empty build folder and THREADS =
8, and the commit that adds this record changes the run records and documents only. ``make signoff``
rebuilt 1.0's layout from synthesis, signed it off with ``signoff/dugong_tae.toml`` and ran its block
checks, then synthesized the patched RTL, ran ECO 1 on the routed database, signed the ECO's layout off
with ``signoff/dugong_tae_eco1.toml`` and ran its block checks, region report and path classes (74
minutes in all, exit 0). ``signoff run --release`` then ran on both configurations, one after the other,
on the layouts that ``make signoff`` had built.

make signoff, 1.1
~~~~~~~~~~~~~~~~~

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 388 s
   PASS  drc          3 of 3 items passed, 1177 s
   PASS  rtl          7 of 7 items passed, 1273 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dugong_tae: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   eco: 16 cells added from the cones, 6 removed
   eco: 4 delay cells
   eco: 228 fillers taken out
   eco: 46 nets routed anew

   PASS  lock         1 of 1 items passed, 0 s
   PASS  slack        36 of 36 items passed, 460 s
   PASS  frozen       7 of 7 items passed, 567 s
   PASS  drc          3 of 3 items passed, 1370 s
   PASS  rtl          7 of 7 items passed, 1990 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dugong_tae_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

   reset_x: passed, 0 of 6944 output samples hold X or Z, 177 register reads
   scan_shift: passed, 16 chains shift 7448 flops, lengths 480 480 480 480 480 480 480 481 480 480 480 480 480 480 481 246
   gating_share: passed, 95.7 % of 7210 clk_ch flops behind the regional gates (limit 90 %)
   vt_mix: passed, SLVT 13.3 % of 52431 placed cells (limit 28 %)
   utilization: passed, 57.7 % of the core (target 54 %, window 52 to 58 %)
   clock_tree: passed, insertion/skew in ps: trunk 127/25, enables 127/25, u_detport 127/1, control 269/2, hclk 106/1, u_align 259/6, u_surv 267/17, u_extract 270/6, u_stats 298/20, u_grad 260/10, u_update 271/4
   idle_power: passed, standard cells idle 1.646 mW, full load 30.616 mW, 5.4 % (limit 18 %)
   every internal path holds at least +6 ps

The block checks of 1.0's layout passed as in release 1.0 (52,417 placed cells, the rest equal). Both
record checks found every figure of ``runs/signoff.csv`` again, and the ECO's 106 figures equal those of
its sign-off in the work tree (``runs/eco1.rst``) apart from the RTL simulation's run time. The ECO
stage gave the same cells, delay cells, fillers and routed nets, with 0 router violations.

signoff --release, 1.1
~~~~~~~~~~~~~~~~~~~~~~

Each configuration ran the whole sign-off again on the layout that ``make signoff`` had built, held to the
release bars, with nothing on a pending list: 1.0's in 26 minutes, then the ECO's in 24.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 559 s
   PASS  drc          3 of 3 items passed, 1322 s
   PASS  rtl          7 of 7 items passed, 1505 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dugong_tae: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  lock         1 of 1 items passed, 0 s
   PASS  slack        36 of 36 items passed, 298 s
   PASS  frozen       7 of 7 items passed, 322 s
   PASS  mutants      2 of 2 items passed, 342 s
   PASS  gatesim      24 of 24 items passed, 1038 s
   PASS  rtl          7 of 7 items passed, 1408 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dugong_tae_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Continuous integration, 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``.ci/run`` ran on a fresh clone of commit 0256361, whose test command is that of 8e13ec3, with an empty
HOME, and passed in 808 s (13.5 minutes, beside the release run): the model tests and sign-off's lock,
design, bench, coverage and mutant checks for 1.0's sources and for ECO 1's patched copy, the flow to
global placement with its checks, the equivalence proof (EQUIVALENT) and ``signoff run --early``. It
passed again on a fresh clone of the record commit 440322e in 725 s.

Closed in 1.1
~~~~~~~~~~~~~

Every in-sector statistics event counts once, a statistics command issued while the regions are closed
completes within 10 clk_ch cycles of its synchronized request, and a clk_ch reset no longer loses counted
events (``runs/eco1.rst``, review rows E1 to E9).

Release 1.0
-----------

Release 1.0 holds the full-size RTL with its testbench and reference model, the constraints of both
modes, the flow from synthesis to GDS, the sign-off configuration with the locked limits, the block checks
and reports, and the documents. Its layout is built by ``make finish`` from the RTL of commit 0d787b6.

The release runs were made on commit f3241bb, and commit fb18321 adds this record, changing the run
records and the README only. A tag ``v1.0`` was set on fb18321 in the working repository; the commits are
the reference. In a fresh clone of f3241bb, with an empty build folder and THREADS = 8, both
release runs passed: ``make signoff``, which rebuilt the layout from synthesis (7 minutes to GDS), ran
the whole sign-off (25 minutes) and then the block checks, and ``signoff run signoff/dugong_tae.toml
--release`` on the layout that it had built.

make signoff, 1.0
~~~~~~~~~~~~~~~~~

.. code-block:: text

   PASS  slack        36 of 36 items passed, 513 s
   PASS  drc          3 of 3 items passed, 1225 s
   PASS  ir           2 of 2 items passed, 1453 s
   PASS  rtl          7 of 7 items passed, 1474 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dugong_tae: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   reset_x: passed, 0 of 6944 output samples hold X or Z, 177 register reads
   scan_shift: passed, 16 chains shift 7448 flops, lengths 480 480 480 480 480 480 480 481 480 480 480 480 480 480 481 246
   gating_share: passed, 95.7 % of 7210 clk_ch flops behind the regional gates (limit 90 %)
   vt_mix: passed, SLVT 13.3 % of 52417 placed cells (limit 28 %)
   utilization: passed, 57.7 % of the core (target 54 %, window 52 to 58 %)
   clock_tree: passed, insertion/skew in ps: trunk 127/25, enables 127/25, u_detport 127/1, control 269/2, hclk 106/1, u_align 259/6, u_surv 267/17, u_extract 270/6, u_stats 298/20, u_grad 260/10, u_update 271/4
   idle_power: passed, standard cells idle 1.646 mW, full load 30.615 mW, 5.4 % (limit 18 %)

The record check found every figure of ``runs/signoff.csv`` (the run of commit e42ebd1) again, and the
layout figures are the same to the last digit: setup +6.7 ps at SS, hold +10.2 ps in func and +2.2 ps
in shift at FF, 52,417 placed cells. The flow of the release commit is that of e42ebd1, and the commits
between them changed documents and the CI flow's macro check only.

signoff --release, 1.0
~~~~~~~~~~~~~~~~~~~~~~

It ran the whole sign-off again on the layout that ``make signoff`` had built, held to the release
bars, with nothing on a pending list (28 minutes):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 425 s
   PASS  drc          3 of 3 items passed, 1145 s
   PASS  ir           2 of 2 items passed, 1396 s
   PASS  rtl          7 of 7 items passed, 1688 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dugong_tae: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Continuous integration, 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``.ci/run`` ran on a fresh clone of the release commit with an empty HOME and passed in 9 minutes: the
model tests, sign-off's lock, design, bench, coverage and mutant checks, the flow to global placement
with its checks in both modes and the floorplan check, the equivalence proof (EQUIVALENT, exit 0) and
``signoff run --early``. Its first run, on commit 5f747ee, had failed: the CI flow's own macro check
still asked every macro on the site grid in x, which the macros moved off the M5 tracks no longer are
(four macros 'off the site grid'). That check now holds them to the row grid, and the floorplan check
holds their x by the pin-track rule. The release run that had started on 5f747ee was stopped and run
again on the fixed commit.

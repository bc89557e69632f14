Releases
========

Release 2.0
-----------

Release 2.0 adds the 1.125 GHz grade. The release run was made on commit 95c5116, in a fresh clone with an
empty build folder and THREADS = 8; the commits after it change run records and documents only. ``make
signoff`` ran with ``SIGNOFF_FLAGS=--release``, so each of the four whole sign-offs was held to the release
bars, with nothing on a pending list, and a separate ``signoff run --release`` of the same layouts was not
repeated. It rebuilt 1.0's layout and signed it off with its block checks, then ECO 1 and ECO 2, each with its
sign-off and checks, then the grade: its flow from synthesis, sign-off's parasitics of its routed layout, the
port plan, the closing ECO, its sign-off, block checks, pins against 1.2's, regional clocks, region report
and path classes. To save time the grade's layout (``make grade-eco``) was built in the same clone beside
the 1.x sign-offs, in 12.8 minutes, and ``make signoff`` found it up to date. The run took 105.7 minutes and
ended with exit 0.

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

Release 1.2
-----------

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

Release 1.1
-----------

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

Release 1.0
-----------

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

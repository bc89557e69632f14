Release 1.0
===========

The release runs were made on commit f3241bb, and the tag ``v1.0`` is on the commit that adds this record,
which changes the run records and the README only. In a fresh clone of f3241bb, with an empty build folder and THREADS = 8, both
release runs passed: ``make signoff``, which rebuilt the layout from synthesis (7 minutes to GDS), ran
the whole sign-off (25 minutes) and then the block checks, and ``signoff run signoff/dugong_tae.toml
--release`` on the layout that it had built.

make signoff
------------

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

signoff --release
-----------------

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

Continuous integration
----------------------

``.ci/run`` ran on a fresh clone of the release commit with an empty HOME and passed in 9 minutes: the
model tests, sign-off's lock, design, bench, coverage and mutant checks, the flow to global placement
with its checks in both modes and the floorplan check, the equivalence proof (EQUIVALENT, exit 0) and
``signoff run --early``. Its first run, on commit 5f747ee, had failed: the CI flow's own macro check
still asked every macro on the site grid in x, which the macros moved off the M5 tracks no longer are
(four macros 'off the site grid'). That check now holds them to the row grid, and the floorplan check
holds their x by the pin-track rule. The release run that had started on 5f747ee was stopped and run
again on the fixed commit.

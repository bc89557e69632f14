Runs
====

Each row is one run of the flow or of sign-off. WNS and TNS are setup figures at SS in the functional
mode. Until the clock tree is built, clocks are ideal and hold is not judged. Cells count standard cells
without the 3,241 tap cells and the 9 macros. The records below the table hold the runs that decided
something.

=====================  ========  ======================  =========  =========  ========  ========  =====  ======  =============
run                    commit    stage reached           WNS (ps)   TNS (ps)   hold      overflow  DRC    cells   area
=====================  ========  ======================  =========  =========  ========  ========  =====  ======  =============
synth, EQ_TAPS = 9     2bcba85   synthesis               -139.5     n/a        n/a       n/a       n/a    43,871  9,863 um2
synth, EQ_TAPS = 10    2bcba85   synthesis               -119.3     -15,123    n/a       n/a       n/a    44,699  10,023 um2
synth, EQ_TAPS = 11    2bcba85   synthesis               -75.7      n/a        n/a       n/a       n/a    47,488  10,343 um2
place                  2bcba85   global placement        -14.9      -46.8      n/a       n/a       n/a    48,298  n/a
place                  2bcba85   detailed placement      -6.2       -6.2       n/a       n/a       n/a    48,669  55.9% util
signoff, first         84500e3   whole sign-off          +3.5       0          -54.9     0         2      52,938  n/a
finish                 b86b787   clock trees             +1.5       0          +10.2     n/a       n/a    n/a     n/a
finish                 b86b787   detailed route, final   +1.7       0          +4.0      0         0      52,566  57.8% util
signoff, whole         b86b787   whole sign-off, PASS    +7.2       0          +2.9      0         0      52,566  57.8% util
closure 1              6033252   sign-off slack, FAIL    -1.5       -4.3       +8.8      n/a       n/a    n/a     n/a
closure 2              6033252   detailed route, final   -3.6       -33.5      +2.3      n/a       n/a    n/a     n/a
closure 3              91a1038   sign-off slack, DRC     +6.7       0          +2.2      15        0      52,417  57.7% util
signoff, whole         e42ebd1   whole sign-off, PASS    +6.7       0          +2.2      15        0      52,417  57.7% util
closure 5              91a1038   sign-off slack          +8.8       0          +1.0      n/a       n/a    n/a     n/a
closure 6              91a1038   sign-off slack, FAIL    +8.4       0          -3.1      n/a       n/a    n/a     n/a
closure 7              91a1038   sign-off slack, FAIL    +8.3       0          -1.8      n/a       n/a    n/a     n/a
release, make signoff  f3241bb   whole sign-off, PASS    +6.7       0          +2.2      15        0      52,417  57.7% util
release, --release     f3241bb   whole sign-off, PASS    +6.7       0          +2.2      15        0      52,417  57.7% util
ECO 1                  3d0cd79   ECO, detailed route     +5.5       0          +14.2     n/a       0      52,431  57.7% util
ECO 1 sign-off         8974fbf   whole sign-off, PASS    +6.7       0          +2.3      n/a       0      52,431  57.7% util
release 1.1, 1.0 part  8e13ec3   whole sign-off, PASS    +6.7       0          +2.2      15        0      52,417  57.7% util
release 1.1, ECO 1     8e13ec3   whole sign-off, PASS    +6.7       0          +2.3      n/a       0      52,431  57.7% util
ECO 2                  94bdef2   ECO, detailed route     +0.9       0          +12.4     n/a       0      52,481  57.7% util
ECO 2 sign-off         94bdef2   whole sign-off, PASS    +8.1       0          +6.3      n/a       0      52,481  57.7% util
release 1.2, 1.0 part  858ed66   whole sign-off, PASS    +6.7       0          +2.2      15        0      52,417  57.7% util
release 1.2, ECO 1     858ed66   whole sign-off, PASS    +6.7       0          +2.3      n/a       0      52,431  57.7% util
release 1.2, ECO 2     858ed66   whole sign-off, PASS    +8.1       0          +6.3      n/a       0      52,481  57.7% util
grade synth            36c9ed3   synthesis               -172.9     -22,545    n/a       n/a       n/a    46,498  10,169 um2
grade 1, 1.2 settings  work      clock trees, estimate   +17.7      0          -19.3     n/a       n/a    n/a     n/a
grade 4                work      detailed route, final   -4.1       -21.9      +1.5      0         0      n/a     n/a
grade sign-off 1       work      whole sign-off, FAIL    -4.2       -25.7      -17.7     0         0      n/a     n/a
grade 6                c190111   detailed route, final   +11.1      0          -6.7      0         0      n/a     n/a
grade sign-off 2       work      whole sign-off, FAIL    +10.4      0          -8.5      0         0      n/a     n/a
grade 10               007d9a5   detailed route, final   +1.6       0          +1.6      0         0      n/a     n/a
grade ECO              007d9a5   ECO, detailed route     -7.2       -11.1      +10.9     n/a       0      55,598  59.9% util
grade sign-off 3       007d9a5   whole sign-off, record  +2.6       0          +6.5      0         0      55,598  59.9% util
grade sign-off 4       8e4f6aa   whole sign-off, PASS    +2.6       0          +6.5      0         0      55,598  59.9% util
release 2.0, 1.0 part  95c5116   --release, PASS         +6.7       0          +2.2      15        0      52,417  57.7% util
release 2.0, ECO 1     95c5116   --release, PASS         +6.7       0          +2.3      n/a       0      52,431  57.7% util
release 2.0, ECO 2     95c5116   --release, PASS         +8.1       0          +6.3      n/a       0      52,481  57.7% util
release 2.0, grade     95c5116   --release, PASS         +2.6       0          +6.5      0         0      55,598  59.9% util
ECO 3                  51179c0   ECO, detailed route     -7.2       -11.1      +10.9     n/a       0      55,598  59.9% util
ECO 3 sign-off, trial  51179c0   whole sign-off, record  +2.5       0          +6.5      0         0      55,598  59.9% util
ECO 3 sign-off         5fdc2ff   whole sign-off, PASS    +2.5       0          +6.5      0         0      55,598  59.9% util
release 2.1, 1.0 part  5fdc2ff   --release, PASS         +6.7       0          +2.2      15        0      52,417  57.7% util
release 2.1, ECO 1     5fdc2ff   --release, PASS         +6.7       0          +2.3      n/a       0      52,431  57.7% util
release 2.1, ECO 2     5fdc2ff   --release, PASS         +8.1       0          +6.3      n/a       0      52,481  57.7% util
release 2.1, grade     5fdc2ff   --release, PASS         +2.6       0          +6.5      0         0      55,598  59.9% util
release 2.1, ECO 3     5fdc2ff   --release, PASS         +2.5       0          +6.5      0         0      55,598  59.9% util
ECO 4                  85caf89   ECO, detailed route     -5.8       -26.6      +10.9     3         0      54,900  56.0% util
ECO 4 sign-off, grid   85caf89   whole sign-off, FAIL    n/a        n/a        n/a       n/a       n/a    54,900  56.0% util
ECO 4 sign-off         42f750a   whole sign-off, PASS    +3.6       0          +7.0      0         0      54,900  56.0% util
release 2.2, 1.0 part  42f750a   --release, PASS         +6.7       0          +2.2      15        0      52,417  57.7% util
release 2.2, ECO 1     42f750a   --release, PASS         +6.7       0          +2.3      n/a       0      52,431  57.7% util
release 2.2, ECO 2     42f750a   --release, PASS         +8.1       0          +6.3      n/a       0      52,481  57.7% util
release 2.2, grade     42f750a   --release, PASS         +2.6       0          +6.5      0         0      55,598  59.9% util
release 2.2, ECO 3     42f750a   --release, PASS         +2.5       0          +6.5      0         0      55,598  59.9% util
release 2.2, ECO 4     42f750a   --release, PASS         +3.6       0          +7.0      0         0      54,900  56.0% util
ECO 5                  0e41cd3   ECO, detailed route     -7.7       -147.0     +10.9     n/a       0      55,322  59.9% util
ECO 5 sign-off         0e41cd3   whole sign-off, FAIL    +3.5       0          +7.0      0         0      55,322  59.9% util
ECO 5 sign-off 2       fd123f2   whole sign-off, PASS    +3.5       0          +7.0      0         0      55,322  59.9% util
2.4 as an ECO          c4b9e01   ECO, detailed route     -449.6     n/a        n/a       n/a       33388  n/a     n/a
2.4 layout             c4b9e01   detailed route, final   +3.7       0          +8.3      0         0      n/a     55.1% util
2.4 closing ECO        c4b9e01   closing ECO             +3.7       0          +14.8     n/a       0      n/a     n/a
2.4 sign-off           c4b9e01   whole sign-off, FAIL    +0.2       0          +9.9      0         0      56,276  60.3% util
2.4 sign-off 2         045f5b6   whole sign-off, PASS    +0.2       0          +9.9      0         0      56,276  60.3% util
2.5, lanes form        d92c988   whole sign-off, PASS    +13.0      0          +7.3      3         0      58,658  59.2% placed
2.5, exact product     work      detailed placement      -72.6      -2,235     n/a       n/a       n/a    n/a     58.5% placed
2.5 layout             eb0cf26   detailed route, final   +0.3       0          +7.5      4         0      n/a     57.2% placed
2.5 closing ECO        eb0cf26   closing ECO             +1.7       0          +13.7     n/a       0      n/a     n/a
2.5 sign-off           eb0cf26   whole sign-off, PASS    +8.0       0          +1.2      0         0      56,282  57.2% placed
2.5 sign-off 2         ebdfebe   whole sign-off, PASS    +8.0       0          +1.2      0         0      56,282  57.2% placed
=====================  ========  ======================  =========  =========  ========  ========  =====  ======  =============

Synthesis slack is before any repair, with ideal clocks and wires estimated by fan-out. From the clock
trees on, hold is the worst of both modes at FF, and the flow's own figures (finish rows) come from its
extraction with both modes loaded; the sign-off rows come from sign-off's own extraction, one mode and
corner at a time. Overflow is the global route's after its extra iterations (2,064 tracks on the first
pass of b86b787, 1,437 on that of e42ebd1), and the detailed router cleared what was left. DRC counts
the markers that sign-off judges, beyond those that a stock block has.

Records
-------

=================================  ==========================================================
record                             decided
=================================  ==========================================================
``first_synthesis.rst``            EQ_TAPS = 10 from the first cell counts
``trial_placement.rst``            placed timing at SS within 5% of the period
``bench_and_mutants.rst``          the bench's port rule for MAINT_CMD, and ch_ready in reset
``own_checks.rst``                 the block checks and their failure demonstrations
``first_signoff.rst``              shift hold repair, M8 and M9 at 10.8 um, the two DRC markers
``signoff_pass.rst``               the routed block signed off, with the block checks
``closure.rst``                    hold kept for the chip level, clock groups, error cases
``handoff.rst``                    the region report and the hand-off views read back
``release.rst``                    releases 2.1, 2.0, 1.2, 1.1 and 1.0: their contents, make signoff
                                   and signoff --release in a clean clone, what each closed, and the
                                   items open at release 2.1
``eco1.rst``                       ECO 1: each statistics event counts once, on 1.0's routed database
``eco2.rst``                       ECO 2: the gradient array takes each step once, and the port delay
                                   cells change flavour, on 1.1's routed database
``grade_1125.rst``                 the 1.125 GHz grade: placed start against 1.2, the capture registers'
                                   place and clock, the closing ECO and the grade's sign-off
``eco3.rst``                       ECO 3: a sector end that waits opens the update's clock, in metal
                                   only on the grade's layout: spare plan, sign-off, path classes and
                                   the mask list
``eco4.rst``                       ECO 4: power and area recovery on 2.1's layout: power by class,
                                   plan, sign-off, before and after, port windows and the mask list
``eco5.rst``                       ECO 5: the history moves only with a new step, in all layers on
                                   2.2's layout: the two forms, runs, sign-off, G8 cases, mask list
``rel24.rst``                      release 2.4: the three mends and the study behind the third, the ECO
                                   that was not taken, the new layout, sign-off and the closed loops
``rel25.rst``                      release 2.5: the joint update's departure from the reset set, the
                                   study, the two forms that failed utilization, the new layout,
                                   sign-off and the closed loops
=================================  ==========================================================

The closure runs 1 and 2 ran with settings that were changed before commit 91a1038 (``HOLD_MARGIN`` of
16 ps from the work tree; run 2 with ``PORT_SETUP_MARGIN`` as well), and run 2's figures are the flow's
own. Runs 5 to 7 changed the port hold chains in the work tree and were not kept (``closure.rst``).
``layout.png`` is the routed layout of commit e42ebd1, and ``eco1.png`` the cells around ECO 1 with its
new cells highlighted. The ECO 1 row's figures are the flow's own, on its extraction of the ECO's layout;
the ECO routes only the touched nets, so it has no global-route overflow of its own. The ECO 2 row is
the same, from a session that holds both corners, which reads setup at SS about 7 ps below sign-off's
session of one corner; its sign-off ran in the work tree of commit 94bdef2 and wrote the records of commit
3f7c800, and ``eco2.png`` shows the cells around ECO 2 with its new cells highlighted.

The grade rows run at 889 ps. Rows marked "work" ran on scripts of the work tree that the next commit of
``runs/grade_1125.rst`` describes; grade 1's figures are the flow's estimate after the tree, and the other
flow rows its own extraction with both modes loaded. ``grade_1125.png`` is the routed layout of the grade's closing ECO, and
``grade_1125_spares.csv`` lists its spare cells, written by ``make grade-spares``.

The ECO 3 row is the flow's own, from a session of both corners on its extraction, which reads sec_gate at
-7.2 ps as for the grade's closing ECO. The ECO's routing changed four nets on M1 to M3 and moved no
other wire, so it has no global-route overflow of its own. Its trial sign-off failed only the record,
which had no row yet. ``eco3.png`` shows the spare in use and the changed nets, ``eco3_spares.csv`` marks
each spare of 2.1 used or free (``make eco3-spares``), and ``eco3_masks.csv`` lists the differing shapes of
each GDS layer against 2.0 (``make masks``).

The ECO 4 row is the flow's own, from a session of both corners on its extraction, which reads sec_gate
about 10 ps below sign-off as for 2.1; its overflow is the incremental global route's before it rerouted
the three crowded nets. Utilization of the ECO 4 rows is that of the routed DEF by the utilization check's
script, which reads 56.3% on 2.1's. The first sign-off stopped after eight minutes on the grid check (fill
on no supply net), and the layout of the passing one differs from it only in the fill's supply pins.
``eco4.png`` shows 2.1's placement with the cells that ECO 4 removes, swaps and resizes marked, and
``eco4_spares.csv``, ``eco4_kept_pads.csv`` and ``eco4_masks.csv`` come from ``make eco4-spares``,
``make eco4-kept-pads`` and ``make masks-eco4``.

The ECO 5 rows ran on the layout of commit 0e41cd3 in its work tree. The first row is the flow's own
extraction in a session of both corners, which reads 2.2's layout at -5.8 ps where sign-off reads +3.6 ps;
the ECO routes only the touched nets, so it has no overflow of its own. Utilization is sign-off's figure.
The first sign-off failed on the equivalence proof, which left 85 lane registers undecided, and on the
record, which was not written. The second ran with ``--record`` on the layout that ``make eco5`` rebuilt at
commit fd123f2, with ECO 5's netlist before layout as sign-off's synthesized netlist, and passed; its
record is commit 63dab03 (``eco5.rst``). ``eco5.png`` shows the routed layout with the history multiplexers,
the enable cells and the SLVT swaps marked, ``eco5_spares.csv`` and ``eco5_masks.csv`` come from
``make eco5-spares`` and ``make masks-eco5``.

The 2.4 rows ran in the work tree. The ECO row is the trial on 2.3's routed database, whose WNS is the
worst changed register before routing and whose DRC count is the router's after two rounds; the trial's
scripts were not kept (``rel24.rst``). The layout and closing ECO rows are the flow's own extraction of
``make rel24`` and ``make rel24-eco``, with hold in shift. The first sign-off failed the bench's run count
and four slews; the second ran with ``--record`` on ``make rel24-slew``'s layout, and its record is commit
1b30d86. Utilization of the sign-off rows is sign-off's figure. ``rel24.png`` is the routed layout and
``rel24_spares.csv`` comes from ``make rel24-spares``.

The 2.5 rows ran in the work tree. The lanes form is the first form of the mend, whose layout passed
sign-off but failed the block check of utilization at placement; the exact product row is the second form,
stopped at detailed placement for its utilization, and its scripts differ from commit eb0cf26 only in the
update unit and the array (``rel25.rst``). Their overflow is the global route's before detailed routing.
The layout and closing ECO rows are the flow's own extraction of ``make rel25`` and ``make rel25-eco``, with
hold in shift; utilization in these rows is the block check's at placement. The first 2.5 sign-off left
one mutant alive, which the bench's ``limits_tgt`` case of commit ebdfebe catches; the second, with
``--record``, is the release's (30 of 30 mutants). ``rel25.png`` is the routed
layout and ``rel25_spares.csv`` comes from ``make rel25-spares``.

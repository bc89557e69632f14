Block checks on the placed design
=================================

The block checks of ``checks/checks.mk`` ran on the detailed placement of commit 2bcba85
(``build/flow/3_3_place_dp``) with THREADS = 3. The clock-tree check needs the clock-tree stage, which
was still being brought up, so it ran on that stage's trial database (``4_cts.odb`` with the parasitics
it estimates from placement). Every check except the clock tree passes. Sign-off was not run for this
record.

=============  ==================================================  =====================  =========
check          figure                                              limit                  verdict
=============  ==================================================  =====================  =========
reset_x        0 of 6,944 output samples unknown, 177 bus reads    none unknown           passed
scan_shift     16 chains, 7,448 flops, lengths as stitched         every chain shifts     passed
gating_share   95.7% of 7,210 clk_ch flops behind the six gates    at least 90%           passed
vt_mix         SLVT 10.7% of 48,669 placed cells                   at most 28%            passed
utilization    55.9% of the core                                   52% to 58%             passed
idle_power     idle 1.200 mW against 27.127 mW, 4.4%               at most 18%            passed
clock_tree     trunk 173 ps, stats region 490 ps and 191 ps skew   see below              FAILED
=============  ==================================================  =====================  =========

The reset check now also reads the diagnostics and all 24 coefficients through the maintenance port. It
had passed an RTL copy in which the best-state mismatch counter had lost its reset, because that counter
reaches the bus only through DIAG_READ, and it fails that copy now. The scan chains measure 480 flops,
481 for chains 7 and 14, and 246 for the hclk chain 15. The 310 ungated clk_ch flops are the control
group (230), the detector-port group (71) and nine registers of the gate wrappers.

On the trial clock tree the trunk reaches the gates at 160 to 173 ps against 150 ps (spread 13 ps
against 30 ps). The alignment and survivor regions end at 359 and 360 ps against 350 ps, and the
statistics region at 490 ps with 191 ps of skew against 350 and 80 ps. The detector-port group (136 ps),
the control group (237 ps) and the hclk tree (1 ps of skew) are within their limits. These figures
belong to the stage that is being written, not to a finished tree.

Idle power
----------

The workload runs on the placed netlist with the kit's cell models and the project's SRAM models,
without cell timing, and must pass there. Its figures give the windows. The busy window is the longest
in-sector run less its first 64 cycles (8,184.448 to 9,534.783 ns, 1,435 cycles), and the idle window is
2,000 cycles after the last sector with every region closed and the bus quiet (14,021.471 to
15,903.471 ns). A harness around the bench runs the workload once more for each window. The simulator
writes the switching activity of every net of the block from the window's start, and the harness stops
the run 1 ps after its end. ``checks/saif_pins.py`` copies each net's activity to the cell pins on it,
since the power analysis annotates pins, and refuses a file whose length is not the window's, a net
without activity, or a pin unknown for more than 1% of the window. The router then reads each file with
``read_saif``, with parasitics estimated from placement, and reports power at SS. All 209,389 pins are
annotated. The figure is the standard cells' power, the total less macros and pads.

==============  ==========  =============  ========  ========
window          sequential  combinational  clock     cells
==============  ==========  =============  ========  ========
idle            0.462 mW    0.658 mW       0.080 mW  1.200 mW
busy            11.883 mW   13.714 mW      1.529 mW  27.127 mW
==============  ==========  =============  ========  ========

The idle figure is 4.4% of full load. Leakage is 0.73 mW of the 1.20 mW, and no combinational net
switches in the idle window. The same check on the trial clock tree, with its estimated parasitics, gives
1.427 mW against 29.436 mW (4.8%), since the ungated trunk and the control, detector-port and hclk trees
then run in both windows.

The simulation has no cell delays, so glitches are not counted. That understates the busy window, where
the logic switches, and leaves the idle window as it is, so the ratio errs high. The placed netlist has no
clock tree and its wires are estimated, so the figure must be repeated on the routed design with its
extracted parasitics (``IDLE_POWER_DESIGN`` and ``IDLE_POWER_SPEF``). Only SS was analysed. Leakage
dominates the idle window and grows at a hot fast corner, so the share there is higher and unmeasured.
The macros are left out as the check requires, although their idle leakage (1.16 mW) is about that of
all standard cells.

Regional clocks
---------------

Release 1.2 adds ``region_clocks``. A probe module binds to each regional gate's output and to the terms of
its enable, and a monitor beside the bench judges every clk_ch cycle of the workload, held, freeze, lead
and grad runs: the gate must pass the edge when the specification's rule for its enable held two cycles
earlier (the wrapper's enable register and the gate's latch), and stop it otherwise. Each rule is the
reset of its region or the window (sec_gate or the tail); the statistics add the extractor's last edge, an
event in their pipeline and a command; the gradient array adds the update and, from 1.2, a sector end with
the update's region open; the update adds its shadow set, the strobe or load and a coefficient command.
The RTL runs with the project's cell models, a netlist with the kit's. ``make eco2-checks`` runs it on the
1.2 RTL, its synthesis and the ECO's routed netlist.

In the work tree of commit 94bdef2 (``make eco2-checks``) it passed on all three designs with the same
counts, each run judged from its ninth clk_ch edge, where the rules' terms are first known:

.. code-block:: text

   region_clocks: workload from clk_ch edge 9, edges checked (open) align 49605 (5766), surv 49605 (5766), extract 49605 (5766), stats 49605 (11915), grad 49605 (5766), update 49605 (6597)
   region_clocks: held from clk_ch edge 9, edges checked (open) align 76823 (1088), surv 76823 (1088), extract 76823 (1088), stats 76823 (13445), grad 76823 (1088), update 76823 (1331)
   region_clocks: freeze from clk_ch edge 9, edges checked (open) align 39454 (685), surv 39454 (685), extract 39454 (685), stats 39454 (6831), grad 39454 (685), update 39454 (863)
   region_clocks: lead from clk_ch edge 9, edges checked (open) align 119594 (2841), surv 119594 (2841), extract 119594 (2841), stats 119594 (21285), grad 119594 (2841), update 119594 (74847)
   region_clocks: grad from clk_ch edge 9, edges checked (open) align 41579 (681), surv 41579 (681), extract 41579 (681), stats 41579 (6833), grad 41579 (697), update 41579 (2713)
   region_clocks: passed, 5 runs on release 1.2, edges checked (open) align 327055 (11061), surv 327055 (11061), extract 327055 (11061), stats 327055 (60309), grad 327055 (11077), update 327055 (86351)

The grad run opens the gradient array 16 edges more than the alignment (697 against 681): those are the
edges of an update or a waiting sector end with the window closed.

Sign-off's gatesim runs the bench's own runs on the netlists but cannot carry the probes, which reach
inside the design under test, so the check is not part of sign-off.

Failure demonstrations
----------------------

``make check-demos`` runs each check on a bad input made from the current design by the files in
``tests/cases/checks/`` and passes only when the check prints FAILED with the expected fault. All seven
failed as expected.

=============  ===============================================  =================================================
check          bad input                                        line printed
=============  ===============================================  =================================================
reset_x        CTRL register without its reset                  ``reset_x: 3 bits of hrdata unknown at 396.000
                                                                ns``, ``FAILED, 1 of 6944 output samples hold X
                                                                or Z``
scan_shift     chain 4 cut before its flop 241                  ``scan_shift: chain 4 carries no pattern to
                                                                scan_out[4] within 1024 cycles``
gating_share   2,235 gradient-array registers on the trunk      ``gating_share: FAILED, 64.7 % of 7210 clk_ch
                                                                flops behind the regional gates (limit 90 %)``
vt_mix         every RVT cell swapped for SLVT                  ``vt_mix: FAILED, SLVT 68.9 % of 48669 placed
                                                                cells (limit 28 %)``
utilization    die 20% wider and taller                         ``utilization: FAILED, 38.4 % of the core
                                                                (target 54 %, window 52 to 58 %)``
clock_tree     four buffers ahead of the statistics gate        ``clock_tree: trunk skew 106.7 ps over 30 ps``
idle_power     idle and busy windows swapped                    ``idle_power: FAILED, standard cells idle
                                                                27.127 mW, full load 1.200 mW, 2260.6 %``
region_clocks  1.2 RTL with the statistics gate's test enable   ``region_clocks: FAILED in workload at 63.518
               tied to 1                                        ns, the stats clock passed the edge with its
                                                                rule false at clk_ch edge 68``
pins           the grade's routed DEF with eq_raw0[3] moved up  ``pins: eq_raw0[3] on M6 at (0.035, 144.048),
               by two tracks (0.864 um)                         reference M6 at (0.035, 143.184)``, ``FAILED, 1
                                                                differences in outline or pins``
=============  ===============================================  =================================================

The region_clocks row was added with release 1.2 and ran in this session's work tree (``make
demo-region_clocks``, commit 94bdef2). The pins row was added with the 1.125 GHz grade, whose pins check
compares a layout's die and every pin's layer, shape and place with release 1.2's routed DEF; it ran as ``make
demo-pins PINS_DEF=build/grade_1125/flow/eco_final.def`` in the work tree of commit 33956a9, and the same
check passes on the unchanged DEF.

Commands
--------

::

    make reset_x scan_shift gating_share vt_mix utilization idle_power CHECKS_BUILD=build/checks THREADS=3
    make clock_tree CHECKS_BUILD=build/checks THREADS=3
    make idle_power CHECKS_BUILD=build/checks_cts IDLE_POWER_DESIGN=build/flow/4_cts.odb \
        IDLE_POWER_SPEF=build/flow/4_cts.spef THREADS=3
    make check-demos THREADS=3

The six checks on the placement took 82 s together, most of it in the idle-power simulations, and the
demonstrations took 112 s.

Open points
-----------

The clock-tree check reads the parasitics without asking whether every clock net has them. On the trial
tree 791 nets have none, most of them tie-cell outputs, rebuffer outputs and unused ports. The scan check
compares each chain with the stitching report and does not test capture. The gating share counts flops
only, not the macros behind the gates. The reset check sees a missing reset only where it reaches the
outputs, a bus register or a maintenance read, and the statistics banks, which have no reset by design,
are not read.

Routed block signed off
=======================

The flow of commit b86b787 was run from a clean build folder at THREADS = 8 (``make clean-flow``, then
``make finish layout-picture``; 7 minutes to GDS), and the result went through
``signoff run signoff/dugong_tae.toml --record`` whole, in both modes at SS, TT and FF (33 minutes).
The block checks then ran on the same layout with the inputs that ``make signoff`` gives them.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 494 s
   PASS  clocks       13 of 13 items passed, 1980 s
   PASS  drc          3 of 3 items passed, 1683 s
   PASS  ir           2 of 2 items passed, 1986 s
   SIGNOFF PASS dugong_tae: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Against the first whole run, the shift-mode hold of the eq_* and sec_* inputs is repaired by chains of
SLVT buffers, since delay cells lose about three times more at SS than they gain at FF, and the M8 and M9
straps stand at 10.8 um. The two DRC markers of the first run did not return. The macros of the
statistics banks and the survivor banks are moved 16 nm off the M5 tracks in the clock-tree stage,
because pins centred on a track left 719 router markers at their edge.

==============================  =====================  ==============================
figure                          value                  limit
==============================  =====================  ==============================
setup slack, func SS / TT / FF  +7.2 / +114 / +155 ps  0
hold slack, func SS / FF        +33.3 / +9.2 ps        0
hold slack, shift SS / FF       +15.3 / +2.9 ps        0
clk_ch mean arrival, SS         268 ps                 350 ps
port register skew              20.4 ps                47 ps
clock pin slew at TT            25.6 ps                60 ps
IR drop, VDD                    2.03% (14.2 mV)        3%
power in the workload           98.3 mW                (61.5 mW of it the SRAM views)
DRC markers                     0                      none beyond a stock block's
placed cells                    52,566                 about 50,000
utilization                     57.8%                  (54% at the first placement)
die                             118.368 x 177.120 um   1.5 : 1
==============================  =====================  ==============================

The power, the IR drop and every path through a macro rest on the kit's typical-only SRAM views and on
the specification's 3 mW and 2 mW a macro, so they are estimates.

Clean rebuild
-------------

``make signoff THREADS=8`` then ran in a fresh clone of commit 1af9b68, whose flow and RTL are those of
the run above, with an empty build folder: synthesis to GDS, the whole sign-off and the block checks.
It gave the same layout figures and passed:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dugong_tae: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and every block check printed the same line as below.

Block checks
------------

.. code-block:: text

   reset_x: passed, 0 of 6944 output samples hold X or Z, 177 register reads
   scan_shift: passed, 16 chains shift 7448 flops, lengths 480 480 480 480 480 480 480 481 480 480 480 480 480 480 481 246
   gating_share: passed, 95.7 % of 7210 clk_ch flops behind the regional gates (limit 90 %)
   vt_mix: passed, SLVT 14.1 % of 52566 placed cells (limit 28 %)
   utilization: passed, 57.8 % of the core (target 54 %, window 52 to 58 %)
   clock_tree: passed, insertion/skew in ps: trunk 124/22, u_detport 127/3, control 288/187, hclk 104/1, u_align 268/7, u_surv 278/17, u_extract 273/8, u_stats 292/17, u_grad 274/7, u_update 273/7
   idle_power: passed, standard cells idle 1.686 mW, full load 31.196 mW, 5.4 % (limit 18 %)

The trunk reaches the six gates between 102 and 124 ps (limit 150 ps, spread 22 ps against 30 ps). The
detector-port group's early branch ends at 124 to 127 ps, inside the 130 ps of the plan and the 170 ps
of the specification. The control group spans 102 to 288 ps because its six enable registers sit on the
taps, beside their gates; the group has no skew limit, and its port registers sit at the regions' mean,
which sign-off's clocks check holds within 47 ps. The clock-tree and idle-power figures use the flow's
extraction of the final layout at SS.

The idle-power check also sums the standard-cell power of each region by instance name (``make
idle_power`` on the final layout, with its extracted parasitics at SS). Synthesis numbers its gates and
the layout names its buffers, so these fall under other, and a region's own figure is mostly its
registers.

==========  =========  =========  =======
region      idle (mW)  busy (mW)  share
==========  =========  =========  =======
u_align     0.001      0.485      0.3%
u_surv      0.001      0.340      0.2%
u_extract   0.030      5.598      0.5%
u_stats     0.002      0.503      0.3%
u_grad      0.027      3.852      0.7%
u_update    0.002      0.609      0.4%
u_detport   0.078      0.101      77.2%
u_ctrl      0.245      0.245      100%
u_ahb       0.066      0.066      100%
gates       0.012      0.020      59.4%
other       1.222      19.377     6.3%
==========  =========  =========  =======

The ungated control group, detector-port group and bus interface draw about the same in both windows.

Not run or left out: the ECO stage found nothing to mend on this layout and was not used. The kit has no
antenna rules. The GDS holds the SRAM macros as their LEF views, since the kit has no layout for them.
Timing margins are thin (setup +7.2 ps at SS, shift hold +2.9 ps at FF).

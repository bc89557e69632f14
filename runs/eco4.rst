ECO 4: power and area recovery of the 1.125 GHz grade
=====================================================

Release 2.2 is ECO 4 on release 2.1's routed layout (``build/eco3/flow/final.odb``). It changes no
function: cells change threshold or size, and closing-ECO hold pads and hold chain stages leave, where
sign-off's parasitics of 2.1 show that setup at SS and hold at FF keep their margins. The outline, pins,
limits and RTL are 2.1's.

Power at 2.1
------------

Standard-cell power by class on sign-off's parasitics of 2.1 at SS, in the idle and full-load windows of the
workload that the idle power check uses (``report/eco4_breakdown.tcl``). The hold chains are the port_hold
group of the region report, the pads are the hold buffers that the closing ECO added (``flow/eco4_pads.py``),
and the clock classes are the cells that drive a clock net.

============================  =======  =======  =======  =======  ==========  =========  =========  ========
class                           cells     SLVT      LVT      RVT     leak mW    idle mW    full mW   of idle
============================  =======  =======  =======  =======  ==========  =========  =========  ========
hold chains                     1,266    1,085        4      177       0.604      0.604      2.416     21.4%
closing-ECO hold pads             661        0        0      661       0.000      0.000      0.080      0.0%
clock: trunk and taps               8        8        0        0       0.001      0.072      0.072      2.6%
clock: leaves and tree            497      497        0        0       0.133      0.656      4.839     23.3%
clock: detector-port branch         8        8        0        0       0.002      0.101      0.101      3.6%
clock: gates, muxes, pads          20        0       18        2       0.000      0.015      0.050      0.5%
other SLVT logic                7,738    7,738        0        0       0.629      0.680      5.946     24.1%
LVT logic                      15,975        0   15,975        0       0.223      0.239      6.658      8.5%
RVT logic and registers        28,396        0        0   28,396       0.061      0.409     15.112     14.5%
port buffers                      434      100       20      314       0.031      0.031      0.142      1.1%
spares                            595        0      553       42       0.003      0.009      0.047      0.3%
total                          55,598    9,436   16,570   29,592       1.689      2.818     35.463    100.0%
============================  =======  =======  =======  =======  ==========  =========  =========  ========

Idle power is 7.95% of full load. Leakage is 1.69 mW of the 2.82 mW idle, and SLVT cells give 1.40 mW of
it, since an SLVT cell leaks about 6.4 times its LVT twin and 43 times its RVT twin at SS (BUFx12f: 0.246,
0.039 and 0.006 uW). The rest of the idle figure is the clock of the groups that no regional gate stops
(control, hclk and the detector port), most of it the control group's fourteen BUFx24 leaf buffers at about
0.023 mW each.

Sign-off's parasitics and the flow's
------------------------------------

The path classes of 2.1 on the flow's own extraction (``build/eco3/flow/final.spef``) and on sign-off's,
each mode and corner in a session of its own (``make path-classes``, ``report/slack_gap.py``):

==============================  ==============  ==============  ==========
class, setup at SS in func      sign-off (ps)   flow (ps)       difference
==============================  ==============  ==============  ==========
equalizer and strobe inputs             +2.8            -5.0        -7.8
within grad                            +22.9           +14.6        -8.3
within extract                         +31.9           +24.2        -7.7
within control                          +8.8            +3.1        -5.7
between regions                        +85.0           +80.2        -4.8
bus inputs                            +113.6          +100.3       -13.3
equalizer outputs                     +266.2          +252.3       -13.9
==============================  ==============  ==============  ==========

The flow's extraction reads setup up to 13.9 ps below sign-off's on a path class. Hold at FF differs by
less than 2 ps inside the block, and the ports read up to 20 ps more hold on the flow's extraction (shift
mode, reset and scan inputs). Every decision below is taken on sign-off's parasitics of 2.1, read into a
session of one mode and one corner with sign-off's copies of the kit's libraries, which reproduces sign-off's
slack within 0.3 ps. A swap keeps 14 ps of setup on every path through the cell, the largest difference
above rounded up, so that the nets that the ECO reroutes can move by as much as the two extractions differ.
A removal keeps the chip-level hold margin of 6 ps (integration notes, Timing at the boundary).

Recovery plan
-------------

``make eco4-plan`` runs the steps in order, each in its own session (``flow/eco4_plan.tcl``). A session
replays the decisions of the steps before it and then reads the constraints, so that the mean clock arrival
that the equalizer inputs count from is the changed layout's.

1. Threshold swaps (``swap``, func at SS). Each SLVT logic cell, from the most slack down, takes the RVT
   master, else the LVT one, where every path through it keeps 14 ps of setup. Then each LVT logic cell
   tries RVT. The masters of one function share footprint and pins, so no wire moves. Registers, clock
   gates, cells that drive a clock net, the cells ahead of the clock multiplexers (scan_clk's feed among
   them), the port chains and port buffers, ties and spares keep their flavour. A slower cell also slows the
   output slew of the gates it feeds, so an end that falls below 14 ps and below its own setup of 2.1 gets
   the swaps in its fan-in back (review row P1). Slower cells only add hold, apart from their slightly
   smaller input capacitance (row P5), so hold is judged after the steps.
2. Closing-ECO pads (``pads``, func at FF, then shift at FF on the func step's list). A pad leaves when
   the hold at its output, less its own delay and its input wire, keeps 6 ps. Each accepted pad is removed
   in the session before the next is judged. The session keeps the driver's net with its parasitics and
   loses only the pad's output wire, which lowers hold a little (row P4). The shift step judges only the
   pads that func accepted, and fewer removals can only add hold in func.
3. Clock leaves (``leaves``, func at SS). The trees that no gate stops keep running in idle. The control
   group's BUFx24 and BUFx16f leaves and branches take BUFx12f, which also arrives earlier, since the wide
   buffers load their driver, and the detector-port branch takes BUFx6f. The step was to hold every cell on
   the clock of an equalizer or sector capture register (row P3), but its fan-in query stops at the clock
   pins, so it held only the registers, and ``clkbuf_0_clk_control``, which also clocks sec_gate_q and
   sec_strobe_q, took BUFx12f. The chain steps then set the sector windows on that clock. The flavour of
   the clock stays, because a slower clock lengthens every hold chain, and the regional trees stay as they
   are, because the mean arrival sets the equalizer window.
4. Hold chains (``chain_remove`` in shift at FF, ``chain_swap`` in func at SS, twice). A port's chain must
   cover the scan clock's insertion at its capture register at FF, about 170 ps, since the shift constraints
   put every input at 0 ps from scan_clk at the pin. In func the same register is timed from the mean
   arrival, so the chain's delay at SS counts against setup. BUFx12f SLVT has the lowest ratio of slow to
   fast delay (15.3 to 8.2 ps a stage in place), so any other cell narrows the window. The step spends each
   bit's own margins: an inner stage leaves where shift hold keeps 6 ps with the stage and both its wires
   gone, which gives about 15 ps of setup back, and stages take the LVT master while setup keeps 4 ps and
   1.5 ps more for each stage that left. Moving the capture registers a tree level ahead (review row F2) would
   shorten every chain, but 2.1 has them 21.9 ps from the mean against a limit of 44.45 ps, which leaves
   about 15 ps at FF, two stages.

The check sessions then time every end in both modes at SS and FF with all decisions applied.

Estimates from the plan sessions (``build/eco4/plan``), before any ECO run, on 2.1's parasitics. Power is
the idle power check's at SS with 2.1's activity, read after the swap step and after the last step. The
leaf step's figure is the sum over its cells in its own session.

=====================================  ==========================  ========  ========  ======  ========
step                                   cells                       idle mW   full mW   idle    SLVT
=====================================  ==========================  ========  ========  ======  ========
2.1                                                                   2.818    35.463   7.95%   17.0%
1, threshold swaps                     12,535 swaps, 465 taken        2.399    34.153   7.03%    7.8%
                                       back
2, closing-ECO pads                    629 of 661 removed
3, clock leaves                        27 resized                   -0.219
4, hold chains                         69 stages removed, 480 to
                                       LVT
all steps                                                             1.916    33.366   5.74%   6.88%
=====================================  ==========================  ========  ========  ======  ========

With every step applied, setup at SS in func is +4.4 ps at worst (sec_gate), hold at FF is +6.8 ps in shift
and +8.8 ps in func inside the block, and every equalizer and sector input keeps at least +8.8 ps of shift
hold at FF and +4.4 ps of setup at SS.


Pads that stay
--------------

32 of the 661 pads stay. ``runs/eco4_kept_pads.csv`` (``make eco4-kept-pads``) lists each with the end of its
worst hold path, that path's hold at FF in both modes with every decision applied, and the plan's estimate
without the pad, which fell below 6 ps in func (5 pads) or shift (27 pads). 16 of them end at registers of
the gradient array, most of them its event registers, 15 at the control group's registers, 11 of those the
configuration and coefficient registers that take the bus side's words, and one at the statistics unit.

Runs
----

==  ==============================  ===========================================================================
#   run                             outcome
==  ==============================  ===========================================================================
1   plan (``make eco4-plan``), 2.1  the breakdown, the path classes on the flow's extraction and the plan
                                    sessions above; 13,003 swaps with no guard on other paths
2   review (Review of ECO 4)        rows P1 to P7 before any ECO run: the swap step's guard, the scan clock's
                                    feed and the leaf step's reach and order changed
3   plan, as committed in 85caf89   12,535 swaps (465 taken back), 629 pads, 27 clock buffers, 69 stages
                                    removed and 480 to LVT; idle 5.74%, setup +4.4 ps, hold +6.8 ps estimated
4   ECO (``make eco4``)             13,042 masters changed, 698 cells removed, 603 nets cut by the removals
                                    and 33 nets of resized cells unrouted; incremental global route left an
                                    overflow of 3, which it rerouted; the router went from 1,138 violations to
                                    0 in five passes, 7 s; the flow's extraction reads setup -5.8 ps at SS
                                    (18 ends, sec_gate among them) and hold +12.9 and +10.9 ps at FF
5   equivalence                     ``make eco4-equivalence``: EQUIVALENT against 2.1's RTL, 45 s
6   sign-off                        stopped after 8 minutes: grid failed, 1,556 supply pins of the fill that
                                    the ECO placed on no net. 2.1's database had come through DEF and lost its
                                    global connection rules, so the stage's global_connect did nothing
7   ECO with the supply rules       the stage adds the rules before global_connect; ``signoff run --only grid``
                                    passed, and the layout is run 4's otherwise
8   recorded sign-off               ``make eco4-signoff SIGNOFF_FLAGS=--record`` on run 7's layout (commit
                                    85caf89 with the stage's supply rules, record 42f750a): SIGNOFF PASS, every
                                    block check passed, 36 minutes
==  ==============================  ===========================================================================

Sign-off
--------

Run 8, ``signoff run signoff/dugong_tae_1125_eco4.toml --record``:

.. code-block:: text

   PASS  grid         7 of 7 items passed, 74 s
   PASS  slack        36 of 36 items passed, 345 s
   PASS  equiv        6 of 6 items passed, 366 s
   PASS  frozen       4 of 4 items passed, 368 s
   PASS  routing      6 of 6 items passed, 1038 s
   PASS  clocks       13 of 13 items passed, 1114 s
   PASS  drc          3 of 3 items passed, 1224 s
   PASS  power        5 of 5 items passed, 1233 s
   PASS  gatesim      24 of 24 items passed, 1815 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: cell_area_um2=8069.7 power_mw=105.44 setup_slack_ns=0.003563 hold_slack_ns=0.007049
   SIGNOFF PASS dugong_tae_1125_eco4: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check kept ports, pins, pin order and outline. The goals gave power 105.44 mW (below 2.1's
106.73), cell area 8,069.7 um2 (below 8,128.13), 0 cells added and moved, 698 removed and 13,042 resized,
each at the plan's count. The routed netlist is EQUIVALENT to 2.1's RTL in sign-off's equiv check and in
``make eco4-equivalence``. Setup is +3.6 ps at SS (sec_gate; 2.1: +2.5 ps), and hold +7.0 ps at FF in
shift and +9.0 ps in func.

Before and after
----------------

Power by class at SS on each release's own sign-off parasitics and activity (``make eco4-breakdown`` on
2.2). The idle power check reads 1.895 of 33.403 mW on 2.2, 5.7%, while the classes add up to 1.916 mW.

===========================  =============  =============  ===========  ===========  ===========  ===========
class                        cells 2.1      cells 2.2      leak 2.1     leak 2.2     idle 2.1     idle 2.2
                                                           mW           mW           mW           mW
===========================  =============  =============  ===========  ===========  ===========  ===========
hold chains                  1,266          1,197                0.604        0.340        0.604        0.340
closing-ECO hold pads        661            32                   0.000        0.000        0.000        0.000
clock: trunk and taps        8              8                    0.001        0.001        0.072        0.072
clock: leaves and tree       497            497                  0.133        0.130        0.656        0.475
clock: detector-port branch  8              8                    0.002        0.001        0.101        0.064
clock: gates, muxes, pads    20             20                   0.000        0.000        0.015        0.014
other SLVT logic             7,738          2,628                0.629        0.261        0.680        0.312
LVT logic                    15,975         9,871                0.223        0.154        0.239        0.170
RVT logic and registers      28,396         39,610               0.061        0.080        0.409        0.428
port buffers                 434            434                  0.031        0.031        0.031        0.031
spares                       595            595                  0.003        0.003        0.009        0.009
total                        55,598         54,900               1.689        1.002        2.818        1.916
===========================  =============  =============  ===========  ===========  ===========  ===========

======================================  ==========================  ==========================
figure                                  2.1                         2.2
======================================  ==========================  ==========================
idle power, block check                 2.794 of 35.509 mW, 7.9%    1.895 of 33.403 mW, 5.7%
SLVT share, block check                 17.0% of 55,598             6.9% of 54,900
power at the workload (sign-off)        106.73 mW                   105.44 mW
cell area (sign-off)                    8,128.13 um2                8,069.67 um2
worst setup at SS, func                 +2.5 ps (sec_gate)          +3.6 ps (sec_gate)
hold at FF inside the block             +15.7 func, +13.7 shift     +9.0 func, +7.0 shift
clk_ch port registers from the mean     21.9 ps at SS               22.2 ps at SS
closing-ECO pads                        661                         32 (629 removed)
hold chain stages, BUFx12f              1,085 SLVT                  536 SLVT, 480 LVT (69 removed)
threshold swaps                         none                        3,789 SLVT to RVT, 1,321 SLVT
                                                                    to LVT, 7,425 LVT to RVT
clock buffers resized                   none                        18 control leaves and branches
                                                                    to BUFx12f, 8 of the detector
                                                                    branch to BUFx6f, 1 root to
                                                                    BUFx12f
======================================  ==========================  ==========================

The hold floor inside the block now sits at the chip-level margin: the worst internal paths are between
regions, +9.0 ps in func and +7.0 ps in shift, since the pads that held them to the router's allowance are
gone. The swaps used the setup of the regions that 2.1 left wide: within stats fell from +109.3 to
+16.5 ps, between regions from +85.0 to +15.6 ps.

Port windows
------------

Each interface's worst setup at SS in func and hold at FF in shift, from the path classes on each
release's sign-off parasitics. The equalizer and sector windows are set anew by the chain steps, the
detector's by the swaps and pads on its paths and by its branch's clock, which comes 4 ps later.

============  =========  =========  =========  =========
port          setup SS   setup SS   hold FF    hold FF
              2.1        2.2        2.1        2.2
============  =========  =========  =========  =========
det_valid     +72.1      +85.2      +33.4      +23.1
det_dec       +72.2      +91.4      +33.4      +21.4
det_surv      +56.3      +81.9      +32.3      +18.4
det_best      +71.1      +84.2      +34.1      +17.7
det_tgt       +32.5      +17.9      +105.5     +105.6
eq_raw0       +11.8      +5.5       +12.4      +11.9
eq_raw1       +5.4       +6.1       +13.2      +9.2
eq_y          +11.0      +5.6       +14.7      +9.0
sec_gate      +2.8       +4.4       +6.5       +9.8
sec_strobe    +4.8       +6.8       +12.5      +10.5
eq_coef       +266.2     +270.2     +205.1     +203.0
============  =========  =========  =========  =========

Sign-off reads sec_gate 0.8 ps lower than the path classes, +3.6 ps. The internal path classes against
2.1's, with every class's figure, are in ``build/paths_eco4/against_2_1.txt`` (``make eco4-checks``). The
reroute took up to 2.7 ps from paths that the plan left at 14 ps: within extract reads +11.3 ps and within
grad +11.4 ps.

Picture
-------

``runs/eco4.png`` (``make eco4-picture``) shows 2.1's placement with the plan's cells highlighted: green
the removed pads and chain stages, yellow the swaps to RVT, cyan those to LVT, which are most of the chain
stages along the west edge, and magenta the resized clock buffers.

Masks
-----

``make masks-eco4`` compares 2.1's and 2.2's GDS layer by layer (``runs/eco4_masks.csv``). Every base layer
changes with the cells, as do M1 to M7 and V0 to V6, since the removed and resized cells' nets were
routed again and the router moved some of their neighbours. The threshold layers show the swaps (SLVT
5,867 shapes, LVT 9,312). M8, M9, V7, V8, the pins and the macros are 2.1's.

Block checks
------------

``make eco4-checks`` on run 8's parasitics passed: scan shift through 16 chains of 7,449 flops, reset with
no X, gating 95.6% of 7,253 clk_ch flops, SLVT 6.9% of 54,900 cells, utilization 56.9% at placement, idle
power 5.7%, the trunk at 109 ps with 16.5 ps between gates, the detector-port group at 120 ps, the regions at
235 to 272 ps with at most 20 ps of skew, pins equal to 2.0's, the regional clocks with 2.1's rule on the
routed netlist in six runs, and every internal path at +6 ps or more at FF in both modes. The spare table
(``runs/eco4_spares.csv``) equals 2.1's, with ``spare_control_ao22x1_0`` in use.

Not checked
-----------

* The plan's slacks come from 2.1's parasitics, and its power from 2.1's activity; sign-off and the block
  checks above read 2.2's own.
* The hold margins rest on the kit's FF views with sign-off's derates. No extra margin was kept for
  on-chip variation beyond them, and the chip-level 6 ps is now the floor inside the block.
* The regional clocks ran on the routed netlist only, since the RTL is 2.1's.
* The leaf step's guard on the capture registers' clock held only the registers (review row P3), and the
  resize of ``clkbuf_0_clk_control`` stands in 2.2. The guard is left as it is, so that the committed flow
  rebuilds 2.2 exactly.
* The threshold swaps were judged at SS in func and the removals at FF, with the other corners and TT
  timed only by sign-off.


Closure of the signed-off block
===============================

The block signed off at commit b86b787 (``runs/signoff_pass.rst``) left six things to close: the frozen
outline joins the locked limits, every clk_ch group is held to its skew bar, the floorplan fixes move to
their own stages, the block keeps hold margin for the chip level, the unreached error cases get runs,
and the result is signed off again from an empty build folder.

Runs
----

Three layouts were built at THREADS = 8 in a build folder of their own (``FLOW_BUILD=build/flowB``),
each judged by ``signoff run --only slack,clocks,electrical`` (the third also ``routing,drc``) on its
layout. The fourth is the whole sign-off of the result.

1. Floorplan fixes in their stages and ``HOLD_MARGIN`` of 16 ps. Sign-off failed setup at SS by 1.5 ps,
   on six equalizer inputs:

   .. code-block:: text

      FAIL  slack        35 of 36 items passed, 328 s
              fail setup/func/SS: -0.001465 ns (at least 0), eq_raw1[9] to u_align.raw1_q[9]$_DFF_P_/D;
              6 of 15397 endpoints miss, by 0.004331 ns in all

   The eq_* and sec_* inputs have their shift hold from chains of SLVT buffers, which the clock-tree
   stage lengthens while the placement estimate leaves 5 ps of setup. Detailed routing then took about
   7 ps from these paths, and their shift hold at FF was +24 to +26 ps, one buffer more than they needed.
   The chains now stop where they would leave less than 12 ps of setup (``PORT_SETUP_MARGIN``).

2. With the chains shortened, the flow's own timing read -3.6 ps on eq_y[5]: hold repair had put a
   buffer on the port net ahead of the chain, which was not kept from it. The port net is now held too.
   Sign-off was not run on this layout.

3. Commit 91a1038. The router's log also showed that the trunk's non-default rule had never been drawn
   (``256 um of the wire ... written as TAPER``): four times the default width is not in the M6 and M7
   width tables, so the spine had been routed at the default width. The rule asks five times now. Sign-off
   passed slack, clocks, electrical, routing and DRC on this layout.

4. ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of commit e42ebd1 (the flow of
   91a1038), with an empty build folder: synthesis to GDS in 6 minutes, the whole sign-off in 25
   minutes, then the block checks.

   .. code-block:: text

      PASS  slack        36 of 36 items passed, 371 s
      PASS  routing      6 of 6 items passed, 797 s
      PASS  mutants      2 of 2 items passed, 969 s
      PASS  drc          3 of 3 items passed, 1072 s
      PASS  clocks       13 of 13 items passed, 1280 s
      PASS  ir           2 of 2 items passed, 1289 s
      PASS  rtl          7 of 7 items passed, 1500 s
      N/A   record       18 figures were written to runs/signoff.csv, not compared
      SIGNOFF PASS dugong_tae: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Before and after
----------------

==================================  ======================  ======================  ===========
figure                              b86b787                 e42ebd1                 limit
==================================  ======================  ======================  ===========
setup slack, func SS / TT / FF      +7.2 / +114 / +155 ps   +6.7 / +110 / +151 ps   0
hold slack, func SS / FF            +33.3 / +9.2 ps         +39.9 / +10.2 ps        0
hold slack, shift SS / FF           +15.3 / +2.9 ps         +15.1 / +2.2 ps         0
hold inside the block, shift FF     +4.5 ps                 +6.5 ps                 +6 ps
hold inside the block, func FF      +9.2 ps                 +10.2 ps                +6 ps
port register skew                  20.4 ps                 34.0 ps                 47 ps
clk_ch mean arrival, SS             268 ps                  262 ps                  350 ps
clock pin slew at TT                25.6 ps                 25.3 ps                 60 ps
IR drop, VDD (est.)                 2.03%                   2.03%                   3%
power in the workload (est.)        98.3 mW                 98.1 mW
placed cells                        52,566                  52,417                  about 50,000
utilization                         57.8%                   57.7%                   (54% placed)
global route overflow, last pass    2 tracks                15 tracks
DRC markers                         0                       0                       none
mutants caught (all, control)       29/30, 19/20            30/30, 20/20            26/30, 14/20
lines, branches covered             99.6%, 99.3%            99.9%, 99.6%            90%, 90%
==================================  ======================  ======================  ===========

The hold rows of the whole sign-off are the worst of all paths. The internal rows leave out the paths
from and to the ports, which sign-off holds to the port budgets; the worst shift hold at FF is the
sec_gate input (+2.2 ps), a port path. The detailed router cleared the 15 tracks of overflow that the
global route left.

Clock groups
------------

The clock-tree check now counts the six enable registers with their gates on the trunk and holds the
control group (the registers of the control tap) and the detector-port group to 80 ps of skew. It
reads sign-off's parasitics in ``make signoff``, as the region report does. Before, the control group
read 102 to 288 ps (187 ps) because the enable registers were counted in it. In run 4 the check still
read the flow's extraction and passed (trunk 105 to 113 ps); the lines below are the check run again on
sign-off's parasitics of run 4, as the release run then gave them too.

.. code-block:: text

   clock_tree: group       pins registers macros      min      max     skew     limits
   clock_tree: trunk          6         9      0    102.3    126.8     24.6   150 / 30
   clock_tree: enables        9         9      0    102.0    126.6     24.6   150 / 30
   clock_tree: u_detport     71        71      0    126.6    127.5      0.9   170 / 80
   clock_tree: control      230       230      0    267.3    268.9      1.6   350 / 80
   clock_tree: hclk         260       260      0    104.9    106.2      1.4     - / 80
   clock_tree: u_align      326       323      3    253.3    258.9      5.6   350 / 80
   clock_tree: u_surv       192       190      2    250.7    267.2     16.5   350 / 80
   clock_tree: u_extract   3193      3193      0    263.6    270.1      6.5   350 / 80
   clock_tree: u_stats      394       386      8    277.3    297.6     20.3   350 / 80
   clock_tree: u_grad      2235      2235      0    250.4    260.3      9.8   350 / 80
   clock_tree: u_update     573       573      0    267.0    270.7      3.7   350 / 80

The wide spine is drawn at 0.160 um, but sign-off's extraction gives it about 2.5 times the resistance
that the flow's gives it, so the gates lie 24.6 ps apart in sign-off's parasitics against 8.2 ps in the
flow's. The new demonstration (one control leaf moved onto the control tap) fails with
``control skew 142.8 ps over 80 ps`` on this layout, and every other demonstration fails as before.

Floorplan fixes
---------------

The macro placement script moves a macro whose signal pins sit on an M5 track a third of a pitch from its
pin edge, and placement takes the buffer off the scan_clk port. The floorplan check fails both on the
previous global placement (four macros with pins 0 nm from a track, one buffer on scan_clk) and passes
on the new one. The clock-tree stage builds the trees only (``4_1_cts.odb``), and timing repair after it
is a stage of its own (``flow/cts_repair.tcl``).

Timing by path class
--------------------

``make path-classes`` on the same layout and sign-off's parasitics, one mode and corner a session
(slack in ps; the router's timer reads the equalizer and bus outputs and the equalizer input hold up to
30 ps worse than sign-off does, ``tools/README.rst``):

=============================  ===========  =========  ===========  =========
class                          func setup   func hold  shift setup  shift hold
                               SS           FF         SS           FF
=============================  ===========  =========  ===========  =========
detector inputs                +6.8         +37.0      +6406        +34.5
detector outputs               +35.8        +113.3     +6429        +112.0
equalizer and strobe inputs    +8.4         +154.5     +6506        +2.3
equalizer outputs              +281.5       +41.3      +6190        +210.6
bus inputs                     +453.7       +181.9     +5506        +49.4
bus outputs                    +1230.6      +70.3      +5810        +197.5
within align                   +281.9       +16.7      +9069        +14.7
within surv                    +180.6       +17.7      +8968        +15.7
within extract                 +31.9        +16.6      +8819        +14.6
within stats                   +76.1        +17.5      +8863        +15.5
within grad                    +27.7        +16.1      +8815        +14.1
within update                  +77.3        +17.8      +8864        +15.8
within control                 +171.4       +17.8      +8958        +15.8
within detector port           +762.2       +17.5      +9549        +15.5
within hclk                    +2764.0      +16.0      +8584        +16.0
between regions                +46.2        +10.2      +8833        +8.2
into macros                    +359.2       +15.5      +9146        +13.5
out of macros                  +106.4       +174.1     +8893        +172.1
hclk to clk_ch                 +650.3       no path    +9411        +6.7
clk_ch to hclk                 +671.6       no path    +9350        +58.3
=============================  ===========  =========  ===========  =========

Every internal path holds at least +6 ps at FF in both modes. The worst, +6.7 ps here and +6.5 ps in
sign-off, is the configuration push from u_ahb.x_cfg_surv[1] to u_ctrl.cfg_surv_delay[1] in shift,
where the hclk registers take scan_clk through the feed and the control group through the trunk.

The worst setup path is the detector input det_surv[28]. Its budget counts 610 ps from the clock at the
pin and the detector-port register is clocked at 127 ps, so the path has about 390 ps at SS. Hold at FF,
also counted from the pin against that register's 78 ps, needs delay on the same path, and the kit's
delay cells (HB1 and HB4) take about 2.5 times as long at SS as at FF. Five of them, 315 ps at SS, leave
+6.8 ps of setup and +37 ps of hold. The next step would repair these inputs' hold with SLVT buffer
chains to the port's own margin, as the equalizer and sector inputs are, which would give back most of
the 30 ps of hold that they carry beyond their need.

Port windows, tried and not kept
--------------------------------

Three more layouts tried to widen the port margins. Each started from the trees of run 3 and was judged
by sign-off's slack, clocks and electrical checks. None was kept, and the flow stays at commit 91a1038.

=====  ===============================================  ==========  ===============  ===============
run    change                                           setup SS    sec_gate hold,   inside, hold FF
                                                                    shift FF         shift / func
=====  ===============================================  ==========  ===============  ===============
5      detector inputs on SLVT chains as well           +8.8 eq     +1.0             +6.9 / +8.9
6      chain buffers turned LVT while the hold is       +8.4 eq     -3.1, FAIL       +7.5 / +9.5
       short (16 turned)
7      the same up to twice the hold margin and 20 ps   +8.3 eq     -1.8, FAIL       not read
       of setup (328 turned)
=====  ===============================================  ==========  ===============  ===============

Run 5 moved the detector inputs from +6.8 to +73 ps of setup at SS, with 37 to 53 ps of hold, and left
the equalizer inputs as the worst setup. It also left sec_gate with +1.0 ps, because the hold buffer that
repair had put behind its AND gate in run 3 was not placed again. An LVT buffer takes 13.9 ps at FF
against the SLVT buffer's 12.7 ps, so a turned buffer is a step of about 1 ps, and the estimate that
drives the steps read sec_gate's hold about 19 ps higher than sign-off's extraction, whose control-group
clock arrives later. sec_gate's window between setup at SS and hold in shift at FF is 26 ps, and a whole
buffer moves it by 25 and 13 ps. What remains to try is delay that a wire gives, the same at both
corners, or a hold ECO on sign-off's parasitics of the routed layout.

Error cases
-----------

The gaps run ends with a phase that breaks the gap rule (two sectors 10 cycles apart), so that in-sector
steps reach the gradient array while the update runs. It checks grad_overrun through STATUS and its
clearing by FLAGS_CLEAR, the coefficients of both strobes against the model, and the statistics, whose
outcome the interface document now states (broken sector timing). The lead run ends with a phase that
drives decisions before the sector window and past its tail. The bench cannot see the gate enables,
which no port carries, so it checks their effect on what is counted. Both surviving mutants (10 and 103)
are now caught, and the mutant scores are 30/30 and 20/20.

Not run or left open: the ECO stage was not needed. The equalizer and strobe input hold in shift
(+2.2 ps at FF on sec_gate) and the detector input setup (+6.8 ps at SS) are thin, and both are port
paths, whose window between the slow and the fast corner is 18 to 45 ps.

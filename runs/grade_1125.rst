1.125 GHz grade
===============

The grade is release 1.2's function at a clk_ch period of 889 ps, implemented anew from the synthesis of the
1.2 sources in 1.2's outline and with its pins (specification, 1.125 GHz grade). Its flow is the 1.0 flow's
stages under ``flow/grade_1125.mk``, with the settings changed below, a closing ECO on the routed database and
sign-off by ``signoff/dugong_tae_1125.toml``. The runs were made in the work tree with THREADS=8.

Placed start
------------

Synthesis at 889 ps gave 46,498 cells and 10,168.8 um2 with macros (1.2: 46,020 and 10,129.7 um2 at 941 ps),
and met the clock by its own layout estimate with 0 ps to spare. Placed in 1.2's outline with 1.2's settings,
the outline script read 56.9% utilization at detailed placement. The path classes (``make path-classes`` with
estimated wires) at SS:

==============================  ===============  ==============  ==============
class                           1.2, routed      grade, placed   grade, tree,
                                941 ps           ideal clocks    1.2 settings
==============================  ===============  ==============  ==============
detector inputs                 +6.8 before      n/a             +53.2
                                ECO 2
detector outputs                +35.8            n/a             +17.9
equalizer and strobe inputs     +8.4             n/a             +15.4
the same, shift hold at FF      +6.4             n/a             -22.8
within extract                  +32.0            +15.4           +29.1
within grad                     +27.7            -41.5           +20.3
within stats                    +76.1            +62.7           +93.5
between regions                 +49.1            +76.2           +56.7
==============================  ===============  ==============  ==============

Only the gradient array is negative at placement, with ideal clocks and before repair; repair after the tree
takes it to +20.3 ps. The equalizer and strobe inputs are the class that implementation has to design for:
their chains stop where setup would fall below 12 ps, 22.8 ps short of shift hold.

Closure runs
------------

==========  ===============================================  ===================  ==========================================
run         change                                           reached              result
==========  ===============================================  ===================  ==========================================
1           1.2's settings at 889 ps                         tree, estimate       setup +17.7 ps, shift hold -19.3 ps at FF
                                                                                  on 50 ends (eq_*, sec_*)
2           capture leaves built by the tree builder,        tree, estimate       the leaves got a level of their own
            spare cells                                                           (201 ps at SS), the gradient tree came to
                                                                                  307 ps and every region was padded to it;
                                                                                  window -6 ps
3           leaves of 16 registers on a BUFx12f with no      tree, estimate       setup +8.3, shift hold +2.4 ps; eq window
            tree below, BUFx12f SLVT chains, clusters of 20                       27 to 31 ps; sec_gate found inverted
4           a chain starts with its own buffer where repair  routed, flow's       setup -4.1 ps (det_surv, 10 ends), shift
            left an inverter at the port                     extraction           hold +1.5 ps
sign-off 1  run 4's layout                                   whole sign-off       rtl, structure, crossings, equivalence,
                                                                                  power and gatesim stopped on a spare tie
                                                                                  net named as its cell; setup -4.2 ps
                                                                                  (det_surv[4]), shift hold -17.7 ps
                                                                                  (sec_gate)
6           leaves below a root behind the group's padding   routed, flow's       setup +11.1 ps, shift hold -6.7 ps
            (review F2 to F4), tie nets renamed              extraction           (sec_gate)
7           capture registers in SLVT flops                  ECO plan on          windows of 6 to 17 ps; the ECO's flavour
                                                             sign-off's           steps bought 1 ps of hold for 3.5 ps of
                                                             parasitics           setup; hold repair padded 594 endpoints
9           capture registers and the gates before them      routed, ECO with     shift hold at SS -8.5 ps on eq_y[1]
            placed at their pins; ECO sets chains a stage    chain stages         (17 ends), every other slack met
            at a time                                        (sign-off 2)
10          SLVT clock buffers                               ECO plan             every chain within its targets: setup
                                                                                  +5.7 ps or more, hold +6.1 ps or more
sign-off 3  run 10's ECO layout                              whole sign-off       every check passed but the record, which
                                                                                  had no rows yet
sign-off 4  the same, with --record                          whole sign-off       SIGNOFF PASS
==========  ===============================================  ===================  ==========================================

Run 2. The capture registers were first moved onto a net of their own below their gate and handed to the
tree builder with the other nets. It gave the 48 registers a second level, so they came at 201 ps at SS and
136 ps at FF, hardly ahead of the region. The same run's tree builder drew the gradient array's clusters
larger (84 leaf buffers, fan-out 27 to 29, against 95 in run 1) and its tree came to 157.7 ps below the gate,
so every region was padded to 306.9 ps. The mean arrival, which the equalizer budget counts from, moved 20 ps
later and the window closed.

Run 3. Each leaf now drives 16 registers with no tree below it, the chains use BUFx12f SLVT (a stage of 8.5 ps
at FF and 15.7 ps at SS, against 12.7 and 25.2 ps for BUFx4 SLVT, measured by swapping one port's chain in
place on run 1's database), and the trees are built in clusters of 20, which brought the latest region back to
284 ps. The equalizer windows opened to 27 to 31 ps at the tree. Reading the sector paths showed that the
chain step had turned sec_gate over: repair had put an inverter pair at that port, and the chain step, which
gives the port's first cell the chain's buffer master, had made the first inverter a buffer. 1.x is not
affected, since its first cells are buffers; the chain now starts with a buffer of its own wherever the
first cell is not one.

Sign-off 1. The spare clusters' tie nets were named as their tie cells, which sign-off's netlist reader
refuses, so every check that reads the netlist stopped. Timing showed the detector inputs short of setup by
4.2 ps, the review's F1, and sec_gate 17.7 ps short of shift hold, on a leaf 98.6 ps ahead of the mean (F2).

Run 6. With the leaves below a root buffer that stays behind the group's padding, the capture registers
arrive a tree level ahead of their group. On the flow's extraction after routing, setup is +11.1 ps and shift
hold -6.7 ps on sec_gate.

Run 7. The capture registers take SDFHx1 SLVT, whose setup at SS and hold at FF take 17 ps of the window
against 26 to 31 ps for RVT (the kit's tables at 10 ps of slew). On sign-off's parasitics the plan step read
windows of 6 to 17 ps (setup plus hold) and sec_gate's at 12.4 ps, split -30.7 ps of hold against +43.1 ps
of setup. Its flavour steps on the chain buffers bought about 0.8 ps of hold for 3.5 ps of setup, and hold
repair, with no margin, padded 594 endpoints that held too narrowly by its own rule. sec_gate's register sat
at (105, 88) um, 100 um from its pin, and its two inverters and AND gate, left there by repair, took 157 ps
at SS for 67 ps at FF.

Run 9. The capture registers and the single-load gates between them and their pins now go 4 um inside their
pins before detailed placement, and stay there. The ECO stage sets each chain a stage at a time on sign-off's
parasitics, gives the gates after a chain the SLVT flavour, and slows single chain buffers last. Sign-off 2
on this layout passed every check but power, IR (the workload ran at 941 ps; it now passes the bench
+period_ns=0.889) and slack: shift hold at SS -8.5 ps on eq_y[1], 17 ends, which the chain step did not
read. The clocks check passed, with the capture registers within sign-off's 44.45 ps of the mean.

Run 10. The clock buffers, trunk, taps and leaves take SLVT cells (the pad buffers stay LVT). The latest
region came to 265.4 ps against 281.6 ps, and on sign-off's parasitics every chain reached setup of +5.7 ps
or more and hold of +6.1 ps or more in both modes at both corners, sec_gate with three more stages.

Closing ECO
-----------

``make grade-eco``, with the scripts as committed in 007d9a5, took sign-off's parasitics of run 10's routed layout
(``build/signoff/dugong_tae_1125_routed``), planned the detector inputs' delay cells and ran the ECO stage on
the routed database. In a session of both corners on those parasitics:

==============================  ==============================  ==============================
item                            before                          after
==============================  ==============================  ==============================
detector inputs, 39 registers   setup +9.5 ps at worst          setup +122.8 ps, hold at FF
                                                                +10.0 ps at worst; 120 delay
                                                                cells to faster flavours
equalizer inputs, 48            setup +7.9 ps, hold +6.1 ps     unchanged
                                at worst
sec_gate                        setup +47.2, hold -16.9 ps      +5.7 / +6.1 ps: two gates to
                                                                SLVT, 3 stages, 4 buffers LVT
sec_strobe                      setup +33.6, hold -3.3 ps       +8.0 / +11.8 ps: one gate, 2
                                                                stages
==============================  ==============================  ==============================

Hold repair then found no miss and padded 608 endpoints that held by less than its own allowance with 661
buffers (the tools notes give the message). The touched nets were routed again with 0 violations. The flow's
own extraction of the result reads sec_gate's setup at -7.2 ps; sign-off reads the block's worst setup at
+2.6 ps.

Sign-off
--------

``signoff run signoff/dugong_tae_1125.toml --record`` on the closing ECO's layout, in the work tree of commit
8e4f6aa (sign-off 4, 26 minutes)::

    PASS  slack        36 of 36 items passed, 519 s
    PASS  clocks       13 of 13 items passed, 1537 s
    PASS  ir           2 of 2 items passed, 1405 s
    SIGNOFF PASS dugong_tae_1125: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=================================  ============================  ============================
figure                             1.2 (ECO 2 sign-off)          grade (sign-off 4)
=================================  ============================  ============================
clk_ch period                      941 ps                        889 ps
setup, func SS / TT / FF           +8.1 / +110 / +151 ps         +2.6 / +97.6 / +133.7 ps
hold, func FF / shift FF           +10.4 / +6.3 ps               +12.5 / +6.5 ps
clk_ch mean arrival, SS / FF       262 / 163 ps                  247 / 159 ps
clk_ch port registers from mean    8.9 ps                        21.9 ps (limit 44.45)
placed cells                       52,481                        55,598
power (est.)                       98.2 mW                       106.7 mW
static IR drop (est.)              2.03%                         2.14%
DRC, router violations             0, 0                          0, 0
=================================  ============================  ============================

The block checks, the pins against 1.2's, the regional clocks on the routed netlist, the region report and
the path classes (``make grade-checks``) all passed on the same layout and sign-off's parasitics of it:

=================  =================================================================================
check              result
=================  =================================================================================
reset_x            0 of 6944 output samples X or Z
scan_shift         16 chains shift 7,449 flops (u_ctrl.grad_fresh among them), lengths 480 to 481
                   and 246
gating_share       95.6% of 7,253 clk_ch flops behind the regional gates
vt_mix             SLVT 17.0% of 55,598 placed cells
utilization        56.9% at detailed placement (59.9% routed)
clock_tree         trunk 113 ps, spread 17 ps; regions 239 to 276 ps, skew 3 to 20 ps; detector port
                   116 ps; control 269 ps
idle_power         2.79 mW idle against 35.5 mW at full load, 7.9%
pins               same die, and all 455 pins on 1.2's layer, shape and place
region_clocks      5 runs, 327,055 edges for each region, every gate within its rule
path classes       every internal path holds at least +6 ps at FF in both modes
=================  =================================================================================

Worst slack of each class at SS, and of the equalizer and sector inputs' shift hold at FF, on sign-off's
parasitics (``build/paths_1125``):

==============================  ===============  ===============
class                           1.2 at 941 ps    grade at 889 ps
==============================  ===============  ===============
detector inputs                 +149.7           +56.3
detector outputs                +35.8            +32.5
equalizer and strobe inputs     +8.4             +2.8 (sec_gate)
the same, shift hold at FF      +6.4             +6.5 (sec_gate)
within extract                  +32.0            +31.9
within grad                     +27.7            +22.9
within stats                    +76.1            +109.3
within control                  +171.4           +9.0
between regions                 +49.1            +85.0
out of macros                   +106.4           +63.8
==============================  ===============  ===============

The equalizer inputs hold +5.5 ps (eq_raw1) to +11.8 ps of setup and +12.4 ps or more of shift hold, wider
than in 1.2. sec_gate keeps +2.8 ps of setup against 1.2's +9.9 ps, and the control group's worst path
(``u_ctrl.stats_ctx``) keeps +9.0 ps against 171 ps.

Spare cells
-----------

``flow/spares.tcl`` places one cluster in each region and in the control group after global placement, at
the mean place of the group's registers, found by query from each gate's output net and from the control
group's registers on the multiplexer's net. Each cluster holds ten INVx2, ten NAND2x1, ten NOR2x1, six
AOI21x1, six OAI21x1, four AOI22x1, four OAI22x1, four AO22x1 (the library has no mux cell), eight BUFx2 and
six DFFHQNx1, all LVT, with every input on a TIELOx1 shared by four cells and every output open: 476 spare
cells and 119 tie cells, 0.9% of the 55,598 placed cells. Detailed placement then legalizes them near the
middle (``runs/grade_1125_spares.csv``, by ``make grade-spares``). The gates and ties are dont_touch; the
flops are not, since the tree builder must clock them.

The spare flops are plain DFFHQNx1, not scan flops, so no chain changes: the scan check counts the scan
flops of the netlist against the chains, and the 42 spare flops and the 22 synchronizer stages are the
netlist's only other flops. Each spare flop takes its group's clock, the region's gate output or the control
group's clock, so in shift mode it takes scan_clk and holds its tied-low input. The gating share counts them
as clk_ch flops: the 36 in the regions behind the gates and the 6 in the control group outside them (95.6%
of 7,253). Sign-off's equivalence proof passed with them, since they drive nothing.

Not checked
-----------

* The release run (``runs/release.rst``) rebuilt the grade from a clean clone of commit 95c5116 to the same
  DEFs and signed it off under the release bars; a second ``signoff run --release`` apart from ``make
  signoff`` was not made.
* The hand-off views of the grade were built and read back in the work tree (``runs/handoff.rst``), not in a
  clean clone.
* Idle power rose from 5.4% to 7.9%, most of it the leakage of the 1,081 SLVT chain buffers (the region
  report's port_hold row, 0.60 mW of 2.79 mW idle).
* The spare cells were placed and listed, but no metal-only change was tried with them.
* The TT corner is judged by sign-off only; the path classes read SS and FF.

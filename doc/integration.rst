Integration notes
=================

Dugong-TAE is delivered as a hardened block, ``dugong_tae``, in two grades that share outline and pins: at
1.0625 GHz from the routed database of release 1.2, and at 1.125 GHz from its own layout, release 2.0, or
that layout with ECOs 3 to 5, releases 2.1 to 2.3, or from the layouts of releases 2.4 and 2.5 (section
1.125 GHz grade). The views of both are built by ``make handoff``; those of 1.2 come from the routed database of release
1.2, which is release 1.0's layout with ECO 1 and ECO 2. The engine's function, ports and registers are
specified in the plan and the interface document. This note gives what the chip level needs to place, connect,
power and time it. The figures come from the layout built from commit e42ebd1 and its whole sign-off (run
record ``runs/closure.rst``). ECO 1 and ECO 2 changed cells inside the statistics, gradient and control groups
and no port, pin or standing cell's place; ECO 2 added one register to a leaf of the control group's clock
tree and changed the flavour of the port paths' delay cells in place, which moves the input windows below
(``runs/eco2.rst``). The clock arrivals and power of 1.2's whole sign-off and region report lie within 1 ps
and 0.1 mW of those given here. Figures marked (est.) rest on the kit's typical-only SRAM views or on the
specification's power per macro.

Views
-----

=====================================  ===================================================================
file in ``build/handoff/``             contents
=====================================  ===================================================================
``dugong_tae.odb``                     routed database
``dugong_tae.gds``                     layout, merged with the kit's cells; the SRAM macros are LEF views
``dugong_tae.lef``                     abstract: outline, pins, obstructions
``dugong_tae_func_ss.lib``, ``_tt``,   functional timing views at SS, TT and FF, each written in a session of
``_ff``                                its own on sign-off's parasitics
``dugong_tae_shift_ss.lib``, ``_tt``,  shift timing views at SS, TT and FF, written the same way, with
``_ff``                                scan_clk as their clock
``dugong_tae.v``                       routed netlist with scan
``dugong_tae.spef``                    sign-off's extracted parasitics of the routed block
``dugong_tae_func.sdc``,               the block's constraints in the functional and shift modes
``dugong_tae_shift.sdc``
=====================================  ===================================================================

The timing views are written from each mode's constraints without the port drivers, so that the
driver of the clock port is not counted into every arc. The functional views have clk_ch and hclk as
clock pins and the shift views scan_clk; in shift, scan_en and test_mode are held high, so they have no
arcs, and no view times a change of scan_en. The hand-off functional SDC names the reference register of each mean
clock arrival (``-reference_pin``) in place of the sign-off helper that the project's own constraints
call, so it loads with the hand-off netlist and the kit's Liberty alone. ``make handoff-check`` reads
every view back. Its port slacks from the Liberty views lie within 1.2 ps of sign-off's for each
interface at SS, TT and FF.

Port windows
------------

Release 1.2's worst slack of each input, from the path classes on the parasitics of ECO 2's whole
sign-off (``runs/eco2.rst``), in ps. Setup is at SS in the functional mode and hold at FF in both modes,
against the budgets of the constraints with the uncertainty of the limits.

============  =========  =========  =========  ===============================================
input         setup SS   hold FF    hold FF    note
                         func       shift
============  =========  =========  =========  ===============================================
det_valid     +156.6     +12.8      +10.3      1.1: setup +37.7, hold +35.5
det_dec       +152.4     +16.1      +13.6      1.1: setup +11.9, hold +42.8
det_surv      +149.7     +12.7      +10.2      1.1: setup +6.8, hold +35.5
det_best      +151.2     +12.7      +10.2      1.1: setup +11.0, hold +34.5
eq_raw0       +10.0      +159.9     +6.5       unchanged
eq_raw1       +8.4       +161.3     +7.8       unchanged
eq_y          +10.4      +161.8     +8.4       unchanged
sec_gate      +9.9       +159.8     +6.4       1.1: setup +25.5, shift hold +2.4
sec_strobe    +14.1      +160.8     +7.4       1.1: setup +24.7, shift hold +4.9
============  =========  =========  =========  ===============================================

Every input keeps at least +6 ps of hold at FF in both modes, the margin that the block keeps for flat
timing at the chip level; sign-off reads sec_gate's shift hold as +6.26 ps and eq_raw1's setup as +8.14 ps. The outputs keep release 1.1's windows: det_tgt +35.8 ps of setup and eq_coef
+281 ps at SS.

1.125 GHz grade
---------------

The 1.125 GHz grade is the same block, with release 1.2's function, implemented anew for a clk_ch period of
889 ps. It shares the outline and every pin with release 1.2: the die is 118.368 x 177.120 um, and each of
the 455 pins has 1.2's layer, shape and place, which ``make grade-checks`` confirms against 1.2's routed DEF
(``checks/pins.py``). A chip can therefore take either grade with one abstract and one floorplan. Its views
are built beside 1.2's by ``make handoff``, in ``build/handoff_1125/``, with the same files, its own trunk
plan and region report, and constraints at 889 ps; the detector budget is 578 ps in and out (65% of the
period), the other budgets are 1.x's. The grade also carries 476 spare cells in seven clusters for a later
metal-only fix (``runs/grade_1125_spares.csv``).

The grade's worst slack of each input, from the path classes on the parasitics of its whole sign-off
(``runs/grade_1125.rst``), in ps:

============  =========  =========  =========
input         setup SS   hold FF    hold FF
                         func       shift
============  =========  =========  =========
det_valid     +72.1      +36.2      +33.4
det_dec       +72.2      +36.2      +33.4
det_surv      +56.3      +35.0      +32.3
det_best      +71.1      +36.9      +34.1
eq_raw0       +11.8      +162.1     +12.4
eq_raw1       +5.5       +162.9     +13.2
eq_y          +11.0      +164.4     +14.7
sec_gate      +2.8       +156.2     +6.5
sec_strobe    +4.8       +162.2     +12.5
============  =========  =========  =========

Every input keeps at least +6 ps of hold at FF in both modes. The outputs keep det_tgt +32.5 ps of setup
and eq_coef +266 ps at SS. The grade's clocks come earlier than 1.2's, since its trees use SLVT buffers:

======================================  =========  =========
clock figure, 1.125 GHz grade           SS         FF
======================================  =========  =========
clk_ch mean arrival at the registers    247 ps     159 ps
hclk mean arrival at the registers      121 ps     73 ps
scan_clk mean arrival, shift            249 ps     159 ps
detector-port registers (early branch)  116 ps     75 ps
======================================  =========  =========

At the workload and 889 ps the grade takes 106.7 mW (est.), 65.0 mW of it in the macros, and its static
drop inside the block is 15.0 mV, 2.14% of the supply (est.), which leaves the grid above 0.86% at the
block's pins. The standard cells idle at 7.9% of full load (2.79 mW), against 5.4% in 1.2, mostly the
leakage of the SLVT hold chains on the equalizer and sector inputs. The chains are 16 as in 1.2 (chains 0
to 14 of 480 or 481 flops, chain 15 of 246), with u_ctrl.grad_fresh scanned.

Release 2.1 of the grade changes two clock-gate enables of the control group in metal only (review row
G11). It keeps 2.0's cells, places, pins, clock trees and every mask from V3 up, and its GDS differs from
2.0's on M1, V1, M2, V2 and M3 alone (``runs/eco3_masks.csv``). ``make handoff`` builds its views in
``build/handoff_2_1/``, with the abstract's pins checked equal to 2.0's and the mask list read back. Its
port slacks, clock arrivals, power and drop are 2.0's within 0.1 ps and 0.1 mW, except sec_gate's setup at
SS (+2.5 ps against +2.6 ps in sign-off), so the figures above hold for both (``runs/eco3.rst``).

Release 2.2 of the grade is ECO 4 on 2.1, with no change of function: threshold swaps, closing-ECO pads and
hold chain stages removed and the ungated clock leaves resized (``runs/eco4.rst``). It keeps the outline,
pins and every limit, while its cells, base layers and M1 to M7 differ from 2.1's (``runs/eco4_masks.csv``).
``make handoff`` builds its views in ``build/handoff_2_2/``, with the abstract's pins checked equal to 2.0's.
Its inputs keep, in ps:

============  =========  =========  =========
input         setup SS   hold FF    hold FF
                         func       shift
============  =========  =========  =========
det_valid     +85.2      +25.8      +23.1
det_dec       +91.4      +24.2      +21.4
det_surv      +81.9      +21.2      +18.4
det_best      +84.2      +20.4      +17.7
eq_raw0       +5.5       +159.0     +11.9
eq_raw1       +6.1       +156.4     +9.2
eq_y          +5.6       +156.1     +9.0
sec_gate      +4.4       +156.9     +9.8
sec_strobe    +6.8       +157.7     +10.5
============  =========  =========  =========

The outputs keep det_tgt +17.9 ps of setup and eq_coef +270 ps at SS. The clk_ch mean arrival at the
registers is 243 ps at SS and 156 ps at FF, hclk's 121 and 73 ps, scan_clk's in shift 245 and 156 ps, and
the detector-port registers come at 120 ps at SS. At the workload the block takes 105.4 mW (est.), its
standard cells idle at 5.7% of full load (1.90 mW), and the static drop is 2.14% (est.), as in 2.1. Hold
inside the block is +7.0 ps in shift and +9.0 ps in func at FF, so a chip that keeps 6 ps for flat timing
has about 1 ps left in shift.

Release 2.3 of the grade is ECO 5 on 2.2 in all layers (``runs/eco5.rst``, review row G8). An AO22 beside
each of the gradient array's 352 history registers holds it unless the step is new. For software, the one
change is that equalizer adaptation (CTRL 0x3) is specified across a close: the held steps taken when the
next window opens get the equalizer and target gradients of the same steps in one open window, where 1.0
to 2.2 leave their equalizer gradients unspecified. Registers, fields, reset values and ports are 2.2's.
2.3 keeps the outline, pins, clock tree nets and sinks and every limit, while its cells, base layers and
metals differ from 2.2's (``runs/eco5_masks.csv``). ``make handoff`` builds its views in
``build/handoff_2_3/``, with the abstract's pins checked equal to 2.0's. Its inputs keep, in ps:

============  =========  =========  =========
input         setup SS   hold FF    hold FF
                         func       shift
============  =========  =========  =========
det_valid     +85.2      +25.8      +23.1
det_dec       +91.4      +24.2      +21.4
det_surv      +81.9      +21.2      +18.4
det_best      +84.2      +20.4      +17.7
eq_raw0       +5.0       +159.0     +11.8
eq_raw1       +5.6       +156.3     +9.2
eq_y          +5.3       +156.0     +8.8
sec_gate      +3.5       +157.1     +9.9
sec_strobe    +6.1       +157.8     +10.6
============  =========  =========  =========

The outputs keep det_tgt +17.9 ps of setup and eq_coef +247 ps at SS. The clock arrivals are 2.2's: clk_ch
at 243 ps at SS and 156 ps at FF, hclk at 121 and 73 ps, scan_clk in shift at 245 and 156 ps. At the
workload the block takes 105.6 mW (est.), its standard cells idle at 5.7% of full load (1.90 mW), and the
static drop is 2.14% (est.). Hold inside the block is +7.0 ps in shift and +9.0 ps in func at FF, as in 2.2.
The figures come from 2.3's sign-off and ``make eco5-checks`` on its parasitics (layout of commit fd123f2).

Release 2.4 of the grade is a new layout of the grade's flow, in 2.0's outline and with its pins, on
sources that mend three faults of 2.3 (``runs/rel24.rst``). For software: a STATS_CLEAR_ALL that clk_ch has
taken clears all 512 contexts when hresetn falls, and ch_ready waits for it; a sector whose every step
meets an update starts no second update, so the strobe loads the set of the sector before; and with CTRL
0x3 the target gradient holds an energy term, with which equalizer and target adapted together keep the
error rate near its lowest at THR_GRAD 600, while from about 850 up it climbs back on some channels
(review row W5, mended in 2.5). CTRL 0x1 and 0x2 adapt as in 2.3, and registers, fields, reset values and
ports are 2.3's. ``make handoff`` builds its views in ``build/handoff_2_4/``, but their read-back does not yet agree
with sign-off (up to 5.5 ps optimistic at the equalizer ports), so the table below, from sign-off's
parasitics, is the reference. Its inputs keep, in ps:

============  =========  =========  =========
input         setup SS   hold FF    hold FF
                         func       shift
============  =========  =========  =========
det_valid     +69.0      +39.1      +36.4
det_dec       +71.8      +36.5      +33.7
det_surv      +37.4      +36.1      +33.4
det_best      +62.4      +36.2      +33.4
eq_raw0       +12.4      +161.1     +10.0
eq_raw1       +5.4       +169.9     +18.8
eq_y          +0.2       +163.0     +11.8
sec_gate      +9.6       +163.5     +12.3
sec_strobe    +9.8       +163.4     +12.2
============  =========  =========  =========

eq_y is sign-off's figure; the path classes read it at -0.7 ps. The outputs keep det_tgt +40.0 ps of setup
and eq_coef +274 ps at SS. clk_ch arrives at 248 ps at SS and 160 ps at FF, hclk at 102 and 60 ps, and
scan_clk in shift at 250 and 160 ps. At the workload the block takes 106.4 mW (est.), its standard cells idle
at 7.0% of full load (2.44 mW), and the static drop is 2.14% (est.). Hold inside the block is +13.0 ps in
shift and +15.0 ps in func at FF. The figures come from 2.4's sign-off and ``make rel24-checks`` on its
parasitics (layout of commit 045f5b6).

Release 2.5 of the grade is a new layout of the same kind on sources that mend the joint update of
CTRL 0x3 (``runs/rel25.rst``). For software: with CTRL 0x3 the update takes from each total its
coefficient's departure from the reset value, scaled with the sector's weight sum, so equalizer and target
adapted together keep the error rate near its lowest in the closed loops at THR_GRAD 300 to 2047 and
TGT_MAIN 38 to 64 (plan, Update). CTRL 0x1 and 0x2 adapt as in 2.4, and registers, fields, reset values,
ports and the update's timing are 2.4's. ``make handoff`` builds its views in ``build/handoff_2_5/``; they
were not built for this release. Its inputs keep, in ps, from the path classes on sign-off's parasitics:

============  =========  =========  =========
input         setup SS   hold FF    hold FF
                         func       shift
============  =========  =========  =========
det_valid     +57.9      +37.9      +35.1
det_dec       +34.5      +39.2      +36.4
det_surv      +25.6      +13.0      +10.3
det_best      +34.4      +13.9      +11.1
eq_raw0       +9.3       +156.3     +3.0
eq_raw1       +8.8       +164.4     +11.1
eq_y          +9.5       +157.5     +4.1
sec_gate      +8.3       +154.7     +1.3
sec_strobe    +9.9       +154.8     +1.4
============  =========  =========  =========

Sign-off reads sec_gate's setup at +8.0 ps and its shift hold at +1.2 ps. The outputs keep det_tgt +28.1
ps of setup and eq_coef +218.2 ps at SS. At the workload the block takes 106.1 mW (est.), its standard
cells idle at 7.8% of full load (2.71 mW), and the static drop is 2.14% (est.). Hold inside the block is
+14.2 ps in shift and +15.6 ps in func at FF. The figures come from 2.5's sign-off and ``make
rel25-checks`` on its parasitics (layout of commit eb0cf26, sign-off of commit ebdfebe).

Placement and routing
---------------------

The block is a rectangle of 118.368 x 177.120 um. Its pins sit on the edges that face the units it
serves: the detector on the east, the equalizer on the west, the sector strobes, the AHB-Lite port and
the resets on the south, and the clocks and scan ports at the middle of the north edge. The eq_raw* and
eq_y pins beside the alignment macros are on M6, and the other signal pins on M4 to M7.

Signals are routed on M2 to M7, and M1 only reaches the cells' pins. M8 and M9 carry the supply grid.
The abstract lists the block's own shapes on M1 to M9 as obstructions, shape by shape, so a route over
the block can only pass between them.

Supplies and IR drop
--------------------

VDD and VSS are the block's M9 straps (10 pin shapes of VDD, 11 of VSS), which the chip grid must reach
from above. With ideal supplies at those pins and the workload's power, the static drop inside the block
is 14.2 mV, 2.03% of the supply (est.). That is two thirds of the specification's 3% a rail, which the
block and the chip grid share, so the grid above may drop at most 0.97% at the block's pins.

Clocks
------

======================================  =========  =========  ===============================================
clock figure                            SS         FF         note
======================================  =========  =========  ===============================================
clk_ch mean arrival at the registers    262 ps     163 ps     the eq_* and sec_* budgets count from it
hclk mean arrival at the registers      106 ps     62 ps      the h* budgets count from it
scan_clk mean arrival, shift            264 ps     163 ps     the shift budgets count from the pin
detector-port registers (early branch)  127 ps     78 ps      the det_* budgets count from the pin
======================================  =========  =========  ===============================================

The detector-port registers are clocked early on their own branch, so the detector budgets (610 ps in
and out from the clock at the pin) hold when the detector's clock pin and clk_ch's pin share one source
without skew. The clock pins load their drivers with 0.71 fF (clk_ch), 4.86 fF (hclk) and 2.42 fF
(scan_clk) in the SS view. clk_ch and hclk are asynchronous, and every crossing between them is inside
the block. scan_clk reaches both trees only in the shift mode (test_mode high).

Resets
------

rst_ch_n may be asserted and released at any time, and it is synchronized inside the block. hresetn
must be released synchronously to hclk, as AHB-Lite requires. Either reset may be applied alone, and
the interface document gives what each does. No transfer is accepted while the logic behind the port is
in reset.

Channel controller
------------------

The channel controller must keep the sector timing rules of the plan (sector timing): sec_gate rises at
least 16 clk_ch cycles before the first sample of a sector and falls at least 8 after the last, two
sectors are at least 40 cycles apart, and a strobe that loads a sector's update comes at least 160 cycles
after its last in-sector step. The interface document gives the outcomes when the rules are broken.

Test
----

Shift mode holds test_mode and scan_en high and clocks scan_clk at up to 100 MHz. The 16 chains are
stitched by placement: chains 0 to 14 hold the clk_ch registers (480 flops each, 481 in chains 7 and
14) and chain 15 the hclk ones (246). The kit's scan flop has only an inverting output, which feeds the
next flop, so a bit that passes a chain is inverted once for each flop of it.

Power
-----

=============================================  ==========  ====================================
condition                                      power       source
=============================================  ==========  ====================================
workload at full rate, whole block (est.)      98.1 mW     sign-off power, at TT
of which the nine SRAM macros (est.)           61.5 mW     the SRAM views
standard cells, full load                      30.4 mW     region report, at SS
standard cells, idle between sectors           1.64 mW     region report, at SS (5.4%)
=============================================  ==========  ====================================

The idle figure counts the standard cells only, since the SRAM views give no idle power.

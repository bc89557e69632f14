Release 2.5: the joint update's departure from the reset set, in a new layout
=============================================================================

Release 2.5 mends the joint update of CTRL 0x3, which 2.4 held only at low thresholds, and is laid out
anew with the grade's flow, in 2.0's outline and with its pins and limits. The sources are 2.4's with the
patches in ``eco/rel25/`` (RTL, model, bench and design list), and the model of the patched copy writes
every test case of 2.5.

The mend
--------

===============================  ==============================================  ==============================================
fault                            cause                                           mend
===============================  ==============================================  ==============================================
CTRL 0x3 climbs back to about    with most events weighted near 255 the update   with both adaptations on, the update takes
45% errors from THR_GRAD about   climbs the margin's mean, which grows with the  from each total (c - r) D, the departure of
850                              energy of the response that equalizer and       its coefficient from the reset value, with D
                                 target build together; 2.4's energy term        between 4 and 8 times the sector's weight sum
                                 bounds the target for a given equalizer, but    W, for the equalizer taps as for the target's,
                                 nothing bounds the equalizer, which the target  where it replaces 2.4's energy term
                                 follows
===============================  ==============================================  ==============================================

In 2.4's loop at THR_GRAD 1200 the error rate falls to 0, then the taps past the cursor and g3, g4 walk
negative together while the equalized samples clip more and more often, and the detector loses the data
(47% errors over the last ten of 280 sectors, ``loop24_1200`` of ``make rel25-loop``). At THR_GRAD 600 the
same walk is slower and the weights fall off before the samples clip. 2.4's energy term scales with each
event's weight, as the margin's derivative does, so it holds the target against its own growth; the
equalizer had no such term, and for any target with energy past the cursor its gradient pushes the response
along that target without bound. A term of the same kind on the equalizer's departure from its reset set
closes that direction.

Summed over a sector, a term -k (c - r) in each event's gradient is -k (c - r) W, so the update applies it
once, with W accumulated beside the gradients. D rounds k W to a power of two (k between 4 and 8), so the
product is a shift. The target's departure from its reset value 0 is 2.4's energy term in the same form,
so the target lanes lose their two energy terms and the array its 32 target registers.

How the term was chosen
-----------------------

A scratch study of the issue's loop, before the model was changed, tried: energy terms that grow with the
event's bit count n (-(2n + 2), -(2n + 4), -3n, -4n and -6n times g_i) and the target's self term taken
out of its gradient (whole or half), each of which failed at THR_GRAD 1200 or 2047 on three or four of four
seeds; a leak of the whole equalizer set in each event (-c/4 and -c/2), which failed on two seeds or
levelled at up to 0.4% errors, and from -c up pulled the cursor to 0 and lost the data; and the departure
from the reset set in each event, which held at THR_GRAD 600 to 2047 with -c, -2c and -4c and at 300 to
2047 for 700 sectors with -2c and -4c, while -2c failed on one or two seeds at TGT_SHIFT 22 where -4c held.
Four variants of the model took the departure in the update: exact (4 W) with the target's term, rounded to
a power of two (D from 4 W to 8 W) with and without it, and rounded from 2 W to 4 W without it. Each held on
the 32 loops of the grid below; the first three also held at TGT_SHIFT 22 with EQ_SHIFT 24 and 26 (32 loops
each), and the first two at noise 10 (8 loops each). Those scripts and variants were not kept.

``model/loop_study.py`` of the patched copy runs the issue's loop with the models of 2.4 and 2.5 over a grid
of settings. Each cell gives how many of four seeds (channel offsets 1 to 4) hold (no ten sectors after the
lowest ten above twice their rate plus 0.1%) and the highest ten-sector error rate after the lowest, for
280 sectors:

======================================  ===========================  ===========================
CTRL 0x3, TGT_MAIN 40 unless given      2.4, 10 / 12 taps            2.5, 10 / 12 taps
======================================  ===========================  ===========================
THR_GRAD 600                            4, 4 (0.006%, 0%)            4, 4 (0%, 0%)
THR_GRAD 855                            3, 4 (0.16%, 0.002%)         4, 4 (0%, 0.002%)
THR_GRAD 855, TGT_MAIN 38               2, 4 (1.67%, 0.004%)         4, 4 (0.002%, 0.002%)
THR_GRAD 1200                           1, 1 (47.0%, 48.6%)          4, 4 (0%, 0.002%)
THR_GRAD 2047                           1, 0 (48.4%, 54.0%)          4, 4 (0%, 0.002%)
======================================  ===========================  ===========================

2.5 also held on every other loop that the study ran (``build/rel25/study/``): THR_GRAD 855, 1200 and 2047
at TGT_MAIN 48 and 64 (24 loops, 0%); TGT_SHIFT 22 and 24 with EQ_SHIFT 24 and 26 at THR_GRAD 600, 1200 and
2047 (96 loops, at most 0.008%); noise 4 and 10 at THR_GRAD 300 to 2047 at 10 taps (32 loops, at most
0.024% at noise 10); THR_GRAD 600 and 1200 for 700 sectors (16
loops, 0%); and CTRL 0x1 and 0x2 alone at THR_GRAD 1200 and 2047 (32 loops, at most 0.022% and 0%). The
runs were::

   python3 build/rel25/src/model/loop_study.py --model build/rel25/src/model --model build/rel24/src/model
   ... --thr-grad 855 --tgt-main 38 (both models)
   ... --ctrl 1,2 --thr-grad 1200,2047
   ... --tgt-shift 22,24 --eq-shift 24,26 --thr-grad 600,1200,2047
   ... --tgt-main 48,64 --thr-grad 855,1200,2047
   ... --thr-grad 300,600,1200,2047 --noise 4,10 --taps 10
   ... --thr-grad 600,1200 --sectors 700

Each adaptation alone is bit for bit 2.4's, since the departure is taken only while both run (model test
``test_joint_update_takes_the_departure_from_reset``).

Area and the first two forms
----------------------------

The first form of the mend put -4 (c - r) into each event's equalizer gradient, as a thirteenth term of
each lane's window sum, with the sector's set in 260 registers that the array loaded with the sector's first
step. Its layout (sources of commit d92c988) gave SIGNOFF PASS with 28 checks passed, but the block check
of utilization failed: 59.2% of the core at placement (cells 8,078.1 um2), against the window of 52 to 58%
and 2.4's 57.3% (7,720.7 um2). The twenty lanes' wider sums and products and the registers had added 367
um2. The second form took -4 (c - r) W in the update with an exact product of 11 by 25 bits, and W held in
the update unit: its placement gave 58.5% (7,946.5 um2), with -72.6 ps at placement on the lanes' weight
register, whose fan-out it had raised. The third, taken, rounds 4 W to a power of two, moves the target's
energy term into the same rule, accumulates W at the event stage and holds it in the array while the update
runs: synthesis gives 46,581 cells and 10,213.1 um2 (2.4: 47,030 and 10,237.8), and placement 57.2%
(7,689.9 um2). The first two layouts' figures are in the run table.

Layout
------

2.4's routed database was not changed by ECO: the mend replaces the target lanes' adder trees and adds a
shifter, a subtractor and the weight sum in the update and the array, and 2.4's own trial ECO of a change of
that kind left 33,388 violations (``rel24.rst``). So 2.5 is a new run of the grade's flow: ``make rel25``
(synthesis to GDS), ``make rel25-eco`` (port plan on sign-off's parasitics of the routed layout, the
closing ECO) and ``make rel25-slew`` (slew repairs from sign-off's electrical check of that layout).

==================================  =========  =========  =========  =========
stage (flow's extraction)           setup SS   hold FF    hold FF    DRC
                                    func       func       shift
==================================  =========  =========  =========  =========
2.4, routed                         +3.7 ps    +10.3 ps   +8.3 ps    0
2.5, routed                         +0.3 ps    +15.6 ps   +7.5 ps    0
2.5, closing ECO (403 hold cells)   +1.7 ps    +15.7 ps   +13.7 ps   0
==================================  =========  =========  =========  =========

The routed layout's worst setup is the detector input det_surv[12] in the flow's timer, which sign-off reads
at +25.6 ps. Sign-off's electrical check of the closing ECO's layout found no pin over the slew limit, so the
slew stage resized no driver and ``slew_final`` is the closing ECO's layout.

Sign-off
--------

``make rel25-signoff SIGNOFF_FLAGS=--record`` on the slew stage's layout (sources of commit ebdfebe) gave
SIGNOFF PASS with 28 checks passed, and ``make rel25-checks`` passed every block check, the pins against
2.0's closing-ECO layout among them. The layout was built at commit eb0cf26; the sign-off before the bench's
``limits_tgt`` case, on the same layout, passed as well but left one mutant alive (29 of 30, a stuck
saturation bit of g4's accumulator), which that case catches. A killed restart rewrote the flow's stages
from synthesis on; they were built again, and ``slew_final.def`` and ``slew_final.v`` came out with the
same checksums as the layout signed off before.

.. code-block:: text

   PASS  design       14 of 14 items passed
   PASS  bench        17 of 17 items passed
   PASS  slack        36 of 36 items passed
   PASS  mutants      2 of 2 items passed         30 of 30 caught, control 20 of 20
   PASS  gatesim      24 of 24 items passed, 1013 s
   SIGNOFF PASS dugong_tae_1125_rel25: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   scan_shift: passed, 16 chains shift 7520 flops, lengths 484 485 ... 485 246
   gating_share: passed, 95.7 % of 7324 clk_ch flops behind the regional gates (limit 90 %)
   vt_mix: passed, SLVT 16.2 % of 56282 placed cells (limit 28 %)
   utilization: passed, 57.2 % of the core (target 54 %, window 52 to 58 %)
   idle_power: passed, standard cells idle 2.711 mW, full load 34.945 mW, 7.8 % (limit 18 %)
   pins: passed, same die, and every pin on the same layer, shape and place
   every internal path holds at least +6 ps

=====================================  ======================  ======================
figure                                 2.4                     2.5
=====================================  ======================  ======================
setup, func SS / TT / FF               +0.2 / +102.4 / +136.8  +8.0 / +96.7 / +134.2
hold, func FF / shift FF               +15.0 / +9.9            +13.0 / +1.2
hold inside the block, func / shift    +15.0 / +13.0           +15.6 / +14.2
equalizer and strobe inputs, SS        +0.2 (eq_y[0])          +8.0 sign-off, +8.3 path classes (sec_gate)
detector inputs / outputs, SS          +37.4 / +40.0           +25.6 / +28.1
power (est.), cell area                106.4 mW, 8,204 um2     106.1 mW, 8,212 um2
idle share, SLVT share                 7.0%, 15.4%             7.8%, 16.2%
static IR drop (est.)                  2.14%                   2.14%
placed cells, clk_ch flops gated       56,276, 95.7% of 7,288  56,282, 95.7% of 7,324
lines, branches covered                99.9%, 99.6%            99.7%, 99.0%
=====================================  ======================  ======================

The shift hold of +1.2 ps at FF is sec_gate's input chain; the other equalizer and strobe inputs keep 1.4 to
11.1 ps there (path classes), and the chip level must not take more than that from them.

Closed loops
------------

``make rel25-loop`` writes the issue's loop as cases of 280 sectors, checks that the model's cycle run gives
the loop's coefficients at every strobe, and replays them on the RTL, which must give the model's
coefficients at every strobe; since the RTL's outputs equal the model's at every strobe, the RTL in the
loop would see the same stimulus, so each replay stands for a closed-loop run of the RTL. The bench takes
EQ_TAPS from ``-D TB_EQ_TAPS``, so the loops at 12 taps replay on the RTL built with 12 taps.

Each loop's verdict and the replays (``make rel25-loop``, THREADS = 4, on the sources of commit eb0cf26):

.. code-block:: text

   loop25_600:      lowest 0.00000, highest after it 0.00000, held   (CTRL 0x3, THR_GRAD 600, seed 1)
   loop25_855:      lowest 0.00000, highest after it 0.00002, held   (855, TGT_MAIN 38)
   loop25_1200:     lowest 0.00000, highest after it 0.00000, held
   loop25_2047:     lowest 0.00000, highest after it 0.00000, held
   loop25_855_s3:   lowest 0.00000, highest after it 0.00000, held   (seed 3, TGT_MAIN 38)
   loop25_1200_s3:  lowest 0.00000, highest after it 0.00000, held
   loop25_2047_s3:  lowest 0.00000, highest after it 0.00000, held
   loop25_1200_t12: lowest 0.00000, highest after it 0.00000, held   (12 taps)
   loop25_2047_t12: lowest 0.00000, highest after it 0.00000, held   (12 taps)
   loop25_c1_1200:  lowest 0.00002, highest after it 0.00016, held   (CTRL 0x1)
   loop25_c2_2047:  lowest 0.00000, highest after it 0.00000, held   (CTRL 0x2)
   loop24_1200:     lowest 0.00000, highest after it 0.46998, climbed back (2.4's model)

   loop25_600 on the RTL of build/rel25/src: passed, passed expected
   loop25_855 on the RTL of build/rel25/src: passed, passed expected
   loop25_1200 on the RTL of build/rel25/src: passed, passed expected
   loop25_2047 on the RTL of build/rel25/src: passed, passed expected
   loop25_1200_s3 on the RTL of build/rel25/src: passed, passed expected
   loop25_2047_t12 on the RTL of build/rel25/src: passed, passed expected
   loop24_1200 on the RTL of build/rel24/src: passed, passed expected
   loop25_1200 on the RTL of build/rel24/src: FAILED, 566 errors, FAILED expected

At sector 279, 2.5's loop at THR_GRAD 1200 ends with g1 to g4 = 11, 6, -1, -3 and reader 0's taps CUR - 2 to
CUR + 2 = 0, 0, 130, -1, -5, and 2.4's with 2, -1, 1, -3 and -60, -58, 91, -136, -175 at 47.2% errors in that
sector. The bench's settings test, whose closed loop at THR_GRAD 1200 (12 sectors) the 2.5 model wrote,
fails on 2.4's RTL (``make rel25-faults-24``):

.. code-block:: text

   settings on 2.4's RTL: BENCH FAIL: 46 errors, 0 of them port rules
   case loop_thr: FAILED, 30 errors

Not shown or open
-----------------

* The RTL loops are replays of the model's loops, not loops closed around the simulator. Six of the nine
  2.5 loops replay on the RTL; the study's other loops ran in the model only.
* The loops use the issue's channel family and noise 4 to 10; D rounds the weight sum to a power of two, so
  the departure's strength varies by up to two between sectors of different weight.
* 2.4's layout is no longer rebuilt by ``make signoff``. Its targets run at commit e54a125.

Release 2.4: three function mends in a new layout
==================================================

Release 2.4 mends three faults of 2.3's function and is laid out anew with the grade's flow, in 2.0's
outline and with its pins and limits. The sources are 2.3's with the patches in ``eco/rel24/`` (RTL, model,
bench and design list), and the model of the patched copy writes every test case of 2.4.

The mends
---------

==============================  ==============================================  ==============================================
fault                           cause                                           mend
==============================  ==============================================  ==============================================
hresetn cuts a STATS_CLEAR_ALL  the executor went on to the next context only   the executor runs a command that it has taken
that clk_ch has started         while the synchronized request was high, and    to its end whatever the request does, in the
                                its start state dropped a command whose         start state and in the clear's loop; the
                                request fell there                              acknowledge alone still follows the request
a sector whose steps all meet   the sector end came from the in-sector flags    three flags beside the in-sector flags carry
the update's last four cycles   alone, and the update unit starts on a sector   whether the sector had a step taken while no
starts a second update          end that finds it idle                          update ran, and only such a sector ends
CTRL 0x3 drifts to about 20%    the margin rises along a direction in which     each event's target gradient takes -4 g_i
errors after 130 sectors        the target takes larger path distances, the     while both adaptations run, the derivative of
                                equalizer follows and its noise grows           ``m - 2 (g1^2 + ... + g4^2)``, which bounds
                                                                                the target's energy
==============================  ==============================================  ==============================================

The third mend was chosen from a study of the issue's closed loop in the model (channel of two readers with
noise 6, the equalizer and a 16-state detector driven by the block's coefficients, 2,500 steps a sector,
280 sectors, four seeds, 10 and 12 taps). The numpy form of the loop was checked bit for bit against the
model's extraction, weight, gradient, accumulation and update. Mean error rate of the last ten sectors:

=============================================  ==================  =========================================
joint update (CTRL 0x3)                        10 taps, 4 seeds    note
=============================================  ==================  =========================================
as specified in 2.3                            20.5 to 23.5%       12 taps: 22.0 to 26.7%
target takes the ML path's term only           0 to 18.5%          3 of 4 seeds drift
equalizer by sign of e_ml                      0 to 0.46%          2 seeds still drift slowly
sum of g1 to g4 held                           0.05 to 0.50%       3 of 4 exceed twice the lowest
leak of g_i by g_i >>> 4 in the update         0 to 0.01%          fails at TGT_SHIFT 22 and 24 on a seed
equalizer and target alternate by sector       0.64 to 2.15%       drifts
energy term -2 g_i per event                   0 to 0.38%          2 seeds exceed late
energy term -4 g_i per event (chosen)          0 to 0.004%         holds at 10 and 12 taps, TGT_SHIFT 22 to 24
energy term -8 g_i per event                   0 to 0.09%          biased, worse at noise 10
=============================================  ==================  =========================================

Along the joint direction the equalizer keeps y close to the target's rebuild, so e_ml is noise, and each
event's target term has an expectation of about +2 n g_i, where n counts the differing bits. The target
then grows in proportion to itself. The energy term, taken inside each event's weighted sum, gives
-λ g_i with λ = 4 above that feedback, and it scales with the events as the margin's derivative does, which
the leak in the update does not. In hardware it is two more terms of -2 g_i in each of the four target
lanes, with the sector's target taken from the extractor into 32 new registers with the sector's first
step. The update unit is unchanged, so CTRL 0x1 and 0x2 are bit for bit 2.3's.

The ECO that was not taken
--------------------------

The mends were first put on 2.3's routed database as an ECO in all layers: the cones of the 197 changed
registers taken from the synthesis of the 2.4 RTL, 35 new scan flops stitched after their neighbours, dead
gates removed and the new cells legalized with every standing cell locked. Four target lanes' window sums
are adder trees of 26 terms, so the cones held 3,681 cells. The run added 3,716 cells and removed 3,328,
read setup at the lanes' ``sum_q`` from -30 to -450 ps before routing, and the router left 33,388
violations after two rounds, after which the flow's extraction refused the layout (3,233 faults). The
change is too large for an ECO, so 2.4 is a new layout. The scripts of that trial were not kept.

Layout
------

``make rel24`` runs the grade's stages, settings and constraints on the 2.4 sources, ``make rel24-eco`` the
grade's closing ECO (port plan on sign-off's parasitics of the routed layout, hold chains of the
equalizer and sector inputs, last repairs), and ``make rel24-slew`` the slew repairs below.

=================================  =========  =========  =========  =========
stage (flow's extraction)          setup SS   hold FF    hold FF    DRC
                                   func       func       shift
=================================  =========  =========  =========  =========
2.0, routed                        +1.6 ps    +12.9 ps   +1.6 ps    0
2.4, routed                        +3.7 ps    +10.3 ps   +8.3 ps    0
2.4, closing ECO (343 hold cells)  +3.7 ps    +15.8 ps   +14.8 ps   0
=================================  =========  =========  =========  =========

The first whole sign-off of the closing ECO's layout (sources of commit c4b9e01) failed two checks:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 60 s
           fail bench/runs: 14 runs (at most 12)
   FAIL  electrical   11 of 13 items passed, 164 s
           fail slew/func/SS: 4 pins over; worst u_extract.comp_bits_s1[18]$_DFF_P_/SE 0.3222 ns (at most 0.32)
   SIGNOFF FAIL dugong_tae_1125_rel24 (not signed off): 26 passed; failed: design, electrical

The two new bench tests now run inside ``reset_h`` (the clear cut by hresetn, after its own cases) and
``closed`` (the four sectors-meeting-an-update cases, which need the same closed-region commands), and the
modes ``reset_clear`` and ``met_sectors`` stay for ``make rel24-faults-23``. The four scan enable pins hang
from one INVx2 that the closing ECO's routing had moved a wire beside. Repairing slews with a 5% margin on
sign-off's parasitics changed nothing, since the flow's timer reads these pins under the limit, so
``flow/eco_slew.tcl`` takes the pins from sign-off's own slew report of that layout and gives each driver
the next drive strength: ``rebuffer723`` INVx2 to INVx3, placed with every other cell locked and its nets
routed again.

Sign-off
--------

``make rel24-signoff SIGNOFF_FLAGS=--record`` on the slew-repaired layout (sources and scripts of commit
045f5b6, record 1b30d86) gave SIGNOFF PASS with 28 checks passed, and ``make rel24-checks`` passed every
block check but the pins, which first could not run for want of 1.2's layout on this machine; against
2.0's layout, which the grade's build makes, the pins are the same (commit 1b30d86).

.. code-block:: text

   PASS  design       14 of 14 items passed, 102 s
   PASS  bench        17 of 17 items passed, 178 s
   PASS  electrical   13 of 13 items passed, 205 s
   PASS  slack        36 of 36 items passed, 209 s
   PASS  mutants      2 of 2 items passed, 799 s
   PASS  rtl          7 of 7 items passed, 893 s
   PASS  gatesim      24 of 24 items passed, 1431 s
   SIGNOFF PASS dugong_tae_1125_rel24: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   scan_shift: passed, 16 chains shift 7484 flops, lengths 482 483 482 483 482 483 482 483 482 483 482 483 482 483 483 246
   gating_share: passed, 95.7 % of 7288 clk_ch flops behind the regional gates (limit 90 %)
   vt_mix: passed, SLVT 15.4 % of 56276 placed cells (limit 28 %)
   utilization: passed, 57.3 % of the core (target 54 %, window 52 to 58 %)
   idle_power: passed, standard cells idle 2.442 mW, full load 34.955 mW, 7.0 % (limit 18 %)
   pins: passed, same die, and every pin on the same layer, shape and place
   every internal path holds at least +6 ps

=====================================  ======================  ======================
figure                                 2.3 (ECO 5)             2.4
=====================================  ======================  ======================
setup, func SS / TT / FF               +3.5 / +91.2 / +132.9   +0.2 / +102.4 / +136.8
hold, func FF / shift FF               +9.0 / +7.0             +15.0 / +9.9
hold inside the block, func / shift    +9.0 / +7.0             +15.0 / +13.0
equalizer and strobe inputs, SS        +3.5 (sec_gate)         +0.2 sign-off, -0.7 path classes (eq_y[0])
detector inputs / outputs, SS          +81.9 / +17.9           +37.4 / +40.0
clk_ch port registers from mean        22.2 ps                 33.7 ps (limit 44.45)
power (est.), cell area                105.6 mW, 8,121 um2     106.4 mW, 8,204 um2
idle share, SLVT share                 5.7%, 6.9%              7.0%, 15.4%
static IR drop (est.)                  2.14%                   2.14%
placed cells, clk_ch flops gated       55,322, 95.6%           56,276, 95.7% of 7,288
=====================================  ======================  ======================

The input path of eq_y[0] is a chain of 24 BUFx12f stages of about 15.7 ps each, which the closing ECO
set for hold in shift, and it keeps +11.8 ps of shift hold at FF. One stage less would give setup but
leave shift hold at about -4 ps, so the window is kept as it is. The path classes time that path 0.9 ps
below sign-off's timer. 2.4 no longer has 2.2's power recovery, so idle power and the SLVT share are the
grade's, well inside their limits.

Closed loops
------------

``make rel24-loop`` writes the issue's loop as cases (772,270 cycles and 280 strobes each, seed 1), checks
that the model's cycle run gives the loop's coefficients at every strobe, and replays them on the RTL, which
must give the model's coefficients at every strobe. Since the RTL's outputs equal the model's at every
strobe, the RTL in the loop would see the same stimulus, so the replay stands for a closed-loop run of the
RTL. Error rate in % for each ten sectors:

==========================  =====================================================================================
loop                        sectors 0-9, 10-19, ...
==========================  =====================================================================================
2.3, CTRL 0x3, 10 taps      0.47 0 0 0 0 0 0 0.02 0.01 0.01 0 0.05 0.27 0.64 1.24 2.61 3.98 6.72 11.64 14.97 16.37
                            17.09 18.49 18.78 18.86 20.29 21.39 21.70
2.4, CTRL 0x3, 10 taps      0.47, then 0 in every group
2.4, CTRL 0x1, 10 taps      1.94 0.53 0.20 0.10, then 0.05 to 0.10
2.4, CTRL 0x2, 10 taps      0.50, then 0 in every group
2.3, CTRL 0x3, 12 taps      0.47 0 0 0 0 0 0.01 0.02 0.01 0.01 0.01 0.10 0.34 0.70 1.33 2.65 3.88 6.28 10.99 15.08
                            16.69 18.01 19.32 19.52 20.17 21.15 22.19 22.77 (model only)
2.4, CTRL 0x3, 12 taps      0.47, then 0 in every group (model only)
==========================  =====================================================================================

At sector 279, 2.3 ends with g1 to g4 = -51, -60, -91, -72 and reader 0's taps CUR - 2 to CUR + 2 = -25, -41,
114, -196, -194, and 2.4 with -5, -29, -34, -22 and -3, -12, 128, -79, -110. The replays on the RTL:

.. code-block:: text

   loop24_c3 on the RTL of build/rel24/src: passed, passed expected
   loop24_c1 on the RTL of build/rel24/src: passed, passed expected
   loop24_c2 on the RTL of build/rel24/src: passed, passed expected
   loop23_c3 on the RTL of build/eco5/src: passed, passed expected
   loop24_c3 on the RTL of build/eco5/src: FAILED, 565 errors, FAILED expected

The new tests of the first two mends on 2.3's RTL (``make rel24-faults-23``):

.. code-block:: text

   reset_clear on 2.3's RTL: BENCH FAIL: 14 errors, 0 of them port rules
   met_sectors on 2.3's RTL: BENCH FAIL: 529 errors, 0 of them port rules

Not shown or open
-----------------

* The RTL loop is a replay of the model's loop, not a loop closed around the simulator, and it runs only
  at 10 taps, since the bench is built for 10. The loops use one seed. CTRL 0x1 levels at 0.05 to 0.10%
  with the target held at reset, where the issue saw 0.
* With CTRL 0x3, g1 still moves by about 1 every 10 sectors late in 2.4's loop, with no error. That it
  stays bounded beyond 280 sectors was seen only in the model (840 sectors, three seeds).
* The update that starts when the regions close with a sector end waiting was not driven by a sector whose
  steps all meet it, since the model refuses such steps there (review row U8). EQ_TAPS 12 is not run on
  the RTL.
* The layouts of 2.1 to 2.3 are no longer rebuilt by ``make signoff``. Their scripts run at commit
  72d3dfd.

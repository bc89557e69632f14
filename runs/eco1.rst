ECO 1: each statistics event counts once
=========================================

Release 1.0 took the step at the extractor's output into the statistics in every cycle in which the
statistics clock ran. With the tail rule broken, steps are still in flight when the regions close, and a
statistics command then kept the statistics clock running while that step waited at the extractor's
output: the command found no free cycle in its bank until the next sector window, and the step counted
again in every cycle of the wait. ECO 1 fixes this on 1.0's routed database and is released as 1.1.

Change
------

The RTL patch (``eco/eco1/rtl.patch``) makes three changes.

========================  ===================================================================================
unit                      change
========================  ===================================================================================
statistics input stage    ``in_bank`` takes a step only when the extractor's clock passed the last edge
                          (the gate wrapper's ``ran``), so a held step is taken once
statistics enable         the region stays open for the edge after the extractor's last (the extractor
                          gate's enable register, ``on_extract``), so the last step is taken at all
statistics enable         the region stays open while its input, read, add or write stage holds an event
                          (``stats_busy``), so every step that has left the extractor reaches its bank
========================  ===================================================================================

The third change answers review row E6 (``doc/design_review.rst``, Review of the statistics fix): without
it, the steps in the statistics pipeline when the region closed were lost to a clk_ch reset. The changed
registers are ``u_stats.in_bank[3:0]`` and ``u_cg_stats.en_q``. No register is added, so the scan chains
are those of 1.0.

Test
----

The ``held`` run (``eco/eco1/tb.patch``, ``eco/eco1/model.patch``, case ``tests/cases/held``) breaks the tail rule
twice, so that the step at the extractor's output and four behind it are in flight when the regions
close. After the first close, with the regions still closed, it issues STATS_READ of the held step's
context, STATS_READ of another context of the same bank, STATS_CLEAR of the first and STATS_READ of it
again, and checks each value against the model and each command's time from MAINT_CMD to maint_busy clear
against 48.3 ns (10 clk_ch cycles with the synchronizers of both directions). A window then lets the held
steps leave. After the second close, with no command before it, rst_ch_n is pulsed, and reads of both
closes' contexts check that nothing that had left the extractor was lost and that the steps still in the
extractor were dropped. STATS_CLEAR_ALL follows, bounded by 3,414.3 ns (3,587 clk_ch cycles for its 512
slots with the same synchronizer terms), then a read of 0, and a last window with no decisions leaves
every entry at 0. To keep twelve bench runs, the two delays cases now play in one run, each with its own
reset.

On the 1.0 RTL with the patched bench (``signoff run --only design,bench`` on a scratch configuration), the
run failed with::

    BENCH FAIL: STATS_READ of context 8 with the regions closed still busy after 68.3 ns, bound 48.3 ns

and the other eleven runs passed. On the patched RTL without the ``stats_busy`` term (a scratch copy) it
failed at the reset check::

    STATS_READ of context 68 with the regions closed reads count 3 sum 722 small 1, expected count 5 sum 1201 small 1

On the patched RTL every single command took 32.3 ns, STATS_CLEAR_ALL 3,396 to 3,400 ns, and the run
passed. Sign-off's gatesim check ran every bench run, the held run among them, on the patched synthesis
and on the ECO's routed netlist from three random starts and from all ones, and all passed.

Cone
----

The patched RTL is synthesized with the 1.0 script and settings (``make eco1-synth``). Synthesis of the
whole design differs from 1.0's in many places, so only the changed registers' fan-in is taken from it.
``flow/eco_cone.py`` traces each changed register's D input back to register, clock-gate and macro outputs
and ports, looking through buffers, and writes the cone as edits of the database (``cone.txt`` beside the
ECO's outputs lists it).

=========================  ===================================================================
cone                       cells
=========================  ===================================================================
gates                      16: 5 AND2x2, 1 AND4x1, 2 AND5x1, 5 INVx1, 2 NOR2x1, 1 OR4x1 (RVT)
register outputs tapped    18, among them ``u_cg_extract.ran``, ``u_cg_extract.en_q`` and the
                           statistics pipeline's valid bits
1.0 cone of the registers  14 gates, of which 6 are read by nothing else
=========================  ===================================================================

ECO stage
---------

``make eco1`` runs ``flow/eco_patch.tcl`` on 1.0's routed database with sign-off's parasitics of 1.0. It
copies the cone in, reconnects each changed register's D pin, removes the gates that no longer drive
anything, back to registers, macros and ports, and places each new cell at the mean of the cells it
joins. Hold of the changed registers is then read at FF in both modes with the standing nets on sign-off's
parasitics and the new nets without wires, which reads hold low; a delay cell goes in front of each D pin
below +30 ps. Fillers within 4 um and one row of a new cell are taken out, every standing cell is locked,
and the new cells are legalized. The wires of every net whose pins changed are destroyed and routed again
incrementally, the gaps are filled again, and the GDS is merged.

==================================  ============================================================
figure                              ECO 1
==================================  ============================================================
cells added                         20: the 16 cone gates and 4 HB4xp67 delay cells
cells removed                       6: ``_057020_``, ``_057022_`` (AND5x1), ``_057025_``,
                                    ``_089220_`` (OR4x1), ``_057026_``, ``_057027_`` (NOR2x1)
cells moved, resized                0, 0
nets rerouted (sign-off's count)    52
fillers                             228 taken out, 230 placed back in the gaps
router                              46 nets, 0 violations, 1.5 s
hold of the changed registers, FF   +11.7 to +16.2 ps before the delay cells (no wires on the
                                    new nets), +59.5 to +101.7 ps routed (flow's extraction)
==================================  ============================================================

``make eco1-equivalence`` proved the routed netlist equal to the patched RTL in the functional mode
(EQUIVALENT, 45 s). Sign-off's frozen check confirms that ports, pins, pin order, outline, clock tree and
placement are 1.0's apart from the six removed gates, and its goals bound the four figures above by what
the synthesized cone allows.

Timing before and after
-----------------------

Sign-off's worst slack, 1.0 from the release run of commit f3241bb and ECO 1 from its whole sign-off.

============================  ============  ============
check                         1.0           ECO 1
============================  ============  ============
setup, func SS                +6.74 ps      +6.74 ps
setup, shift SS               +5505.3 ps    +5505.3 ps
hold, func FF                 +10.24 ps     +10.26 ps
hold, shift FF                +2.24 ps      +2.27 ps
hold inside the block, FF     +10.2 / +6.5  +10.2 / +6.9 (func / shift, path classes)
============================  ============  ============

The worst paths are 1.0's: the det_surv inputs for setup and the sec_gate input in shift for hold.

Sign-off
--------

``signoff run signoff/dugong_tae_eco1.toml --record`` on the ECO's layout, in the work tree at commit
8974fbf with the held run of commit 775db22 (excerpt):

.. code-block:: text

   PASS  bench        17 of 17 items passed, 146 s
   PASS  coverage     3 of 3 items passed, 182 s
   PASS  mutants      2 of 2 items passed, 378 s
           note: survivor 10 (all): ...tae_clock_gate.sv:20: u_cg_align.test_en stuck at 1 at pin SE of u_cg_stats.u_icg
   PASS  frozen       7 of 7 items passed, 405 s
           note: placement: frozen.except allows 6 changes
   PASS  equiv        6 of 6 items passed, 405 s
   PASS  slack        36 of 36 items passed, 356 s
   PASS  drc          3 of 3 items passed, 1176 s
   PASS  gatesim      24 of 24 items passed, 1261 s
   PASS  rtl          7 of 7 items passed, 1500 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS dugong_tae_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The extended held run of commit 1f788d5 then passed ``--only lock,design,bench,coverage,mutants,gatesim
--record`` (lines 99.9%, branches 99.6%, mutants 29/30 and 20/20). ``make eco1-checks`` on the same
layout and sign-off's parasitics of it passed every block check:

.. code-block:: text

   reset_x: passed, 0 of 6944 output samples hold X or Z, 177 register reads
   scan_shift: passed, 16 chains shift 7448 flops, lengths 480 480 480 480 480 480 480 481 480 480 480 480 480 480 481 246
   gating_share: passed, 95.7 % of 7210 clk_ch flops behind the regional gates (limit 90 %)
   vt_mix: passed, SLVT 13.3 % of 52431 placed cells (limit 28 %)
   utilization: passed, 57.7 % of the core (target 54 %, window 52 to 58 %)
   clock_tree: passed, insertion/skew in ps: trunk 127/25, enables 127/25, u_detport 127/1, control 269/2, hclk 106/1, u_align 259/6, u_surv 267/17, u_extract 270/6, u_stats 298/20, u_grad 260/10, u_update 271/4
   idle_power: passed, standard cells idle 1.646 mW, full load 30.616 mW, 5.4 % (limit 18 %)
   every internal path holds at least +6 ps

The region report of the ECO's layout gives the statistics group 2,676 cells (2,666 in 1.0) and the control
group 1,113 (1,110), with every latency within 0.1 ps of 1.0's. The hand-off of the ECO's layout read back
as built (``runs/handoff.rst``).

Not checked
-----------

* The align and surv gate enables remain unchecked by the bench, as in 1.0.
* A clk_ch reset swept across a STATS_CLEAR is not in the bench (review row E7); the outcome is stated in
  the interface.
* Mutant survivor 10 (``u_cg_stats`` test enable stuck at 1) keeps the statistics clock running. In 1.1
  this only adds clock edges and can make a command one clk_ch cycle faster, which no port shows within
  the bench's bounds; in 1.0 the lead run caught it through the recount that 1.1 removes.
* The gradient array also takes the extractor's output without asking whether the step is new, and its
  clock runs while an update runs. Whether a held step can then be taken twice, with the tail rule broken,
  was neither worked through nor simulated. ECO 1 does not change the gradient array.

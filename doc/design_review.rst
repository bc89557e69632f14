Design review
=============

The plan was reviewed twice before design work, from the requirements and the plan alone, by working
concrete cases through it. Each row gives the failing case, its severity, the fix that the specification
now carries, and the bench run or layout run that covers it. Bench runs are ``+test=NAME`` of
tb_dugong_tae; layout runs are recorded in runs/.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A statistics clear in the free cycle between an event's read and its write is overwritten by the
       write-back; a readback then returns the value without the pending event; a bank hit every cycle
       never serves software.
     - serious
     - Readback and clear are slots of the bank's read-modify-write pipeline with the same compare and
       forwarding; bus access is posted and polled; a busy bank serves at its next free cycle or while frozen.
     - stats_rmw (prefix and suffix checks against the model's events), workload (exact final entries)
   * - R2
     - The update starts at the fall of sec_gate while up to A steps are still in the pipeline, so taps see
       different events; a strobe in a short gap copies half-written shadows.
     - serious
     - The in-sector flag travels with every step; the update starts when it falls at the gradient
       array's output; the shadow set is marked complete; an incomplete set is never loaded.
     - gaps, workload (coefficients after every strobe against the model)
   * - R3
     - With all gates closed, the sec_gate and strobe registers are never clocked and no request is served.
     - serious
     - An ungated control group holds the sec_* registers, reset registers, tail counter, enables and the
       clk_ch ends of the crossings; requests open their region's gate.
     - idle_ahb, gaps
   * - R4
     - Regions behind closed gates never see a synchronous reset, or lose it on the edge where the gate
       closes.
     - serious
     - Each region's reset is an input of its gate enable, so the region sees the reset and one edge after it.
     - reset_ch, the four-state reset check
   * - R5
     - A clk_ch reset completes a pending maintenance request with stale data, or replays it after reset;
       the configuration is lost.
     - serious
     - The clk_ch end follows the synchronized request during reset and answers with the aborted flag; the
       reset is held until hclk echoes it; the configuration is pushed again.
     - reset_ch, reset_short
   * - R6
     - Transfers right after hresetn are accepted by a port still in reset.
     - serious
     - hresetn is timed as an hclk input and taken directly by every bus register.
     - reset_h (access in the first cycle after hresetn)
   * - R7
     - The det_tgt output path fails with RVT cells or 170 ps of insertion.
     - serious
     - Detector-port group on an early LVT branch at about 130 ps; one register hop into it.
     - whole sign-off of the routed block (run record "Closure of the signed-off block"): slack in func
       at SS, TT and FF, with det_tgt's output paths (+35.7 ps at SS); the clock-tree check gives the
       early branch 127 ps
   * - R8
     - Port registers far from their clock's mean arrival fail the sign-off rule in some mode.
     - serious
     - Detector-port registers listed as clocked apart for pin timing; every other port register at the
       regions' mean; the hclk tree matched in shift.
     - whole sign-off of the routed block: the clocks check, which holds every port register but the
       listed detector group within 47 ps of the mean in both modes (port skew 34.0 ps)
   * - R9
     - The kit's macro models do not match their views.
     - minor
     - The project's own models from the LEF and Liberty pins.
     - every bench run
   * - R10
     - Three stacked 42 um macros do not fit two thirds of the west edge.
     - minor
     - The column is sized as 126 um plus halos; pins beside it use M6.
     - floorplan check script
   * - R11
     - Hold from the early detector group into the late regions needs about 140 ps at FF.
     - minor
     - Delay cells released for hold repair only.
     - whole sign-off of the routed block: hold in func at FF (+10.2 ps), and the path-class report
       (between regions +10.2 ps)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - With the update and extractor gates closed, a one-cycle strobe is captured but the load falls on an
       edge that no region sees; holding it makes det_tgt late.
     - serious
     - The strobe opens the update gate itself; a control-group register delays the load by one edge; no
       pipeline register before det_tgt (capture, enable, load, output: four edges). The extractor takes
       the new target at the next sector's first step.
     - idle_ahb (strobe with all gates closed), the det_tgt timing assertion
   * - C2
     - The delayed best state is the detector's early choice, so a trace started there follows a path the
       detector rejected, mostly at low-margin events.
     - serious
     - The ML state comes from the last four final decisions; the delayed best state only feeds a mismatch
       count.
     - delays (delays_short: early best states that never match the decisions' state in its third sector)
   * - C3
     - A strobe in a short gap changes the extractor's target while the previous sector's last steps are
       still being rebuilt.
     - serious
     - The extractor latches the target when the next sector's first in-sector step reaches it.
     - gaps
   * - C4
     - After hresetn alone an old maintenance acknowledge answers a new request, and the register file and
       the engine hold different configurations.
     - serious
     - After hresetn the hclk end waits until clk_ch reports every handshake idle for 8 hclk cycles,
       pushes the whole configuration, then sets ch_ready; clk_ch cancels a command whose request falls.
     - reset_h
   * - C5
     - A clk_ch reset makes unfinished maintenance commands look done.
     - serious
     - The acknowledge carries an aborted flag, shown as STATUS.maint_aborted.
     - reset_ch
   * - C6
     - The lead of sec_gate over the first sample is not stated, so the first steps and the first window
       are lost when the gate opens with the data.
     - serious
     - sec_gate must rise at least 16 cycles before the first sample and fall at least 8 after the last.
     - lead (exactly at the minimum lead, with events that reach the oldest samples); it fails when the
       regions open 8 or more cycles late, and the RTL has 7 cycles of slack in the lead

Review of the signed-off block
------------------------------

The routed block of commit b86b787 was reviewed against the specification and the chip level's needs.
The layout of commit e42ebd1 carries the fixes.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - The clock-tree check holds only the six regions to 80 ps of skew. The control group read 187 ps,
       because its figure mixed the enable registers on the taps with the group's own registers, and
       the detector-port group had no skew bar.
     - serious
     - The enable registers count with their gates on the trunk; the control and detector-port groups are
       held to 80 ps; each group prints its registers and macro clock pins.
     - clock-tree check (control 1.6 ps, detector port 0.9 ps) and its new demonstration
   * - L2
     - Flat timing at the chip level reads hold on paths inside the block 4 to 6 ps worse than the block
       alone, and the block kept +4.5 ps in shift at FF.
     - serious
     - Hold repair keeps 16 ps in the flow; the path-class report fails any internal path under +6 ps.
     - whole sign-off and path-class report (+6.5 ps in shift, +10.2 ps in func)
   * - L3
     - The trunk's rule asked a width that is not in the M6 and M7 width tables, so the spine was routed at
       the default width, against the comment that described it.
     - minor
     - The rule asks five times the default width, which every table holds.
     - trunk plan (0.160 um drawn), sign-off's routing and DRC
   * - L4
     - Two floorplan fixes (macro pins off the M5 tracks, no buffer on scan_clk) were made in the
       clock-tree stage, where no floorplan check sees them.
     - minor
     - Macro placement and placement make them; the floorplan check holds both.
     - floorplan check in CI, which fails the earlier placement
   * - L5
     - grad_overrun cannot be set within the rules, no run sets it, and what a broken gap does was not
       specified.
     - minor
     - The interface document states the outcome of broken sector timing.
     - gaps (a phase with a 10-cycle gap)
   * - L6
     - A gate enable that keeps a region open against the specification's table is not seen at the ports
       (two surviving mutants).
     - minor
     - None in the design. The enables reach no port, so the bench checks what each window counts.
     - lead (a phase with decisions before the window and past its tail); the align and surv enables
       stay unchecked


Review of the statistics fix
----------------------------

The patched sources of ECO 1 (``eco/eco1/rtl.patch`` on the statistics unit, the control group, the gate wrapper and
the top level) were worked against the Statistics, Clocks and gating and Resets sections and the interface's
collisions and broken sector timing. A directed simulation of the patched control group, the extractor and
statistics gates and the statistics unit, with a stand-in extractor of the same five-edge depth, ran every case
below with the tail rule broken. The bench of release 1.0 passed on the patched RTL, since none of its runs
reached the fault (E9). The review read the first form of the patch; E6 added the ``stats_busy`` term, and
the directed simulation then ran again on the final patch with every check passing.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - No fault. STATS_READ on the context of the held step, with the regions closed and that step in the
       statistics input stage and the two before it in the read and add stages. The slot waits one cycle for the
       input stage and takes the pipeline's sums by forwarding. The read gave the 160 events that had left the
       extractor, a read 200 cycles later and one back to back gave 160 again, and after a window 164 with the
       four steps held in the extractor. With an event on the slot's bank in every cycle of an open window the
       slot waited 313 cycles, for the first free cycle, and its value lay between the counts at request and
       completion. The outcome holds.
     - none
     - none
     - stats_rmw with the regions open; held with them closed (ECO 1).
   * - E2
     - No fault. STATS_CLEAR with the regions closed and three events of the context in the statistics pipeline.
       The events are lost with the clear (a read right after it gave 0) and the four steps held in the
       extractor counted from zero when a window opened (4 of 4). The outcome holds.
     - none
     - none
     - stats_rmw (second pass) with the regions open; held with them closed (ECO 1).
   * - E3
     - STATS_CLEAR_ALL issues its 512 slots one after another, and each slot acts as a STATS_CLEAR. With events
       on four contexts in three banks of an open window every entry counted from its own slot and the
       contexts without events read 0, so the 1.1 outcome holds. The specification and the interface state
       that any statistics command issued while the regions are closed completes within 10 clk_ch cycles. A
       STATS_CLEAR_ALL took 3,588 cycles with the regions closed (7 a slot, since the statistics gate closes for
       one edge between slots) and 3,076 with them open.
     - minor
     - The specification and the interface now give the 10-cycle bound for STATS_READ and STATS_CLEAR and
       about 7 cycles a context for STATS_CLEAR_ALL, with no sector window.
     - held: STATS_CLEAR_ALL with the regions closed, bounded by the stated figure, then a read of 0.
   * - E4
     - No fault. Freeze set during a sector and cleared while the regions were closed. The held step was taken
       while frozen, so it was dropped, and clearing the freeze did not revive it (0 counted, then 4 when the
       held steps left unfrozen). Freeze set only after the regions closed kept the held step, which had been
       taken before, and a read while frozen gave 160. The outcome holds.
     - none
     - none
     - freeze, with the regions open only.
   * - E5
     - No fault. Two events on one context in consecutive cycles, and the same across the edge where the
       statistics clock stops and restarts. The register file and every pipeline stage stop on the same gated
       clock, so the compare and forwarding relations survive the stop. A restart with three events of one
       context in the pipeline and four in the extractor counted 162 of 162, and a read swept from 12 cycles
       before to 12 cycles after the window that restarts the regions was in range at every offset, with an
       exact final count. The outcome holds.
     - none
     - none
     - workload and stats_rmw (hot context) inside a sector; held across the stop and the restart.
   * - E6
     - A clk_ch reset while the regions are closed loses up to three counted events. The step at the
       extractor's output and the two before it wait in the statistics input, read and add stages until the
       statistics clock next runs, and the region's reset clears those stages. Only the write stage reaches the
       bank. With the tail rule broken and no command before the reset, the context read 157 after the reset
       and after the next window, where 160 had left the extractor and a read before a reset showed 160. This
       breaks "counted before the regions close" and the macros keeping their contents as software sees them.
     - minor
     - The statistics region now stays open while its input, read, add or write stage holds an event
       (``stats_busy`` in its enable, ECO 1 patch), so every step that has left the extractor is in its
       bank when the region closes. The directed simulation then read 160 after the reset and after the
       window. A reset drops only the steps still in the extractor, as the interface states.
     - held: a clk_ch reset after a close with no command before it, then reads against the model. On the
       patch without ``stats_busy`` it read count 3 where the model gives 5 (the three events in the
       pipeline were lost).
   * - E7
     - A STATS_CLEAR that has taken its slot when a clk_ch reset reaches the control group still writes its
       zero and is answered as aborted. With rst_ch_n falling 0 to 13 cycles after the request, offsets 4 to 7
       gave maint_aborted with the entry cleared, offsets 0 to 3 aborted with no effect, and 8 and more
       completed. The interface says an aborted command other than STATS_CLEAR_ALL has no effect. Release 1.0
       behaves the same, since the patch does not touch this path. Repeating the clear, as software is told to
       do, gives the right result.
     - minor
     - The specification and the interface now state that an aborted STATS_CLEAR that had taken its slot
       may have cleared its entry, and from 1.2 the interface gives the edges at which it does with the
       regions closed. The design is unchanged.
     - reset_ch checks the aborted flag and RDATA only in 1.1. From 1.2 it sweeps rst_ch_n across a STATS_CLEAR
       with the regions closed, offsets 0 to 12, against the interface's exact edges (ECO 2).
   * - E8
     - No fault. Completion of STATS_READ and STATS_CLEAR with the regions closed, counted from the rise of the
       synchronized request in clk_ch to the acknowledge. It took 10 cycles with the held step in the slot's
       bank and 9 on an idle bank, in every closed-region case above. From the first cycle that the request is
       high at the crossing's input it is two cycles more. The bound holds.
     - none
     - The specification now counts the bound from the synchronized request.
     - held: every command issued with the regions closed is bounded from MAINT_CMD to maint_busy clear.
   * - E9
     - No bench run issues a statistics command while the regions are closed after the tail rule was broken.
       lead opens a window before it reads, and release 1.0, which had the fault, passed the same runs. The
       bench therefore cannot tell the two releases apart. Against the 1.0 sources the directed simulation's
       first read with the regions closed never completed.
     - minor
     - The held run (ECO 1) reads, clears and reads with the regions closed, against the model.
     - held. On the 1.0 RTL its first read with the regions closed fails the bound (still busy after 68.3 ns,
       bound 48.3 ns).


Review of the gradient-array fix
--------------------------------

The patched sources of ECO 2 (``eco/eco2/rtl.patch`` on the gradient array, the control group and the top
level, with the update unit and the gate wrapper as they stand) were worked against the Gradient array, Update,
Sector strobe, Sector timing rules, Clocks and gating and Resets sections and the interface's collisions and
broken sector timing. A directed simulation of the whole block ran every case below on the patch and on release
1.1, with a step number in the raw samples so that the history behind every accumulated step could be checked,
and then on the patch with the fix of G8 and, separately, that of G11.

The first form of the patch qualified the take and the overrun with the extractor's own edge and gave the
gradient array one edge after the extractor's last. That edge took the held step, but it also repeated the held
step's samples in the history, cleared a sector end registered at the extractor's last edge before the update
saw it, so that a sector ending at L = F + A + 120 got no update, and made a sector ending at F + A + 119 read
coefficient 0 twice. An update that starts while the array's clock is stopped also missed the read of
coefficient 0, as in release 1.1 one cycle earlier. The patch now keeps a step new to the array until the
array's clock has passed an edge with it, drops the extra edge, and clocks the array with the update while a
sector end waits. The cases of those findings now pass, apart from the history repeat of an array edge
while the regions are closed, which release 1.1 has as well (G8).

In the cases below A is 64, F is the first cycle with sec_gate low and L the cycle of a sector's last in-sector
det_valid. The regions take the decisions up to F + A + 128, as the interface states.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - No fault. An update during a window, with the next sector starting at L + 11 and, in a second run, at
       L + 5, and the regions open throughout. The steps of cycles L + 5 to L + 30 set grad_overrun and added
       nothing (20 and 26 steps), and each update read every accumulator once. Every accumulator, shadow and
       flag equalled release 1.1's, since a step is always new while the regions are open. The outcome holds.
     - none
     - none
     - gaps (a phase with a 10-cycle gap)
   * - G2
     - No fault. A strobe inside the tail, 161 cycles after L, loaded the complete set. A strobe during an
       update loaded nothing and set strobe_miss, both with the regions open and with the regions closed while
       the update still ran. The outcome holds.
     - none
     - none
     - gaps and workload (coefficients after every strobe), idle_ahb (strobes with the gates closed)
   * - G3
     - No fault. A clk_ch reset in the middle of an update with the regions open, and again with the regions
       closed and the update still running. The update stopped, the accumulators, shadows and flags took their
       reset values, and no update, sector end or overrun followed, also when the next window opened with the
       held steps dropped. The reset clears grad_fresh, so no step made before it is new afterwards. With the
       regions closed the held step set one overrun where release 1.1 set one at each update edge. The outcome
       holds.
     - none
     - none
     - reset_ch, with the regions open only
   * - G4
     - No fault. The interface has no command that reads the gradient array, and only the update reads the
       accumulators. A COEF_READ issued during an update waited until the update finished and returned the new
       shadow value. A COEF_READ while the regions were closed and a sector end waited (L = F + A + 120) opened
       both clocks, the update ran first and the command returned its value, 107. Release 1.1 returned 0 there,
       because its update missed the read of coefficient 0. The outcome holds.
     - none
     - none
     - none targets a COEF_READ during an update. gaps and idle_ahb read coefficients between sectors.
   * - G5
     - No fault in what is counted. An overrun with the regions closed. A sector ended at L = F + A + 105, the
       next began 11 cycles later, and the first sector's update still ran when the regions closed. The step at
       the extractor's output set grad_overrun once and added nothing, it was taken neither after the update nor
       when the next window opened, and the four steps in the extractor's stages were each taken once in that
       window, followed by one sector end and an update that read all 24 accumulators once. Release 1.1 flagged
       the held step at each of the 12 update edges after the close, took it at the edge after the update and
       took it again when the window opened. The history of those four steps is G8.
     - none
     - none
     - grad (ECO 2), whose held step meets the update after the close; on release 1.1 it fails
   * - G6
     - No fault. A short gap, sec_gate low for 1 and for 3 cycles between two windows. The tail counter
       reloads to A + 128 while sec_gate is high, so the regions never close, and the two sectors gave two
       updates with release 1.1's values. Regions closed for 1 to 4 edges by a window that opens as the tail
       runs out, with steps in flight, took every step once and gave release 1.1's accumulators. The alignment
       unit stops too, so the ten steps after such a closure see a gap of its length in their samples, as in
       release 1.1 and as the lead rule expects. The outcome holds.
     - none
     - none
     - gaps, with the windows case (ECO 2) for gaps of 1 to 3 cycles. No run closes the regions for a few
       edges.
   * - G7
     - No fault. The regions reopened with a step held at the extractor's output (sec_gate in cycles 0 to 99,
       det_valid in 80 to 599, a window at 1,000). The held step was taken at the array's first edge after the
       restart, the four steps in the extractor's stages were taken once each, and one sector end followed them,
       after which the update read all 24 accumulators once. 212 steps were taken, and every accumulator and
       shadow equalled those of one open window that ends with the last step taken, as in release 1.1. The
       in-sector flags still move at every edge of the array's clock, but they only repeat the held step's flag,
       which adds no sector end and loses none.
     - none
     - none
     - held and lead (closed_regions), which count the steps
   * - G8
     - The raw-sample history still shifts at every edge of the array's clock, also when the step is not new.
       Each edge that the array passes while the regions are closed, for an update or for a sector end that
       waits, pushes the held step's samples again, and the steps still in the extractor's stages later take
       their gradients from that history. In the case of G5 the four steps saw the held step up to ten times
       in their windows of eleven samples, all 20 equalizer accumulators of the next update differed from those
       of a correct history by up to 3,758 (THR_GRAD 2047), and five shadows differed by 1. The target
       accumulators matched. A sector that starts 3 to 5 cycles after one ending at F + A + 120, with a strobe
       starting the waiting update while the regions are closed, gave the same repeat. Release 1.1 has it too,
       and the patch neither adds nor removes it. Both cases break two timing rules.
     - minor
     - Not changed in 1.2. The interface now states that the equalizer gradients of the held steps are not
       specified after an update that ran with the regions closed. The fix found, a hold enable on the 352
       history registers when the step is not new, removed every repeat in the directed cases; it is left
       open, since the ECO would rebuild the history's whole fan-in.
     - grad adapts the target only (CTRL 0x2), and the model refuses this case with equalizer adaptation on.
       On 1.2 with CTRL 0x3 the equalizer shadows came out 1 to 4 LSB off the model (open).
   * - G9
     - No fault. A sector ending at each L from F + A + 118 to F + A + 122 with no complete shadow set, then a
       strobe, a COEF_READ or nothing while the regions were closed, then a window. Each sector's update read
       all 24 accumulators once, its gradients equalled those of the same sector in an open window, and the
       accumulators were left clear. In a wider sweep, L from F + A + 100 to F + A + 132 with a strobe or a
       COEF_READ at each cycle from F + A + 121 to F + A + 176 or with neither, this held in all 7,458 cases.
       Release 1.1 read coefficient 0 wrongly in 320 of them, all at L = F + A + 119 and F + A + 120. The
       outcome holds.
     - none
     - none
     - sweep, in the 2.1 bench only, with COEF_READ of every shadow and DIAG_READ against the model. No run of
       the 1.2 and 2.0 bench ends a sector in the last eight cycles that the regions take.
   * - G10
     - No fault. The same sweep with a complete shadow set left by an earlier sector, which keeps the update's
       clock running. Each update read every accumulator once and matched the open window. Release 1.1 gave
       coefficient 0 a shadow of -207, the previous update's, at F + A + 119 and F + A + 120. For L from
       F + A + 121 the sector end is still in the array's flag pipeline when the regions close, so a strobe
       in the closed time loads the earlier set and the sector's update runs in the next window on top of it,
       as in release 1.1. The outcome holds.
     - none
     - none
     - sweep, in the 2.1 bench only
   * - G11
     - A sector end registered at the array's last edge (L = F + A + 120) waits with both clocks stopped until a
       strobe, a COEF_READ or the next window opens the update. The plan has the update region open while an
       update is pending, but neither release 1.1 nor the patch opens it for a waiting sector end. With no
       complete set, a strobe 216 cycles after L started the update, found the set incomplete and set
       strobe_miss, where an open window loads the set.
     - minor
     - The plan's update row no longer lists a pending update, which no release had, and the plan states that
       a waiting sector end starts its update when the update's or the array's region next opens. The enable
       change found (the update's enable takes the waiting sector end, and the array's term becomes that end
       alone) ran the update two cycles after the close in the directed cases and changed only 22 strobes of
       the wide sweep, each to a load. It is left open in 1.2 and 2.0, and release 2.1 makes it by ECO 3 in
       metal only (Review of ECO 3).
     - sweep (2.1 bench), which fails 37 cases on 2.0's RTL; 1.2 and 2.0 stay open
   * - G12
     - The 1.2 text is not yet written for this patch. The plan's region table should give the gradient
       array's new condition (the update's clock passes while a sector end waits). The interface makes a step in
       L + 5 to L + 30 an overrun, and a step in flight at the close one that counts once when it leaves. In
       G5 the four steps in flight belong to both rows and were taken.
     - minor
     - The plan's region table gives the array's new term, and the interface's broken sector timing has rows
       for the step at the extractor's output at the close (an overrun while the update runs) and for the steps
       behind it (taken once when the next window opens).
     - grad (ECO 2), against the model

Review of the 1.125 GHz grade
-----------------------------

The grade's plan (specification, 1.125 GHz grade) was worked through at 889 ps from the requirements, the
plan, the grade's limits and constraints, 1.2's path classes on its routed layout and the grade's path classes
after the tree. The review covered every interface across the boundary at SS and FF, the clock plan, hold at FF
with a minimum input delay of 0 in both modes, the crossings, the spare cells and scan. It used the flow's own
estimates and extraction, not sign-off's, and did not cover TT, power, IR drop, DRC, LVS, the SRAM paths at
889 ps or the synchronizers' MTBF. It found the detector input at fault and the first form of the capture
leaves, which took the sector registers straight off the control tap and hung all leaves on the gate after its
padding. The grade's layout carries the fixes.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - det_surv[31] into u_detport.surv_q[31] on the routed layout: 578 ps outside, the HB2 port buffer and four
       delay cells bring the data to 971.9 ps against a required 967.7 ps, -4.1 ps, with 10 det_surv ends
       failing. The stage that changed the flavour of these delay cells in 1.2 belongs to ECO 2, which the
       grade's flow does not run.
     - serious
     - The grade's closing ECO plans the detector inputs' delay cells on sign-off's parasitics as ECO 2 did,
       each the fastest flavour that keeps 10 ps of hold at FF.
     - grade sign-off (setup, func, SS); path classes
   * - F2
     - The sector capture leaf taken straight off the control tap put sec_gate_q and sec_strobe_q 98.6 ps ahead
       of the mean arrival at SS and 53.3 ps at FF, against the 44.45 ps that sign-off allows registers on port
       paths, and gave sec_gate no wider window (21.9 ps) than before.
     - serious
     - Every leaf hangs below a root buffer that stays behind its group's padding, so the capture registers
       arrive with their group; sign-off reads every clk_ch port register within 21.9 ps of the mean at SS.
     - grade sign-off (clocks, port skew)
   * - F3
     - With the first leaves the alignment group spread over 115.6 ps at SS and the control group over
       106.6 ps, against 80 ps within each group; a separate group for the 50 registers was not in the plan
       and spread over 80.1 ps itself.
     - moderate
     - No group of their own: the capture registers stay in their gate's or the control group, within 20 ps
       of it (alignment 237 to 257 ps at SS, control 264 to 269 ps).
     - clock-tree check
   * - F4
     - The three leaves were moved onto the alignment gate's output after the region was padded, so the gate
       took 70.8 ps from CLK to GCLK at SS against 16 to 25 ps for the others, and the alignment macros came to
       347.3 ps, 2.7 ps under the 350 ps insertion limit.
     - moderate
     - The root joins the gate's output before the trees are built and padded, and the gate drives one pad or
       root buffer.
     - clock-tree check
   * - F5
     - The plan took the tree's slow-to-fast ratio as 1.36 and a capture picosecond at FF as worth 0.6 ps of
       window. The tree as built has 1.6 to 1.8, and 1.2's capture registers sat within 8.9 ps of the mean, so
       a capture picosecond is worth 0.05 to 0.4 ps and the leaves gain little.
     - minor
     - The plan's derivation uses the measured ratios and credits the window to the chain cell and the mean
       arrival.
     - this review
   * - F6
     - The detector branch came to 143 ps at SS against the 130 ps planned, so det_tgt[6] keeps +19.5 ps with
       SLVT cells in place, and the wire allowance is about 20 ps, not 30.
     - minor
     - The plan states 20 ps; det_tgt is watched in the path classes.
     - path classes (detector outputs)

Review of ECO 3
---------------

The patch of ECO 3 (``eco/eco3/rtl.patch`` on the gate enables of the control group) and the spare plan in the run
record of ECO 3 were worked against the Gradient array, Update, Sector strobe, Sector timing rules, Clocks and
gating and Resets sections and the interface's registers, collisions and broken sector timing. A directed
simulation of the whole block ran every case below on the 2.1 sources and, for comparison, on 2.0's, at 889 ps
with random samples and decisions and the reset configuration. Each sector's shadow set was compared with the set
that the same stimulus gives in a window 300 cycles longer, where the sector ends inside the tail. The twelve
bench tests ran on both sources at the bench's own period, and on 2.1 with a monitor of the two changed enables.
Scan shift was simulated on the RTL only. The netlist-level change was checked by evaluating the enable cones of
the ECO's netlist and of 2.0's for every value of their registers, and by reading its scan connections. Timing was
not run, so the timing row rests on the spare plan's estimates, and the equivalence run of the ECO was read, not
repeated.

In the cases below A is 64, F is the first cycle with sec_gate low, L the cycle of a sector's last in-sector
det_valid and C the last cycle whose step the regions take before they close (F + A + 128), as in the review of
the gradient-array fix. The change acts at L = F + A + 120, where the gradient array registers the sector end at
its last edge before the close. With the sector timing rules kept, every sector end is registered while the
regions are open, so the change has no effect there (U13).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - U1
     - No fault. A clk_ch reset alone with L = F + A + 120, rst_ch_n falling in cycles L + 3 to L + 12, L + 20 and
       L + 36 to L + 38, held for 5 cycles and, at ten of these offsets, for 30. The reset came before the sector
       end, while it waited, in mid-update and after the update. The update stopped or never started, a waiting
       sector end was cleared without an update, every region closed once the reset ended, ch_ready returned, and
       the next sector updated and its strobe loaded the same set at every offset. A sector end still in the
       array's flag pipeline at the close (L = F + A + 121 and 122) was dropped by a reset at L + 50, as in 2.0.
       The outcome holds.
     - none
     - none
     - reset_ch, which never has a sector end waiting (U13)
   * - U2
     - No fault. An hclk reset alone, hresetn low for 3 hclk cycles from L - 10 to L + 30 with L = F + A + 120.
       The update that starts by itself ran on clk_ch as without the reset, ch_ready returned after the push, and
       the strobe at L + 160 loaded the same set. The outcome holds.
     - none
     - none
     - reset_h, which never has a sector end waiting
   * - U3
     - A maintenance command that clk_ch has started is not cancelled when its request falls, although the
       specification (Resets, hclk) says that a command still waiting in clk_ch when hresetn is asserted is
       cancelled there, the interface's collisions say the same, and C4 gives it as a fix. A SHADOW_WRITE of
       coefficient 0 was issued at L with L = F + A + 120 and hresetn asserted at L + 25. The synchronized request
       rose at L + 27, the command waited behind the update that had started by itself from L + 29, the request
       fell at L + 31, and the write landed as the update ended (shadow 341). It cleared the complete mark, so the
       strobe at L + 160 set strobe_miss and loaded nothing. Only the executor's start state cancels on the
       request, and an hclk request stays high for at least one hclk cycle, which always lets clk_ch start the
       command. Release 2.0 gives the same outcome, with the update started by the command. The change adds one
       more place, up to 28 cycles after the close, where a coefficient command waits.
     - minor
     - The specification (Resets) and the interface's collisions now state that a command whose request clk_ch
       has seen runs to its end and acts, and that only its acknowledge is dropped, so software repeats a command
       issued just before hresetn. Simulated for SHADOW_WRITE. A statistics command waits in the same executor
       state, so the same is expected of a clear. The design needs no change.
     - none. reset_h issues only a STATS_READ before hresetn.
   * - U4
     - No fault. Scan shift with test_mode and scan_en high and no reset: each of the six gates passed all 20
       scan_clk edges with both enable registers unknown, on 2.1 and on 2.0. In the ECO's netlist the scan enables
       of ``u_cg_update.en_q``, ``u_cg_grad.en_q`` and both gates come from scan_en through an even number of
       inverters, so in shift the new term reaches no register and no gate. The spare's second input is
       ``net11084``, the scan path from ``u_grad.sector_end`` into ``u_ctrl.stats_op_clear/SI``, which keeps its
       order and gains one load. In capture the enables are those of U12. The outcome holds.
     - none
     - none
     - the scan shift check on the 2.1 layout (not run in this review)
   * - U5
     - No fault. A strobe meeting the update that starts by itself, with L = F + A + 120 and no complete set. A
       strobe sampled in cycles L to L + 35 loaded nothing and set strobe_miss, before the update because the set
       was incomplete and after its start because the update ran. A strobe at L + 7 or L + 8 opened the update's
       gate one cycle early, and the update started one edge sooner. From L + 36 a strobe loaded the new set, and
       the strobe at L + 160 then found it taken. Each update read all 24 accumulators once and left them clear,
       and its set equalled that of the longer window (8 seeds, L = F + A + 118 to 120). Release 2.0 loaded
       nothing at L + 160 and set strobe_miss, as G11 found. The outcome holds.
     - none
     - none
     - sweep (2.1 bench)
   * - U6
     - No fault. A COEF_READ of coefficient 0 whose request reached clk_ch from L - 13 to L + 46, with
       L = F + A + 120. Requests up to L + 5 completed by L + 11 with the old shadow (0), and the update then
       started at L + 10 or L + 11. Requests from L + 19 returned the new shadow (-213), and those that met the
       update were answered at L + 41, after it had ended. No read saw a partly written set, and the strobe at
       L + 160 loaded the set. The outcome holds.
     - none
     - none
     - sweep (2.1 bench)
   * - U7
     - No fault. STATS_READ and STATS_CLEAR whose requests reached clk_ch from L - 4 to L + 217, across the update
       that starts by itself. With the regions closed the acknowledge rose 9 edges after the synchronized request,
       during the update as well as long after it, as the interface states, and 8 edges after it while the regions
       were still open. The statistics enable reads none of the changed terms. The outcome holds.
     - none
     - none
     - held (commands with the regions closed), which never has an update running
   * - U8
     - The interface's broken sector timing gives in-sector steps in cycles L + 5 to L + 30 as meeting the update,
       and later steps as accumulating for the next sector. For L = F + A + 120 the update that starts by itself
       reads the accumulators from one cycle later. With sec_gate rising again at L + 9, L + 10 or L + 12, a
       single in-sector step in cycle L + 31 met it, set grad_overrun and added nothing, where a step in L + 32
       was taken for the next sector. Release 2.0 gives the same with a window at L + 9, and a later range with a
       later window, since that window starts its waiting update.
     - minor
     - The interface's paragraph on a sector that ends at F + A + 120 now states that its update meets the steps
       of cycles L + 5 to L + 31.
     - none. gaps ends no sector at F + A + 120.
   * - U9
     - The interface's paragraph on a close with the step of cycle C - 4 one to four cycles after L still gives
       2.0's rule, that the update starts with the regions closed if a complete shadow set, a strobe or a
       coefficient request keeps the update region open, and otherwise when the next window opens. With
       C - 4 = L + 4 (L = F + A + 120) release 2.1 starts it by itself, as its own paragraph says. With
       C - 4 = L + 1 to L + 3 (L = F + A + 121 to 123) the sector end is still in the array's flag pipeline, which
       only the array's clock moves. A SHADOW_COMMIT before the close, a strobe or a COEF_READ at L + 20 then left
       the update to the next window (L + 403 to L + 405, window at L + 400) in both releases, as G10 found.
     - minor
     - The paragraph now refers the close at C - 4 = L + 4 to 2.1's paragraph and states that for L + 1 to
       L + 3 the update starts when the next window opens, whatever keeps the update region open.
     - none
   * - U10
     - No fault. Idle power of the regions that now open while a sector end waits. The sector end is a pulse of
       one edge of the array's own clock, since the stage before it is cleared at the same edge, so the first
       array edge that the new term opens clears it and it cannot hold either region open. In every run of 2.1 it
       stood for at most two clk_ch edges, where 2.0 kept it until the strobe (293 edges). With L = F + A + 120
       the array's region stayed open 28 cycles after the close (2 waiting and 26 for the update), against 8 for a
       sector that ends inside the tail. The update's region then stays open with the complete set until a strobe
       takes it, as for every sector since 1.x (4,993 closed cycles with a strobe at L + 5,000, against 4,974 for
       L = F + A + 100), and it stays open with no strobe, which the region table has always allowed. Release 2.0
       opened neither region there, but after the strobe that missed it kept the update's region open until the
       next strobe. With the rules kept the enables equal 2.0's, so the workload's idle window does not change.
     - none
     - none
     - idle_power, whose workload window does not reach the change (U13)
   * - U11
     - No fault in the estimates. The spare plan's table (sign-off's slack of 2.0 plus the change of two placement
       estimates) takes setup at SS from 220.9 to 108.8 ps at ``u_cg_update.en_q/D`` and from 159.4 to 45.8 ps at
       ``u_cg_grad.en_q/D``, for 25 um of wire from the AND4 to the spare and as much back. Hold at FF rises from
       141.9 to 188.7 ps (139.9 to 186.7 ps in shift) at ``u_cg_update.en_q/D``, stays at 160.1 ps at
       ``u_cg_grad.en_q/D``, and rises from 24.7 to 35.1 ps in shift at ``u_ctrl.stats_op_clear/SI``, whose scan
       net gains the spare's load. The new path from ``u_grad.sector_end`` through the hold buffer only adds
       delay, which helps hold. The smallest margin, 45.8 ps, rests on the difference of the estimates, because
       the spare plan's own placement estimate gives -36.7 ps there after the edit (76.9 ps before, where sign-off
       gives 159.4 ps).
     - none
     - none
     - the sign-off of 2.1 on its routed layout (not run in this review)
   * - U12
     - No fault. The spare plan's change, INV(AO22(AND4, ~sector_end, 0, 0)) into ``u_cg_update.en_q`` and into
       the array's AO21, was evaluated on the ECO's netlist for all 2,048 values of the eleven registers that feed
       the two enable registers. Both enables equal those of the 2.1 RTL, region resets included, and the same
       evaluation gives 2.0's enables on 2.0's netlist. The two netlists differ only where a sector end waits and
       no term of 2.0's update enable is set. The enable registers have no reset of their own, and the region
       resets open both enables in both releases. The equivalence run of ECO 3 reports EQUIVALENT with scan_en and
       test_mode at 0. The outcome holds.
     - none
     - none
     - the equivalence run of ECO 3 (``make eco3-equivalence``)
   * - U13
     - The bench cannot tell 2.1 from 2.0. A monitor on the twelve bench tests (workload, reset_ch, reset_h,
       reset_short, stats_rmw, gaps, idle_ahb, lead, settings, limits, held and grad) found 2.1's enables equal to
       2.0's at every edge and no update that started with the regions closed, and every test passes on both. A
       mutant that reverts the patch therefore survives, and G11's strobe_miss goes unseen, as in E9.
     - minor
     - The 2.1 bench's sweep run ends sectors at L = F + A + 100 to 132 with a strobe or a COEF_READ in each
       cycle from F + A + 121 to 176, or neither, with and without a complete set, against the model. It passes
       on 2.1 and fails 37 of its 7,458 cases on 2.0, and the regional clock check with 2.1's rule fails on 2.0.
       The reset, hresetn and statistics cases above are not in it (open).
     - sweep (2.1 bench), ``make eco3-sweep-20``, ``make eco3-clocks-20``

Review of ECO 4
---------------

The recovery plan of release 2.2 (run record of ECO 4, Recovery plan) was worked against the specification's
Clocks and gating and 1.125 GHz grade sections, the grade's constraints and limits, the integration notes and the
grade's run record, with the plan's decisions for steps 1 and 2 (13,003 threshold swaps, 641 of the 661
closing-ECO pads removed). The plan's own session form (sign-off's parasitics and libraries of 2.1, the grade's
constraints, the decisions replayed) was run for 2.1 and for the plan's state in both modes at SS, TT and FF. The
runs listed every end within 30 ps of its limit, the window of each equalizer and sector bit, the swapped cells
with a pin in either mode's clock network, the pads' drivers and nets and the hold at each pad's sink right after
its removal, and they replayed the swap list in its own order. On 2.1 they read sign-off's worst slacks within
0.3 ps (shift hold +6.54, +13.04 and +16.60 ps at FF, TT and SS against +6.46, +12.97 and +16.48 ps). Steps 3 and
4 had no decisions yet. Step 3 was worked from its rule with the stage delays measured on 2.1 (8.22 ps at FF,
9.59 ps at TT and 12.36 ps at SS on the early side), and step 4 by resizing ungated clock buffers in the same
sessions, including the leaf patterns that ``flow/eco4.mk`` held at the time. ``make eco4-plan`` itself, routing,
extraction and sign-off were not run, so every figure rests on 2.1's parasitics.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The swap step reads the slack only at the outputs of the cell that it swaps, but the timer carries the
       worst input slew through every gate, so a slower cell also slows paths that merely share the gates it
       feeds. After the 13,003 swaps, 47 setup ends at SS in func that held 14 ps or more on 2.1 hold less, the
       worst ``u_grad.g_reader[1].g_tap[4].u_lane.acc[0]`` at +8.7 ps (+88.7 ps on 2.1), and 81 ends lie below
       14 ps against 34 on 2.1. In the ordered replay, ``rebuffer1113`` (BUFx2 from LVT to RVT, 14.8 fF of load,
       116 ps of slew at SS) takes that end from +14.4 to +8.3 ps through the carry inputs of the adders it
       feeds, while the worst path through its own output reads +24.8 ps. Even paths through swapped cells
       therefore end below the 14 ps that the run record promises. Sign-off's setup stays at +2.6 ps
       (sec_gate), and only one of the 47 ends (``u_grad.g_reader[1].g_tap[1].u_lane.product_q[15]``, +12.6 ps)
       has a net that the ECO changes.
     - minor
     - After the swap pass, every end that falls below 14 ps and below its own setup of 2.1 gets back the swaps
       on its worst path and on the drivers of that path's gates, in rounds until no end falls. The check at
       SS in func lists the ends.
     - plan check sessions (func, SS); ECO 4 sign-off (timing)
   * - P2
     - ``scan_feed_0`` and ``scan_feed_1`` (BUFx6f, SLVT to RVT) and ``scan_feed_pad5532`` (BUFx4, LVT to RVT) are
       on the swap list, although they carry scan_clk to ``u_ckmux_h`` and the bus registers in shift. Their nets
       are typed as signals and scan_clk does not exist in func, so the clock test and the func slack (none, so
       they are taken first) both pass them. In shift the bus registers' scan clock then comes 11.3 ps later at
       FF, 20.0 ps at TT and 35.3 ps at SS (``u_ahb.x_cfg_thr_small[7]`` from 118.1 to 129.4 ps at FF), against the
       padding that brought them with the channel registers. Hold from ``u_ctrl.x_push_ack`` into
       ``u_ahb.u_sync_push_ack.u_stage1`` falls from +57.8 to +44.8 ps at FF (+101.8 to +61.6 ps at SS) and the
       bus inputs' shift hold from +43.3 to +30.4 ps at FF. No limit fails, but the plan's rule that clock cells
       keep their flavour is broken.
     - minor
     - The swap step holds every cell in the fan-in of the clock multiplexers ``u_ckmux_ch`` and ``u_ckmux_h``,
       which takes the three feed buffers and every other cell of scan_clk's path off the list.
     - plan check sessions (shift, FF); ECO 4 sign-off (timing, shift)
   * - P3
     - sec_gate_q and sec_strobe_q take their clock through ``clkbuf_0_clk_control`` and
       ``clkbuf_leaf_0_clk_control`` (BUFx6f, two loads) before ``port_root_3`` and ``port_leaf_3``, so every
       change of the control tree moves sec_gate's 9.2 ps window (+2.6 ps of setup at SS in func, +6.7 ps of
       hold at FF in shift). Step 4 accepts a resize by the group's insertion and skew and by the paths into and
       out of the group, and names no mode, corner or margin. ``clkbuf_leaf_0_clk_control`` as BUFx2 keeps the
       control group's registers within 21 ps of each other and under 306 ps at SS, and takes sec_gate's shift
       hold to -1.05 ps at FF (+2.5 ps at TT). As BUFx4f it leaves +4.7 ps. The fourteen BUFx24 leaves, which
       clock no port register, as BUFx6f unload ``clkbuf_0_clk_control`` and take sec_gate's setup to +1.6 ps.
       The patterns in ``flow/eco4.mk`` at the time of the review (control buffers wider than BUFx12f to BUFx12f,
       the detector branch to BUFx6f) bring sec_gate_q 4.5 ps earlier at SS and the mean arrival 4.0 ps earlier,
       which leaves +4.3 ps of setup and +10.0 ps of shift hold. That outcome is safe only by the direction of
       the move, and the leaf step runs after the chain steps, which set the sector chains on 2.1's clocks.
     - minor
     - The leaf step runs before the chain steps, and every session replays the decisions before it reads
       the constraints, so that the chains are set on the new clocks and the new mean arrival, and the check
       sessions time both sector windows with everything applied. The step was also to hold every cell on the
       clock of an equalizer or sector capture register, but its fan-in query stops at the clock pins and
       held only the 50 registers. ``clkbuf_leaf_0_clk_control``, ``port_root_3`` and ``port_leaf_3`` are no
       wider than their target and kept their size, while ``clkbuf_0_clk_control`` went from BUFx16f to
       BUFx12f. On that clock sign-off reads sec_gate at +3.6 ps of setup at SS and +9.8 ps of shift hold at
       FF.
     - plan check sessions (shift, FF); ECO 4 sign-off (timing, clocks)
   * - P4
     - No fault. After the 641 removals every end keeps at least +6.7 ps of hold at FF in shift (sec_gate, as
       on 2.1, and +7.2 ps at ``u_grad.e_c_event[15]/SI``, the lowest end that lost a pad) and +9.2 ps in func,
       and +13.2 and +16.8 ps in shift and +23.1 and +40.2 ps in func at TT and SS. The estimate leaves out the
       pad's output wire and read up to 1.4 ps high on 53 pads in shift at FF, none of them below 6 ps. 106
       removed pads are driven by another removed pad, which the step handles by removing each accepted pad
       before it judges the next. 64 share their input net with other loads, which then carry the sink's pin in
       place of the pad's (about 0.25 fF more), and the worst of them costs the other loads of
       ``u_grad.g_reader[1].g_tap[1].u_lane.sum_q[5]`` 1.7 ps of setup at SS (+14.3 to +12.6 ps). The session
       keeps the driver's net with its parasitics (4.5 fF of wire on that net) and drops only the pad's output
       wire (0.03 to 0.04 fF) and the moved pin's node, not the whole net as the run record says, so hold still
       reads low. The removals save no idle power and 56 um2 of cell area.
     - none
     - The run record's sentence on the merged net's parasitics is corrected.
     - plan check sessions (func and shift, FF); ECO 4 sign-off (timing)
   * - P5
     - No fault. A slower cell lowers hold elsewhere only through its smaller input capacitance (NAND2x1 at SS:
       0.925 fF RVT, 0.957 fF LVT, 0.986 fF SLVT), which speeds its driver for the other loads. With the swaps
       alone, no end within 30 ps loses more than 1.07 ps of hold at FF
       (``u_grad.g_reader[0].g_tap[0].u_lane.acc[24]/SI`` in shift, +28.9 to +27.8 ps), and the worst hold of
       each mode and corner moves by 0.2 ps at most. Apart from P2, no swapped cell has a pin in a clock network.
       No clock-gate or crossing end lies within 30 ps of its limit, the crossings' maximum delays count in the
       swap step's slack, and shift setup keeps more than 5.1 ns.
     - none
     - none
     - plan check sessions; ECO 4 sign-off (timing)
   * - P6
     - No fault. After steps 1 and 2 the equalizer and sector windows are 2.1's within 0.3 ps. Setup at SS in
       func starts at +2.6 ps (sec_gate) and +5.4 ps (eq_raw1[0]), shift hold at FF at +6.7 ps (sec_gate), at TT
       at +13.2 ps and at SS at +16.8 ps (eq_raw1[2]), hold at FF in func at +156 ps, setup at TT in func at
       +112 ps and shift setup at 6.5 ns. Step 3's rule, a stage leaving where shift hold at FF keeps 6 ps, frees
       27 of the 1,087 stages and leaves at least +5.3 ps of shift hold at SS (eq_raw1[7]) and +7.6 ps at TT,
       and LVT stages only add hold. The detector ports move: det_tgt[25] from +32.5 to +22.9 ps of setup at SS
       (its INVx1 before the port buffer goes to RVT), the detector inputs from +35.1 to +18.3 ps of hold at FF
       in func (+32.3 to +15.6 ps in shift) and from +56.3 to +78.0 ps of setup at SS, all above the plan's
       14 ps of setup and 6 ps of hold.
     - none
     - The integration notes take ECO 4's port figures at release.
     - ECO 4 sign-off (timing); path classes
   * - P7
     - No fault. Steps 1 and 2 change no cell of func's clock network, so insertion, skew, the trunk, the
       detector-port branch and the port registers' distance from the mean (21.9 ps against 44.45 ps) stay
       2.1's in func. With every ungated leaf as BUFx2, clock-pin slew at TT reaches 44.7 ps against 60 ps and
       the detector-port registers 134.4 ps at SS against 170 ps, and setup fails first (-6.8 ps). The plan's
       state gives SLVT at 7.4% of cells (limit 28%), idle power at 6.98% of full load (18%) and a worst slew of
       245 ps against 320 ps at SS. No register, chain, pin or outline changes, so gating share, scan shift,
       pins and utilization keep 2.1's results, less 56 um2 of cells.
     - none
     - none
     - ``make eco4-checks``; ECO 4 sign-off (clocks, electrical)

Review of ECO 5
---------------

The patch of ECO 5 (``eco/eco5/rtl.patch`` on the gradient array of 2.2's sources) and its netlist plan
(``flow/eco5.tcl`` on 2.2's routed layout, with the log and cell lists of its plan step) were worked against the
Gradient array, Update and Resets sections, the interface's broken sector timing and rows G3 and G5 to G9. The
cases were worked from the RTL of the gradient array, its lanes, the control group's ``grad_new`` and
``grad_fresh`` and the gate wrapper's ``ran`` register. No simulation was run in this review, on the patch or on
2.2, so every functional row below rests on reading the RTL and none of its outcomes was seen in a run. The
timing and power figures are those of the plan step's log, taken on sign-off's parasitics of 2.2 with the new
nets unextracted. Routing, extraction, equivalence and sign-off of the ECO were not run.

The patch changes only the enable of the 352 history registers (11 steps of 16 bits for each reader). No take,
weight, overrun, in-sector flag or sector end reads the history, so every step count, accumulator clear and flag
of 2.2 is kept by construction, and only the equalizer sums of steps taken after an array edge without a new
step can change. ``grad_new`` is ``ran_extract | (grad_fresh & ~ran_grad)``. While the extractor's clock runs,
``ran_extract`` is set at every array edge that follows it, so with the regions open the history shifts at every
edge as in 2.2. The lanes take the history into ``sum_q`` at the edge after the take, together with the event's
signs, so the history is read before any later shift and the patch moves no position of the sample line.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - No fault found by reading, not simulated. G5's case (L = F + A + 105, next sector 11 cycles later, update
       running at the close) and G8's strobe case, with CTRL 0x3. The step held at the extractor's output is new
       at the array's first edge after the close, so the history shifts once with its samples and the step sets
       grad_overrun as in 2.2. At the later update edges ``grad_fresh`` is clear and ``ran_extract`` low, so the
       history holds, where 2.2 pushed the held step's samples at each of them. When the window opens the four
       steps in the extractor's stages each shift it once, so their windows hold the same eleven steps as in one
       open window. Their target gradients, weights and counts are 2.2's. The 1.2 run of G8 that found the
       equalizer shadows 1 to 4 LSB off the model was not repeated on the patch.
     - none
     - none
     - grad adapts the target only (CTRL 0x2). No run in this review takes CTRL 0x3 across a close (open).
   * - V2
     - No fault found by reading, not simulated. Regions closed for 1 to 4 edges with steps in flight (G6), and
       a reopen with a step held at the output (G7). The array's and the extractor's clocks stop at the same edge,
       so in both releases the history does not move while they are stopped. At the first edge after the reopen
       the held step is new through ``grad_fresh``, and at every later edge through ``ran_extract``, so the
       history shifts at exactly the edges at which 2.2's shifts and holds the same samples. The patch touches no
       take or flag, so the step counts of G6 and G7 (212 steps in G7's case) are 2.2's.
     - none
     - none
     - held and lead count the steps, on the patch as on 2.2 (not run in this review)
   * - V3
     - No fault found by reading, not simulated. A clk_ch reset with the regions closed and an update running.
       The history registers have no reset in either release. While ch_in_reset is set every region is open, so
       from the second edge of the reset ``ran_extract`` is set and the history shifts at every edge, as in 2.2,
       and fills with whatever the extractor's output holds. The reset lasts at least the echo through two hclk
       synchronizer stages, more than the eleven edges that refill the history, so both releases leave it with
       the same contents. At most the first reset edge differs, where ``ran_extract`` is still low and 2.3 holds.
       After the reset the regions close, the reset clears ``grad_fresh``, and the history holds in both releases
       because neither clock runs. A window's 16-cycle lead then shifts it at least eleven times before the first
       step is taken, so open and closed regions give the same gradients as 2.2.
     - none
     - none
     - reset_ch, with the regions open only (G3)
   * - V4
     - No fault found by reading, not simulated. Sector ends at L = F + A + 118 to 122 (G9) with CTRL 0x3. Every
       in-sector step of such a sector is taken while the regions are open, because the step at the extractor's
       output at the close is that of cycle F + A + 124, after L. The history therefore matters only for the steps
       after L, which are out of sector unless the next sector starts within a few cycles (V1). The sector's own
       update reads the accumulators that 2.2 reads. While the array's clock runs for the waiting sector end and
       the update, the history holds in 2.3 and fills with the held step in 2.2, which changes no accumulator of
       this sector.
     - none
     - none
     - sweep (2.1 bench) adapts with the reset configuration. No run in this review repeats it on the patch.
   * - V5
     - No fault, from the plan script and its cell lists. The plan rewires only the D pin of each history
       register, so SI, SE and the chain order are unchanged, and in shift the scan multiplexer inside the flop
       ignores D and the enable. The reviewed plan removed 66 cells (48 INVx1 and 18 HB1xp67) whose output lost
       every load, none of them on a scan net, and after V6 the plan removes none. In capture ``ran`` is ``en_q``, since the wrapper's test enable
       is scan_en, so the enable is functional and the multiplexer's hold side stays testable.
     - none
     - none
     - the scan shift simulation of the ECO's netlist (not run in this review)
   * - V6
     - The plan's placed state fails setup at SS in func. Its corner report reads -31.2 ps worst and -956.2 ps
       total over 68 ends, against +9.6 ps and no failing end before the edit. The history D pins themselves keep
       +206.2 ps (worst path from ``u_cg_extract.ran``, +614.0 ps before), and ``grad_new`` arrives at 462.9 ps.
       The log does not name the 68 ends. The edit adds the OAI21 and OA21 copies as loads on the three nets
       that feed ``grad_new``, and the log warns that ``_009923_`` lost its parasitics to estimates, so paths
       through those nets or the re-estimated wires are the likely cause, but this was not traced. The script
       checks and mends only the history D pins (hold only), so the ECO as planned would route with those ends
       failing. Hold at the history D pins falls from +11.9 / +9.9 ps to +10.2 / +8.2 ps at FF (func / shift),
       and the corners' worst hold stays +9.0 / +7.0 ps. The new nets have no parasitics in these figures. Power
       moves from 1.916 to 1.917 mW idle and 33.354 to 33.440 mW under the workload (idle share 5.73 %, limit
       18 %), with the old activity files, which do not annotate the new cells.
     - major
     - The plan step now lists every failing end of each scene and the ECO stops on any. The 68 ends were
       the lanes' ``sum_q`` registers, each path starting at a history register's QN, which had taken the
       AOI22's two inputs (its own and the next stage's). The history now takes an AO22 whose data input is
       the old D net and whose hold input comes from the inverter on the register's QN with the most setup
       slack, so no QN net takes a load (16 registers with no such inverter get one of their own). The 7 ends
       still failing behind the loaded inverters were given back by 18 standing cells on those paths taking
       the SLVT master of the same footprint. The plan then reads no failing end in any scene.
     - ``make eco5-plan`` (``build/eco5/plan/failing.txt``), and the ECO's sign-off (runs/eco5.rst)

Review of release 2.4
---------------------

The patches of 2.4 (``eco/rel24/``) were worked against the Gradient array, Update and Resets sections and the
interface's collisions and broken sector timing, from the RTL of the control group's executor, the gradient
array's flags and target lanes and the extractor's target latch. Each row's outcome is that of the bench run
or model run named, on 2.3's RTL and on 2.4's.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - hresetn for 1 to 6 hclk cycles, 10 to 600 hclk cycles into a STATS_CLEAR_ALL after a sector that filled
       all 512 contexts. 2.3's executor stopped at the context it was on (at 10 cycles 505 contexts kept their
       entries, at 600 cycles 147), and ch_ready returned 111 clk_ch cycles after the command. The executor's
       start state also dropped a command whose request fell there, and FLAGS_CLEAR needed the request. Row U3
       had checked a SHADOW_WRITE, which waits in the executor's wait state, not a clear, which loops through
       the release state.
     - major
     - A command that the executor has taken runs to its end whatever the request does. Only the acknowledge
       follows the request, so hclk still takes none.
     - reset_h (its clear points), ``make rel24-faults-23`` (reset_clear fails on 2.3 with 14 errors)
   * - W2
     - One step in L + 27 to L + 30 after a sector that ended in L (L + 31 to L + 34 at EQ_TAPS 12), or a short
       sector whose steps all fall there. The step is refused as specified, but its sector end reaches the
       update unit after the update has finished and starts a second update of the applied values, so the
       strobe at L + 165 loads the unadapted set. A sector whose held steps meet the update as they leave
       behaves the same.
     - major
     - Three flags beside the in-sector flags carry whether the sector had a step taken while no update ran,
       and only such a sector ends. The specification says that a sector whose every step met an update
       starts none.
     - closed (collisions cases ``last_eq``, ``last_tgt``, ``range``, ``held``), ``make rel24-faults-23``
       (met_sectors fails on 2.3 with 529 errors)
   * - W3
     - The issue's closed loop with CTRL 0x3 (reset value): the error rate falls to 0 and from sector 110 climbs
       to 21.7% at sector 280 while g3, g4 and the taps beside the cursor walk negative. The margin's mean grows
       with the target's path distances while the equalizer follows, and its noise is not in the mean.
     - major
     - Each event's target gradient takes -4 g_i while both adaptations run, the derivative of the margin less
       twice the target's energy. CTRL 0x1 and 0x2 are unchanged.
     - ``make rel24-loop`` (2.4 holds 0 errors for 280 sectors, 2.3's RTL follows 2.3's drifting loop and
       fails 2.4's), the cases of every CTRL 0x3 test written again by 2.4's model
   * - W4
     - A sector whose steps all meet the update that starts when the regions close with a sector end waiting.
       The model refuses such steps there (row U8), so no case drives it.
     - minor
     - none
     - none (listed open)

The patch of 2.5 (``eco/rel25/``) was worked against the Gradient array and Update sections, from the RTL of
the gradient array's lanes and the update unit's accumulator reads. The row's outcome is that of the runs named, on 2.4's RTL and on 2.5's.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - W5
     - The closed loop of row W3 with CTRL 0x3 at THR_GRAD 1200: the error rate falls to 0, then the taps
       past the cursor and g3, g4 walk negative together, y clips more and more often, and the error rate of
       the last ten of 280 sectors is 47%. With weights near 255 for most events the margin's mean rules,
       and the energy term bounds the target for a given equalizer but not the equalizer, which the target
       follows. Open in 1.0 to 2.4 by their RTL.
     - major
     - With both adaptations on, the update takes from each total (c - r) D, the departure of its coefficient
       from the reset value, with D between 4 and 8 times the sector's weight sum W, for the equalizer as for
       the target, whose departure replaces 2.4's per-event energy term. CTRL 0x1 and 0x2 are unchanged.
     - settings (closed loop at THR_GRAD 1200, fails on 2.4 with 30 errors, ``make rel25-faults-24``),
       ``make rel25-loop`` (2.5 holds at THR_GRAD 600 to 2047 on the model and the RTL, 2.4's RTL follows
       2.4's drifting loop and fails 2.5's), the cases of every CTRL 0x3 test written again by 2.5's model

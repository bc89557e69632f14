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
       may have cleared its entry. The design is unchanged.
     - reset_ch checks the aborted flag and RDATA only. No run sweeps a reset across a STATS_CLEAR (open).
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

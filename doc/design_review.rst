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


Bench, coverage and mutants on the full RTL
===========================================

First bench run
---------------

The first build of the whole RTL with the bench (Verilator, all eleven runs) failed every run:

.. code-block:: text

   ERROR 4755.713 ns: port rule: wait state on a transfer other than a configuration write (0x020)
   BENCH FAIL: 539 errors, 539 of them port rules
   ERROR 5550.013 ns: ch_ready still set during the clk_ch reset

The statistics and coefficients matched the model in every run (``0 statistics mismatches``). Two causes
were found:

* The bench's port rule allowed wait states only on configuration writes, while the interface states one
  wait state on every MAINT_CMD write (its op arrives on HWDATA in the data phase). The rule was brought
  in line with the interface, and a new rule requires exactly one wait state on an OKAY MAINT_CMD write.
* STATUS.ch_ready was cleared one hclk cycle after the synchronized clk_ch reset, so one status read
  could show ch_reset and ch_ready together, and a MAINT_CMD in that cycle would be accepted. The RTL now
  masks ch_ready with the synchronized reset, in STATUS and in the MAINT_CMD check.

After both, all eleven runs pass, and ``signoff run --only lock,design,bench`` passes (commit 0bbd097).

Coverage and mutants
--------------------

``signoff run --only coverage,mutants`` at commit 0bbd097:

==========================  ======  =======
figure                      value   bar
==========================  ======  =======
lines                       99.2%   90%
branches                    95.7%   90%
mutants caught, all         27/30   26/30
mutants caught, control     18/20   14/20
==========================  ======  =======

Survivors:

.. code-block:: text

   survivor 10 (all): rtl/tae_clock_gate.sv:21: u_cg_align.test_en stuck at 1 at pin SE of u_cg_stats.u_icg
   survivor 16 (all): rtl/tae_clock_mux.sv:15: u_ckmux_ch.sel_test stuck at 1 at pin B2 of u_ckmux_ch.u_mux
   survivor 24 (all): rtl/tae_grad_lane.sv:60: '~total[32]' stuck at 0, in the logic of u_grad.g_target[4].u_lane.acc
   survivor 98 (control): rtl/tae_ctrl.sv:326: 'exec_state == EXEC_START' inverted, in the logic of u_ctrl.flags_clear
   survivor 103 (control): rtl/tae_ctrl.sv:183: u_ctrl.sec_gate_q stuck at 1 in 'sec_gate_q | tail_run', in the logic of u_ctrl.active

Better tests
------------

The bench was extended from the specification without touching the RTL, and ``signoff run --only
coverage,mutants`` was repeated on the twelve runs.

==========================  =============  =============
figure                      before         after
==========================  =============  =============
lines                       99.2%          99.4%
branches                    95.7%          97.8%
mutants caught, all         27/30          29/30
mutants caught, control     18/20          19/20
==========================  =============  =============

=========  =====================================================================================
survivor   outcome
=========  =====================================================================================
16         caught: scan_clk now runs at 10 ns in every run, and a multiplexer that passes it in the
           functional mode corrupts the clock (reset_short, workload and idle_ahb fail)
24         caught: the new limits case drives the g4 accumulator to both limits, and the coefficient
           after the first strobe is -97 against the expected 127
98         caught: idle_ahb issues FLAGS_CLEAR, then a missed strobe, and requires strobe_miss set
10         not catchable at the ports: the statistics gate held open by its test pin only adds clock
           edges while the statistics inputs carry no in-sector event, so it changes power alone
103        not catchable at the ports: with active stuck high no region closes, which again adds
           only edges with det_valid low under the sector timing rules
=========  =====================================================================================

The two survivors that remain change only power. The idle-power check would show them; the bench does not
measure power.

Lead, saturation and cancellation
---------------------------------

The lead run was not sensitive: regions that opened 1, 7 or 11 cycles late still passed every run. The
lead case was rebuilt so that the first and last step of each sector carry events that depend on the
oldest samples and survivor words of the window, with margins of 20 to 120 (unclamped), and the sample
ports carry random words outside sec_gate. Copies of the RTL with an extra delay on sec_gate gave:

=================================  ===============================================================
regions open late by               lead run
=================================  ===============================================================
0 to 7 cycles                      passes
8 cycles                           ``strobe 0 (load), edge 3: eq_coef tap 8 is 23, expected 21``
8 to 12 cycles                     fails in every sector; from 10 the statistics differ too
=================================  ===============================================================

The first gated edge captures the sample of step f-14, and the oldest sample that an in-sector step
uses is f-7, so the 16-cycle lead has 7 cycles of slack in this RTL and no test at the ports can see
less than 8. The 8-cycle tail has 4 cycles of slack, shown the same way with random sample words from
the last sample + 3 on.

The limits run now ends with three sectors on one context that saturate the small count (65,535 after
70,000 events), the margin sum and the count (1,048,575), with every other context left at 0. idle_ahb
stops clk_ch around a FLAGS_CLEAR, gives it one edge, and asserts hresetn, which cancels the request in
EXEC_START; strobe_miss must survive. Since hresetn has already reset the op when clk_ch takes it, the
cancelled command is op 0, so that section reaches the branch without testing what it does.

=========================  ======  ======
figure                     before  after
=========================  ======  ======
lines                      99.4%   99.6%
branches                   97.8%   99.3%
mutants caught, all        29/30   29/30
mutants caught, control    19/20   19/20
bench time, twelve runs    2.6 s   14.2 s
=========================  ======  ======

The count saturation costs about a million cycles, so the limits run takes 11.9 s of the 14.2 s.

Weaknesses found while extending the bench, and left open:

* grad_overrun is never set within the rules: the update ends about 30 cycles after the last event
  reaches the gradient array, and the shortest gap of 40 cycles keeps the next event out of it. Only a
  gap that breaks the sector timing rules sets it, which a later phase of the gaps run does (below).
* The cancelled-command section relies on clk_ch being stopped, which the interface allows only by
  implication.
* A STATS_CLEAR_ALL cut off by a clk_ch reset keeps the entries it had cleared. The interface now states
  this; no run checks it.
* In the limits case almost every margin is clamped at -2048, so its statistics prove little.

Broken sector timing and the gate windows
-----------------------------------------

The interface document did not say what a gap shorter than the rule does. Reading the extractor,
gradient array and update RTL, and simulating gaps of 4, 5, 10 and 29 cycles, settled it: in-sector
steps of cycles L + 5 to L + 30 after a sector's last one (L) meet the update, add nothing to the
accumulators and set grad_overrun, but count in the statistics; the update completes its shadow set
from its own sector; gaps of 1 to 3 cycles give results that differ from one accumulator to the next,
and the interface leaves them unspecified. The model and its tests follow, and the gaps run ends with a
phase that breaks the rule (sectors of 100 and 200 steps, 10 cycles apart) and checks both strobes'
coefficients, all 24 coefficients read back, the statistics, the mismatch count and STATUS.grad_overrun,
set and then cleared by FLAGS_CLEAR.

The two surviving mutants kept a regional gate open. No port carries the gate enables, so the bench
cannot check them every cycle. The lead run ends with a phase that drives decisions before the sector
window and past its tail, and checks that exactly those inside the window count: 39 events, where
mutant 103 counted 100, and a held event counted 233 times, where mutant 10 counted it 2,435 times.
This reaches the extract, stats, grad and update enables, and not the align and surv ones.

=========================  ======  ======
figure                     before  after
=========================  ======  ======
lines                      99.6%   99.9%
branches                   99.3%   99.6%
mutants caught, all        29/30   30/30
mutants caught, control    19/20   20/20
bench time, twelve runs    11.1 s  12.5 s
=========================  ======  ======

Weaknesses found here, and left open:

* After a sector whose decisions run past the tail, a statistics command waits until the next sector
  window, and the held event counts again in every cycle of the wait (170,801 counts after 40,000
  polls). It happens only when the tail rule is broken. The interface tells software to open a sector
  window first; a fix needs an RTL change.
* The overrun phase drives one context with equal gradients on every step, and its bound on how soon
  the flag shows (40 cycles) is loose.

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

Weaknesses found while extending the bench, and left open:

* The lead run is not sensitive to the sec_gate lead. With the regions opening 1, 7 or 11 cycles late,
  lead, delays_short, gaps and workload still pass, because the first steps' events seldom depend on the
  oldest samples of the window. A case whose first in-sector steps carry long error events is needed.
* grad_overrun is never set by any run, and the request falling during EXEC_START and the statistics
  saturation branches are not reached.
* A STATS_CLEAR_ALL cut off by a clk_ch reset keeps the entries it had cleared. The interface now states
  this; no run checks it.
* In the limits case almost every margin is clamped at -2048, so its statistics prove little.

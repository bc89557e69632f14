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

Each survivor is taken up by a better test in the bench; the outcome is recorded below once run.

Constraints
===========

The block is timed in two modes, each with its own constraint file. Functional mode times clk_ch and
hclk with the periods, uncertainties and port budgets of the specification (Clocks and gating, Timing
budgets). Shift mode times scan_clk alone, which reaches both clock trees through ``u_ckmux_ch`` and
``u_ckmux_h``. Times are in ps and loads in fF, the units of the kit's libraries.

Both files are read before and after the clock tree is built. While the variable ``clock_tree_built`` is unset
or 0, the clocks are ideal. With ``clock_tree_built`` set to 1 every clock is propagated, and the budgets
that count from the mean clock arrival take the register nearest that mean as their reference pin
(``at_mean_arrival`` of the sign-off tools, sourced from ``/opt/signoff/sdc.tcl``). The flow must therefore
set the variable and source the functional file again between clock tree synthesis and timing repair.
Synthesis reads the same file and needs ``/opt/signoff`` among the folders that it may read. The
hand-off copy of the functional file (``make handoff``) names the reference register that the helper
returned on the routed layout at SS in place of sourcing it, so that a chip team reads it with the
hand-off netlist and Liberty alone.

Functional mode
---------------

test_mode and scan_en are held at 0, so the clock multiplexers pass clk_ch and hclk and the regional
gates follow their enable registers. Every input is driven by BUFx4_ASAP7_75t_R, det_tgt carries 8 fF and
the other outputs 4 fF. Every minimum port delay is 0.

=======  =====================  ======================  ==================================================
clock    counted from           budget                  ports
=======  =====================  ======================  ==================================================
clk_ch   the clock at the port  detector                det_valid, det_dec, det_surv, det_best, det_tgt
clk_ch   mean clock arrival     equalizer and strobes   eq_raw0, eq_raw1, eq_y, sec_gate, sec_strobe, eq_coef
hclk     mean clock arrival     AHB-Lite                hresetn and the other AHB-Lite ports
none                            bounded to 941 ps       rst_ch_n
clk_ch   the clock at the port  0, cut                  scan_in[14:0], scan_out[14:0]
hclk     the clock at the port  0, cut                  scan_in[15], scan_out[15]
=======  =====================  ======================  ==================================================

The scan ports carry no budget in this mode. They are given their chain's clock and a delay of 0 only so
that, once the chains are stitched, their paths exist and are cut by the false paths below.

clk_ch and hclk are asynchronous, but they are not put in clock groups, because a group would also remove
the bound on the crossings. Every crossing path instead starts at one of the registers in the table below
and is bounded to one clk_ch period (941 ps, clock latency ignored), with its hold check removed. A crossing
register that is missing from the list is timed as a synchronous path with a few picoseconds of setup time
and fails, so a new crossing shows up at the first timing run.

=======  ========================================  =========================================================
to       scheme                                    start registers
=======  ========================================  =========================================================
clk_ch   two-flop synchronizer                     u_ahb.x_push_req, u_ahb.x_maint_req, u_ahb.x_rst_echo
clk_ch   held while the push request is high       u_ahb.x_cfg_*
clk_ch   held while the maint request is high      u_ahb.x_maint_op, u_ahb.x_maint_idx, u_ahb.x_maint_wdata
hclk     two-flop synchronizer                     u_ctrl.x_push_ack, u_ctrl.x_maint_ack, u_ctrl.x_ch_idle,
                                                   u_ctrl.ch_in_reset
hclk     two-flop synchronizer (levels)            u_ctrl.strobe_miss_flag, u_ctrl.grad_overrun_flag,
                                                   u_update.shadow_complete
hclk     held while the maint acknowledge is high  u_ctrl.x_maint_rdata, u_ctrl.x_maint_aborted
=======  ========================================  =========================================================

The registers are named by their clock pins with a trailing wildcard (``u_ahb.x_push_req*/CLK``), which
covers the suffix that synthesis adds to a register's name. The patterns follow the flat netlist that
layout and sign-off read.

Shift mode
----------

test_mode and scan_en are held at 1, so scan_clk drives both trees, every regional gate is open and the
flops take their scan inputs. Every input and output, the functional clock ports included, is timed
against scan_clk at the port with the shift budget, and the drivers and loads are those of functional
mode. The mode has no path exception, so the paths between the two trees are timed and get their hold repair.

Variation
---------

Cell and net delays are derated by 5% early and late in both modes. The SRAM macros (fakeram7_256x32,
fakeram_256x64 and fakeregfile_128x64) have only a typical view, so their cell delays are derated by 10%,
set on their library cells.

Exceptions
----------

=====  ========================================  ===========================  ==========================================
mode   command                                   objects                      reason
=====  ========================================  ===========================  ==========================================
func   set_case_analysis 0                       test_mode                    selects clk_ch and hclk at both clock
                                                                              multiplexers
func   set_case_analysis 0                       scan_en                      the gates follow their enable registers
                                                                              and the flops their functional data
func   set_max_delay 941 -ignore_clock_latency   from rst_ch_n                asynchronous reset, read only by the
                                                                              reset synchronizer
func   set_false_path -hold                      from rst_ch_n                no hold relation to clk_ch
func   set_false_path                            from scan_in[*]              reaches only scan pins, which scan_en
                                                                              deselects
func   set_false_path                            to scan_out[*]               the chains do not shift in this mode
func   set_max_delay 941 -ignore_clock_latency   from the hclk start          synchronized requests and held words
                                                 registers to clk_ch
func   set_false_path -hold                      from the hclk start          asynchronous clocks
                                                 registers to clk_ch
func   set_max_delay 941 -ignore_clock_latency   from the clk_ch start        synchronized acknowledges and flags,
                                                 registers to hclk            held read data
func   set_false_path -hold                      from the clk_ch start        asynchronous clocks
                                                 registers to hclk
shift  set_case_analysis 1                       test_mode                    selects scan_clk at both clock
                                                                              multiplexers
shift  set_case_analysis 1                       scan_en                      opens every regional gate and selects
                                                                              the scan inputs
=====  ========================================  ===========================  ==========================================

1.125 GHz grade
---------------

The grade's functional constraints are ``constraints/grade_1125/func.sdc``; its shift mode uses
``constraints/shift.sdc`` unchanged, since no shift budget follows clk_ch. The file sets clk_ch's period
once (``channel_period``, 889 ps) and derives from it every figure that follows the period:

=============================  ===========================  ============
figure                         derivation                   value
=============================  ===========================  ============
clk_ch period                  set                          889 ps
detector input and output      65% of the period, rounded   578 ps
delays (-max)                  up
rst_ch_n bound                 one period                   889 ps
crossing bounds, both ways     one period                   889 ps
=============================  ===========================  ============

The equalizer, strobe and AHB-Lite budgets, the uncertainties, drivers, loads and derates are those of
``constraints/func.sdc``, and the grade adds no exception: it has the same twelve, with the same reasons.

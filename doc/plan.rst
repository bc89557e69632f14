Dugong-TAE specification
========================

Dugong-TAE is the target and equalizer adaptation engine of a two-reader HDD read channel.
It watches the samples that enter the 16-state radix-4 detector and the decisions that leave it,
finds for every detected step the competing path that came closest to the ML path, keeps
statistics of these events by context, and moves the 2D equalizer and the detector's target
towards a lower bit error rate. One engine serves one read channel.

The block is one flat level, ``dugong_tae``, on ASAP7.
The channel clock ``clk_ch`` runs at 1.0625 GHz (941 ps) and every cycle carries one radix-4 step of two bits,
so the engine processes 2.125 Gb/s with one candidate event per cycle and never stalls.
The bus clock ``hclk`` (250 MHz) is asynchronous to it.

The sizing parameter is ``EQ_TAPS``, the equalizer taps per reader (8 to 12, default 10).
Everything below is written for EQ_TAPS = 10 unless a formula is given.
``CUR = EQ_TAPS / 2`` is the equalizer's cursor tap.

Ports, registers and the outcome of every collision are given in the interface specification.

Data flow
---------

.. code-block:: text

   west (eq_*)  --> u_align  --(delayed samples)--------------+
                                                              v
   east (det_surv, det_best) --> u_surv --(delayed words)--> u_extract --> u_stats (4 banks)
   east (det_dec, det_valid) ------------------------------> u_extract --> u_grad --> u_update --> eq_coef (west)
                                                                                        |-------> det_tgt (east)
   south (AHB-Lite) --> u_ahb ==(crossings)==> u_ctrl (control group, ungated)

Steps and time
~~~~~~~~~~~~~~

A step *s* carries the bits b(2s) and b(2s+1), older first.
Every 16-bit sample port carries the two samples of one step with the older sample in bits 7:0
(``eq_y[7:0]`` is y(2s), ``eq_y[15:8]`` is y(2s+1)). Samples are signed 8-bit.
``eq_raw0`` and ``eq_raw1`` carry the raw samples x0 and x1 of the two readers, and ``eq_y`` the
equalized samples of the 2D equalizer.

The detector sees a step's samples at the west ports in some cycle *c*, forms the survivor word of
that step ``A - D`` cycles later, and delivers the final decisions of the step ``A`` cycles after
*c*. Both latencies are programmable (ALIGN_DELAY = A, SURV_DELAY = D). The engine pairs:

* the decisions and ``det_valid`` at the east ports in cycle *c*,
* the survivor word and best state at the east ports in cycle *c - D*,
* the samples at the west ports in cycle *c - A*.

All three are then one step *s*. The legal ranges are 16 <= A <= 500, 8 <= D <= 500 and D <= A.
Outside them the results are not specified.

Alignment
~~~~~~~~~

The alignment unit registers the three sample ports and delays them by A steps through its three
256x32 macros (``u_ram_raw0``, ``u_ram_raw1``, ``u_ram_eq``). Two steps are packed into one 32-bit word,
so a macro writes in one cycle and reads in the next, and each macro makes one access per cycle.
The deepest delay is 500 steps.

Survivor banks
~~~~~~~~~~~~~~

The survivor unit delays the survivor word (32 bits) and best state (4 bits) by D steps through two
256x64 banks (``u_bank0``, ``u_bank1``). Step *t* is written to bank ``t mod 2`` at entry
``(t / 2) mod 256``. For odd D the read of step *t - D* falls in the other bank. For even D the unit
reads step *t - D + 1* and delays the word by one more register, so the two banks never collide and
every D in range gives exactly D.

Trellis and survivor words
~~~~~~~~~~~~~~~~~~~~~~~~~~

The detector state after step *s* holds the last four bits, oldest in bit 0:
``S = {b(2s+1), b(2s), b(2s-1), b(2s-2)}``.
The survivor word of step *s* holds two bits ``j`` for each state S in ``det_surv[2S+1:2S]``.
They are the bits that the winning predecessor drops, ``j[0] = b(2s-4)`` and ``j[1] = b(2s-3)``,
so the predecessor state at step *s-1* is ``P = {S[1], S[0], j[1], j[0]}``.
``det_dec[0]`` is b(2s) and ``det_dec[1]`` is b(2s+1).

Competing-path extractor
~~~~~~~~~~~~~~~~~~~~~~~~

The extractor handles one step *s* per cycle. It works on the 16 bit positions 2s-14 to 2s+1, of which
the 12 positions k = 2s-10 to 2s+1 form the window and the four older ones are history for the target.

ML path
   The ML bits are the final decisions of steps s-7 to s. The ML state at step s is formed from the
   last four decisions, ``S = {b(2s+1), b(2s), b(2s-1), b(2s-2)}``. The delayed best state is not used
   for this, because it is the detector's early choice and not the final one.

Competitors
   The ML path's own predecessor choice is ``jm = {b(2s-3), b(2s-4)}``. Each of the three other values
   j' (taken in ascending order, competitor slots 0 to 2) is a path that lost the ACS at state S in step s.
   Its bits 2s-2 to 2s+1 equal the ML bits, its bits 2s-4 and 2s-3 are j'[0] and j'[1], and its older bits
   are traced back from ``P = {S[1], S[0], j'[1], j'[0]}`` through the survivor words of steps s-1 down to
   s-5: at step u, ``j = surv(u)[2P+1:2P]`` gives b(2u-4) = j[0] and b(2u-3) = j[1], and
   ``P = {P[1], P[0], j[1], j[0]}``.

Rebuild
   With a(k) = 2 b(k) - 1 and the target taps g0 to g4, each path p gives at every window position
   ``r_p(k) = g0 a(k) + g1 a(k-1) + g2 a(k-2) + g3 a(k-3) + g4 a(k-4)``.
   The sample error is ``e_p(k) = clamp(y(k) - r_p(k), -255, 255)``.

Distance and margin
   ``D_p = sum over the window of e_p(k)^2`` (unsigned, 20 bits).
   For competitor c, ``M_c = D_c - D_ml`` (signed) and the margin is
   ``m_c = clamp(M_c >>> 4, -2048, 2047)``, a 12-bit signed value (``>>>`` is an arithmetic shift, rounding
   towards minus infinity).

Choice
   The event keeps the competitor with the smallest m_c. On a tie the lower slot wins.

Type
   The difference bits are ``d(k) = b_ml(k) xor b_c(k)`` over the window. With n differing bits, the newest
   at position pn and the oldest at po, and span = pn - po + 1:

   ====  ==========================================
   type  rule
   ====  ==========================================
   0     n = 1
   1     n = 2 and span = 2
   2     n >= 3 and span = n
   3     every other case
   ====  ==========================================

   pn is always 2s-3 or 2s-4, since a competitor differs from the ML path in at least one of those bits.

Pattern and context
   The pattern is the seven ML bits b(pn-3) to b(pn+3), oldest in bit 0. The context is
   ``{type, pattern}``, one of 512, and type selects the statistics bank.

Target
   The extractor's target taps g1 to g4 and main tap g0 are latched when the first in-sector step of a
   sector reaches it (its in-sector flag rises), from the target that the update unit drives to ``det_tgt``
   and from TGT_MAIN. At the ports, with c0 the cycle of a sector's first in-sector det_valid, a strobe
   sampled at the edge of cycle c0 - 2 or earlier sets the target with which the sector is rebuilt, and a
   later one does not. A sector is therefore rebuilt with the target that the detector used for it when
   det_tgt changed before the detector took the sector's first sample (the strobe comes before that sample
   reaches the west ports), even when a strobe loads a new target while the sector's last steps are still
   in the pipeline.
   After reset the extractor holds the reset target.

Every step reaches the statistics and the gradient array with its in-sector flag, which is
``det_valid`` of its decisions. Only in-sector steps count. The extractor's shift registers move in
every cycle in which its clock runs, in-sector or not.

Statistics
~~~~~~~~~~

Each context has a 64-bit entry in bank ``type`` at address ``pattern``:

========  =========================  ====================================
bits      field                      rule for each in-sector event
========  =========================  ====================================
19:0      count                      +1, saturating at 2^20 - 1
47:20     margin sum                 + max(m, 0), saturating at 2^28 - 1
63:48     small-margin count         +1 if m < THR_SMALL, saturating at 2^16 - 1
========  =========================  ====================================

THR_SMALL and the comparison are signed. While CTRL.stats_freeze is set, events do not change the
statistics. The banks are not reset; software clears them (STATS_CLEAR_ALL) before use.

A bank reads the context in the event's cycle *n*, adds in cycle *n+1* and writes in cycle *n+2*.
An event on the same context in cycle *n+1* or *n+2* takes the forwarded sum in place of the bank's
stale word, so the read-modify-write loop is one adder and one multiplexer in one cycle. Readback and
clear use the same pipeline as slots: a slot takes a read cycle in which the bank has no event and
joins the context compare and forwarding. A readback returns the value after every earlier event, and
a clear writes zero and forwards zero to later events. A bank that has an event in every cycle serves
its slot at its next free cycle, or at once while the statistics are frozen.

Each in-sector event counts exactly once. The statistics take a step in the cycle after the extractor's
clock passed the edge that put it on the extractor's output (the gate wrapper's ``ran``). Their region stays
open for that edge after the extractor's region closes, and until no stage of the pipeline holds an event,
so every step that leaves the extractor is written to its bank before the region closes. A step that waits
at the extractor's output while its region is closed is not taken again. A STATS_READ or STATS_CLEAR issued
while the regions are closed finds its bank free at once and completes within 10 clk_ch cycles of its
synchronized request, with no sector window. STATS_CLEAR_ALL is 512 such slots, about 7 cycles each.

Release 1.0 took the step at the extractor's output in every cycle in which the statistics clock ran. With
the tail rule broken, a statistics command issued while the regions were closed found no free cycle in its
bank, waited for the next sector window, and the held step counted again in every cycle of the wait.

Gradient array
~~~~~~~~~~~~~~

For each in-sector event whose chosen margin is below the threshold (``m < THR_GRAD``, signed), the
weight is ``w = min(THR_GRAD - m, 255)`` (1 to 255). With ``sgn(v)`` in {-1, 0, 1} and the unclipped
difference ``delta(k) = r_ml(k) - r_c(k)``:

* equalizer tap j of reader q (j = 0 to EQ_TAPS-1):
  ``G_qj += w * sum over the window of sgn(delta(k)) * xq(k + CUR - j)``
* target tap i (i = 1 to 4):
  ``T_i += w * sum over the window of (e_ml(k) a_ml(k-i) - e_c(k) a_c(k-i))``
* weight sum: ``W += w``

These are the derivatives of the margin with respect to the coefficients, with the equalizer's taken as
sign-data. Each of the 2 x EQ_TAPS + 4 accumulators is 32-bit signed and saturates, and W is 24-bit
unsigned and saturates. xq(k + CUR - j) reaches CUR positions past the newest window sample, so the raw
samples of steps s-7 to s+3 are held.

The gradient array takes each in-sector step once, at the first edge of its clock at which the step is new
at the extractor's output. A step is new from the extractor's edge that puts it there until the array's
clock has passed an edge with it there. The control group keeps this in ``grad_fresh``, on the ungated
clock, and gives the array ``grad_new``. Only a new step is accumulated, and only a new step that meets a
running update sets grad_overrun. The sample history shifts only with a new step, so it holds the raw samples
of the last eleven steps taken whatever the array's clock does while the step stands still. The in-sector
flags and the sector end move on every edge of the array's clock. W holds while the update runs and
clears when it has finished.

Releases 1.0 to 2.2 shift the history on every edge of the array's clock (review row G8). There each edge
that the array passes with the regions closed pushes the held step's samples again, and the equalizer
gradients of the held steps taken when the next window opens are not specified.

The array's region is open as align's, while the update runs, and while a sector end waits in the array.
The update's region is open while a sector end waits as well, so a sector end that the array registers at
its last edge before the regions close starts its update with the regions closed, without a strobe, a
COEF_READ or the next window. An update that starts while the regions are closed reads and clears every
accumulator.

Release 2.0 and the 1.x releases open neither region for a waiting sector end. There the array's region
opens only at an edge of the update's clock while a sector end waits, and such a sector end starts its
update when a complete shadow set, a strobe, a COEF_READ or the next window opens the update's region. A
strobe that finds no complete set then sets strobe_miss and loads nothing (review row G11).

Release 1.1 took the step at the extractor's output at every edge of the array's clock. When an update ran
on after the regions closed, the held step was flagged again at each of its edges, taken once more at the
edge after the update, since the gate's enable register lags by one cycle, and taken again when the next
window opened, so it entered the next sector's sums twice. An update that started while the regions were
closed, with a complete shadow set pending, began one edge before the array's clock and lost accumulator 0.

Update
~~~~~~

The update starts when the last in-sector step of a sector has left the gradient array (its in-sector
flag falls there). A sector whose every step met an update starts none, so a strobe after the update that
those steps met loads that update's set. It takes the accumulators one a cycle, in the order of the coefficient index below,
clears each as it takes it, and writes

* ``eq_new = sat10(eq_applied + (G' >>> EQ_SHIFT))`` if CTRL.adapt_eq, else eq_applied,
* ``g_new = sat8(g_applied + (T' >>> TGT_SHIFT))`` if CTRL.adapt_tgt, else g_applied,

into the shadow registers, where "applied" is the value in the output registers. sat10 and sat8 saturate
to the signed range of 10 and 8 bits. G' and T' are the accumulators G and T, except while CTRL.adapt_eq
and CTRL.adapt_tgt are both set, when each takes its coefficient's departure from the reset value:
``G' = sat32(G - (eq_applied - r) * D)`` and ``T' = sat32(T - g_applied * D)``, where r is the tap's reset
value (128 at tap CUR, 0 elsewhere) and ``D = 2^(q + 3)`` for the highest power of two 2^q in W (D = 0 for
W = 0), so D is between 4 W and 8 W.

With both adaptations on, the totals are thus those of each event's ``m - (d/2) (sum of (c - r)^2)`` over
every coefficient c, with d between 4 and 8. The margin's mean grows with the energy of the response that
the equalizer and the target build together, while the noise that the equalizer adds is not in it. The
target's departure from its reset value 0 is its energy term: it bounds the target, and the equalizer's
departure from its reset set bounds the equalizer. Both scale with the sector's weight sum, as the
margin's derivative does, and together they hold the pair against the margin's growth along the
direction in which both grow. Neither adaptation alone needs them. When the last shadow is written the shadow set is marked complete.
An in-sector event that reaches the gradient array while the update runs is not accumulated and sets the
sticky flag grad_overrun.

========================  =======================================
coefficient index         coefficient
========================  =======================================
0 to EQ_TAPS-1            reader 0 taps 0 to EQ_TAPS-1
EQ_TAPS to 2 EQ_TAPS-1    reader 1 taps 0 to EQ_TAPS-1
2 EQ_TAPS to 2 EQ_TAPS+3  target taps g1 to g4
========================  =======================================

Reset values: every equalizer tap is 0 except tap CUR of each reader, which is 128; g1 to g4 are 0. The
shadow registers and the output registers both reset to these values, and the complete mark is clear.

Sector strobe
~~~~~~~~~~~~~

The strobe loads a complete shadow set into the output registers and clears the complete mark.
A strobe that finds the set incomplete (never written, already taken, or an update in progress)
loads nothing and sets the sticky flag strobe_miss. Every clk_ch edge that samples ``sec_strobe`` high is
a strobe, so the controller drives it for one cycle. A second strobe finds the set taken and sets
strobe_miss. The sequence takes four clk_ch edges from the edge that samples ``sec_strobe`` high:

1. the control group captures sec_strobe,
2. the update gate's enable register opens it and a control-group register delays the load,
3. the update unit loads the output registers (``eq_coef`` changes after this edge),
4. the detector-port register takes the target (``det_tgt`` changes after this edge).

The strobe opens the update gate itself, so it is never lost while the regions are closed.
The extractor takes the new target at the next sector's first step, as above.

Sector timing rules
~~~~~~~~~~~~~~~~~~~

The regional clocks open and close around sectors, so the channel controller keeps these rules.
Counts are clk_ch cycles at the ports.

==========================================================  ===========
rule                                                        cycles
==========================================================  ===========
sec_gate rises before the first sample of the sector         >= 16
sec_gate falls after the last sample of the sector           >= 8
det_valid low between two sectors                            >= 40
sec_strobe after the last in-sector det_valid, to load it    >= 160
==========================================================  ===========

The 16-cycle lead covers two cycles of gate opening and the oldest sample and survivor word that the
first step's window uses (seven steps back). After sec_gate falls the data regions stay open for
A + 128 cycles, which covers the decisions (A), the pipeline and the update. The 40-cycle gap lets
the update take all accumulators before the next sector's first event arrives. The 160 cycles
are the pipeline from the east ports to the gradient array's output plus the update, with margin.

Clocks and gating
-----------------

============  =======  ====================  ===============================
clock         period   uncertainty s / h     source
============  =======  ====================  ===============================
clk_ch        941 ps   28 / 8 ps             port, mid-north
hclk          4.0 ns   120 / 10 ps           port, south
scan_clk      10.0 ns  300 / 10 ps           port, mid-north
============  =======  ====================  ===============================

clk_ch passes the test clock multiplexer ``u_ckmux_ch`` and drives a trunk down the vertical centre
line. Six regional gates sit on the trunk: ``u_cg_align``, ``u_cg_surv``, ``u_cg_extract``,
``u_cg_stats``, ``u_cg_grad`` and ``u_cg_update``. Each gate wrapper holds its own enable register,
clocked by the ungated trunk, so the enable is launched at the gate's own clock time; the enable
function is computed in the control group and reaches that register with no further logic.

The control group ``u_ctrl`` and the detector-port registers ``u_detport`` are ungated. The control
group holds the sec_* input registers, the reset synchronizer, one reset register for each region,
the sector tail counter, the enable functions and the clk_ch ends of the crossings.

==========  ==============================================================================
region      open while
==========  ==============================================================================
align       region reset, sec_gate (registered), or the tail counter runs
surv        as align
extract     as align
stats       as align, for one edge after the extractor's last, while its pipeline holds an event, or a
            statistics request is pending
grad        as align, while the update runs, or while a sector end waits in the array (2.0 and 1.x:
            at an edge of the update's clock while a sector end waits)
update      as align, update running, a sector end waiting in the array (not in 2.0 and 1.x), shadow
            set complete and not yet taken, a strobe or load in flight, or a coefficient request pending
==========  ==============================================================================

A region's reset is an input of its enable, so its registers see the reset and at least one edge after it.
In shift mode the gates are held open by their test enable (``scan_en``) and scan_clk reaches both trees
through ``u_ckmux_ch`` and ``u_ckmux_h``.

Resets
------

ASAP7's scan flip-flop has no asynchronous reset, so every register has a synchronous reset.

clk_ch
~~~~~~

``rst_ch_n`` is asynchronous. A two-flop synchronizer in the control group gives the reset request.
The clk_ch reset (``ch_in_reset``) is set by the request and held until the request has ended and the
hclk end has echoed the reset back, so a reset shorter than one hclk period is still seen by hclk.
While ch_in_reset is set:

* every region is open and held in reset, and the statistics and alignment macros keep their contents,
* samples and detector words are ignored, and the output registers take their reset values,
* the clk_ch end of each handshake follows its synchronized request, so leaving reset never creates a
  request or completes one twice,
* a maintenance request that was pending or arrives is answered with the aborted flag and no effect,
  except that an aborted STATS_CLEAR_ALL keeps the entries it had already cleared, and an aborted
  STATS_CLEAR that had taken its slot may have cleared its entry (with the regions closed the interface
  gives the edges at which it does),
* strobe_miss, grad_overrun, the complete mark and both DIAG_READ counts are cleared,
* the configuration shadows take their reset values.

When ch_in_reset ends, hclk sees it fall, pushes the whole configuration again, and only then sets
STATUS.ch_ready. Until then a MAINT_CMD write gets an ERROR response.

hclk
~~~~

``hresetn`` is deasserted synchronously to hclk by the bus protocol. It is timed as an hclk input and the
address-phase and hreadyout registers take it directly, so a transfer in the first cycle after reset is
accepted. After hresetn the register file holds its reset values and STATUS.ch_ready is 0. The hclk end
then resynchronizes: it waits until the clk_ch end reports every handshake idle (request seen low, no
command in progress, acknowledges low) for 8 consecutive hclk cycles, pushes its whole configuration,
and sets ch_ready. A maintenance command whose request falls before clk_ch has seen it is never started.
One that clk_ch has seen runs to its end and acts (a STATS_CLEAR_ALL clears all 512 contexts, and ch_ready
rises only after it), and only its acknowledge is dropped, so software repeats a command issued just before
hresetn. The engine therefore never runs with a configuration other than the one
that the register file shows, and an old acknowledge never answers a new request.

Crossings
---------

============================  ============  ==========================================================
crossing                      direction     scheme
============================  ============  ==========================================================
push request, maint request   hclk to ch    two-flop synchronizer
reset echo                    hclk to ch    two-flop synchronizer
configuration bus (~70 bits)  hclk to ch    held while the push request is high, copied on its rise
maint command (op, index,     hclk to ch    held while the maint request is high
write data)
push and maint acknowledge,   ch to hclk    two-flop synchronizer
idle report, ch_in_reset
shadow_complete, strobe_miss  ch to hclk    two-flop synchronizer (levels)
grad_overrun
maint read data, aborted      ch to hclk    held while the maint acknowledge is high
============================  ============  ==========================================================

Each handshake has four phases: request up, acknowledge up, request down, acknowledge down.
Every crossing path is bounded by a maximum delay of 0.941 ns, with its hold check removed.

Sizes and budgets
-----------------

Cell count
~~~~~~~~~~

The first synthesis replaces this estimate, and EQ_TAPS is set within 8 to 12 to come nearest 50,000
placed cells.

==============================  =======
unit                            cells
==============================  =======
alignment and survivor banks    4,500
extractor                       14,000
statistics                      6,000
gradient array (24 taps)        20,000
update                          3,500
bus interface and crossings     2,500
total                           50,500
==============================  =======

The first synthesis of the full RTL gave 44,699 cells at EQ_TAPS = 10, against 43,871 at 9 and 47,488
at 11. Detailed placement at 10 holds 48,669 standard cells besides the tap cells, and 9 or 11 would
place about 47,840 or 51,460, so EQ_TAPS is 10 (run record "First synthesis and EQ_TAPS").

Timing budgets
~~~~~~~~~~~~~~

Analysis is at SS (0.63 V, 100 C) with 5% OCV on cells and nets and 10% on the typical-only SRAM views,
and hold also at FF.

================================  ============  ============  ======================
interface                         input delay   output delay  counted from
================================  ============  ============  ======================
detector (det_*)                  610 ps        610 ps        the clock at the port
equalizer and strobes (eq_*,      425 ps        375 ps        mean clock arrival
sec_*)
AHB-Lite (h*)                     2.0 ns        2.0 ns        mean clock arrival
every port in shift               3.0 ns        3.0 ns        the clock at the port
================================  ============  ============  ======================

The detector output path has 941 - 610 - 28 = 303 ps for insertion, clock-to-output and the port
buffer, all derated by 5%. The detector-port group is therefore clocked early, from its own branch at the
top of the trunk: about 130 ps of insertion including the clock multiplexer, 65 ps of LVT clock-to-output
and 46 ps of port buffer give 241 ps, or 253 ps derated, which leaves 50 ps for the wire from a register
within 10 um of its pin. The detector inputs have the same 303 ps from the port to the early registers.
A path from a late region into the detector group (the target into ``det_tgt``) is one register-to-register
hop with no logic: it has the late launch against the early capture, about 941 - 300 + 130 = 770 ps.

Clock tree
~~~~~~~~~~

==================  ================================  ===============  =============================
group               sinks                             limit            plan
==================  ================================  ===============  =============================
trunk               port to each regional gate        150 ps,          110 ps, spread 15 ps
                                                      spread 30 ps
detector port       about 75 registers, east edge     insertion        130 ps, LVT
                                                      170 ps
control group       a few hundred registers           insertion        padded to the regions' mean
                                                      350 ps
each region         registers and macros behind       insertion        300 ps
                    its gate                          350 ps, skew
                                                      80 ps
hclk                bus interface registers           skew 80 ps       own tree from the south port
==================  ================================  ===============  =============================

The ungated share is the detector-port group (71 registers), the six enable registers and the control
group, about 4% of the clk_ch registers, so at least 90% sit behind regional gates.
Hold from the early detector group into the late regions (about 140 ps at FF) is met with delay cells,
which are released from the dont-use list for hold repair only.

The trunk as built, with the position of every tap and gate and the latency of each tap at SS and FF,
is given in the clock trunk reference (``doc/trunk.rst``).

Floorplan
---------

The outline is a rectangle 1.5 times as tall as it is wide, sized for 54% utilization of cells and macros
at first placement. Signals use M1 to M7 (the router keeps M1 for pin access), M8 and M9 carry power, and the block's supply pins are its M9
straps.

The synthesized cells take 6,514 um2, the scan flops add 543 um2 and the nine macros 3,581 um2, so 54%
utilization asks for a core of 19,700 um2. At 1.5 to 1 on the row and site grid that is a core of
114.048 x 172.800 um, and with a margin of 2.16 um a die of 118.368 x 177.120 um (20,965 um2). Detailed
placement then reaches 55.9%, since placement adds port buffers and repair.

=====================  ==========================================================================
area                   contents
=====================  ==========================================================================
west, upper part       alignment macros in a column (3 x 42 um plus halos), pins facing east
east, upper part       detector-port registers in a column of at least 14 um, then the survivor
                       banks, pins facing west
upper centre           extractor
centre                 gradient array
east, lower part       statistics banks in two columns facing a shared channel
west, lower part       update unit and the eq_coef registers
south centre           bus interface and the hclk tree
=====================  ==========================================================================

The macros block M1 to M4, so the eq_* input pins beside the alignment column use M6. Each macro gets a
channel in front of its pin edge for about five hold buffers an input, since the SRAM views ask for
50 ps of hold at every corner.

Scan
----

Full scan with 16 chains of about equal length, stitched by placement. Chain 15 holds the hclk domain
and chains 0 to 14 the clk_ch domain. No chain crosses a domain and none ends on a synchronizer's first
stage. ``scan_in`` and ``scan_out`` are ports of the RTL, and the scan outputs are tied low until
stitching.

RTL freeze
----------

The RTL is frozen as of commit 0d787b6. The routed block built from it passed the whole sign-off in both
modes, so the layout runs called for no further RTL change. The outline is frozen with it:

==================  ==========================  =================================================
item                size                        note
==================  ==========================  =================================================
die                 118.368 x 177.120 um        20,965 um2, 1.50 tall to wide
core                114.048 x 172.800 um        19,707 um2, 2.16 um from the die edge
utilization         55.9% placed, 57.8% routed  cells, taps and macros over the core
==================  ==========================  =================================================

From the freeze on, an RTL change needs a reason from a report, a review or a failing test, and the
coverage bars (90% of lines and of branches) run in CI.

1.125 GHz grade
---------------

The 1.125 GHz grade is release 1.2's function at a clk_ch period of 889 ps, for channels that run at
2.25 Gb/s. It is implemented anew from the synthesis of the 1.2 sources (``build/eco2/src``), in 1.2's
outline and with every pin on 1.2's place, layer and order, so that a chip can take either grade with one
abstract. hclk, scan_clk, the uncertainties and every target of the block checks are those of 1.x. Its
constraints are ``constraints/grade_1125/func.sdc``, which sets the period once and derives from it every
budget that follows the period, and ``constraints/shift.sdc``; its settings are the 1.x settings with the
changes of ``flow/grade_1125.mk``, by stage.

Budgets at 889 ps
~~~~~~~~~~~~~~~~~

================================  ============  ============  ======================  =================
interface                         input delay   output delay  counted from            left inside
================================  ============  ============  ======================  =================
detector (det_*)                  578 ps        578 ps        the clock at the port   283 ps
equalizer and strobes (eq_*,      425 ps        375 ps        mean clock arrival      436 / 486 ps
sec_*)
AHB-Lite (h*)                     2.0 ns        2.0 ns        mean clock arrival      as 1.x
every port in shift               3.0 ns        3.0 ns        the clock at the port   as 1.x
================================  ============  ============  ======================  =================

The detector budget is 65% of the period outside the block, 577.85 ps, written as 578 ps. Inside, the
detector output has 889 - 578 - 28 = 283 ps for the early group's insertion, clock-to-output and port
buffer, derated by 5%, against 303 ps in 1.x. The early branch as built takes about 143 ps at SS, the
output flop's clock-to-output 61 ps and the port buffer 44 ps, which leaves about 20 ps of wire (50 ps
in 1.x). The detector inputs have the same 283 ps from the pin to the early registers, less the delay
cells that their hold at FF asks for, since their minimum delay is 0 at the pin in both modes.

The equalizer and strobe budgets stay in picoseconds, since those signals are registered outside the
block. An input has 889 - 425 - 28 = 436 ps from the mean clock arrival, 52 ps less than in 1.x, and
about 413 ps once the capture flop's setup time is taken. In shift mode the same inputs count from the
pin with a minimum delay of 0, so their path must be longer than the capture register's insertion at FF
plus 10 ps of uncertainty. That hold chain costs the functional setup at SS: a BUFx4 SLVT stage takes
1.98 times its FF delay at SS with the 5% derates on both sides (25.2 against 12.7 ps), while the tree
takes about 1.6 times (1.2's mean arrival, 261.5 ps at SS against 163.0 ps at FF). In 1.2 the chain took
192 ps at FF and 405 ps at SS, the window closed at +8.4 ps, and at 889 ps it is 44 ps short. No delay
cell can give either side more, so the grade changes the chain, the tree and the capture clock:

* the capture registers and the gates between them and their pins sit 4 um inside their pins, so that no
  slow wire or weak gate takes window between the chain and the register;
* the capture registers are SDFHx1 SLVT, whose setup at SS and hold at FF take 17 ps of the window
  against 26 to 31 ps for RVT;
* the hold chains are of BUFx12f SLVT, whose slow-to-fast ratio (1.85 with the derates) is the lowest
  of the kit's buffers and delay cells, in place of BUFx4 SLVT; over about 190 ps at FF that gives the
  window about 25 ps;
* the clock trees, trunk, taps and leaves use SLVT buffers and clusters of 20 registers in place of 30,
  which brings the latest region from 282 to 265 ps and the mean arrival with it;
* the 48 equalizer capture registers hang on three leaves of their own, each a BUFx12f driving 16
  registers with no tree below it, under one root buffer on the alignment gate's output, and the two
  sector capture registers on one leaf under a root on the control tap. The leaves are found by query, as
  the registers that each eq_* and sec_* input reaches within three cells. The roots stay behind their
  group's padding and the tree builder places each root as one of its leaves, so the registers arrive
  within 20 ps of their group (the alignment group spans 237 to 257 ps at SS, the control group 264 to
  269 ps), inside the 44 ps of the mean that sign-off allows registers on port paths. A picosecond of
  capture insertion at FF saves 1.85 ps of chain at SS and costs the 1.6 ps that the capture clock comes
  earlier there, so an earlier leaf would give the window little; the leaves give a short and even capture
  clock.

The flow builds each chain up to 16 ps of hold while setup keeps 12 ps on its own estimates. The closing
ECO then sets each chain on sign-off's parasitics of the routed layout, a stage at a time, until hold in
both modes at both corners keeps 6 ps where setup keeps 3 ps in a session of both corners, and last slows
single buffers by a flavour (``flow/eco_chains.tcl``). The equalizer outputs keep 889 - 375 - 28 = 486 ps for
clock-to-output and path, with over 200 ps to spare.

Path classes at the start
~~~~~~~~~~~~~~~~~~~~~~~~~

Worst setup slack at SS of each path class (``make path-classes``), for release 1.2's routed layout at
941 ps on sign-off's parasitics, and for the grade's synthesis placed and clocked with 1.2's settings at
889 ps (placement with ideal clocks, and after the tree and its repair, on estimated wires).

==============================  ===============  ==============  ==============  ==============
class                           1.2, routed      grade, placed   grade, tree,    grade, tree,
                                941 ps           ideal clocks    1.2 settings    plan settings
==============================  ===============  ==============  ==============  ==============
detector inputs                 +149.7 (+6.8     n/a             +53.2           +43.3
                                before ECO 2)
detector outputs                +35.8            n/a             +17.9           +18.2
equalizer and strobe inputs     +8.4             n/a             +15.4           +7.3
the same, shift hold at FF      +6.4             n/a             -22.8           +5.7
bus inputs                      +453.7           +1376.5         +18.2           +51.4
within extract                  +32.0            +15.4           +29.1           +24.3
within grad                     +27.7            -41.5           +20.3           +22.2
within stats                    +76.1            +62.7           +93.5           +65.4
within update                   +77.2            +49.3           +51.0           +76.3
within control                  +171.4           +78.9           +72.9           +19.9
between regions                 +49.1            +76.2           +56.7           +61.7
out of macros                   +106.4           +44.2           +46.9           +36.3
==============================  ===============  ==============  ==============  ==============

The placed start has one negative class, the gradient array at -41.5 ps, and the estimate with ideal
clocks and no repair is the pessimistic one: after the tree, repair at both corners takes every internal
class above +19 ps with 1.2's own settings. With 1.2's clocking the equalizer and strobe inputs end 22.8 ps
short of shift hold, since their chains stop where functional setup would fall below 12 ps.

How each class closes
~~~~~~~~~~~~~~~~~~~~~

==============================  =====================================================================
class                           closure
==============================  =====================================================================
gradient array, extractor,      timing repair after the tree and on the global routes, which sizes and
between regions                 takes SLVT cells (13.7% in 1.2 against a limit of 28%); a scripted
                                repair on the routed database with sign-off's parasitics takes the
                                last misses
equalizer and strobe inputs     place and clock of the capture registers (at their pins, SLVT flops,
                                leaves of their own), the chain cell, and SLVT clock trees in smaller
                                clusters; the closing ECO sets each chain on sign-off's parasitics
detector inputs and outputs     clock arrival: the early detector-port branch of 1.x, with about 20 ps
                                of wire left to the output path; the closing ECO gives the input
                                delay cells the fastest flavour that keeps 10 ps of hold at FF, as
                                ECO 2 did in 1.2
bus inputs                      their shift hold chains follow the scan feed's padding to the channel
                                mean; repair on the global routes keeps their setup
==============================  =====================================================================

No class needs an RTL change: every class is positive after the tree with the plan's settings, so no
placed timing report shows one that implementation cannot close. The grade's routed layout after its
closing ECO holds every class on sign-off's parasitics; its figures are in the run record of the grade.

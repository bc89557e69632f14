Dugong-TAE interface
====================

This is what the engine shows at its ports and registers. The rules of the engine's function (trace,
margin, statistics, gradients and update) are in the specification. Widths are for EQ_TAPS = 10.

Ports
-----

=============  ====  =====  ==========  ============  ===============================================
port           dir   width  clock       edge          meaning
=============  ====  =====  ==========  ============  ===============================================
clk_ch         in    1                  north, mid    channel clock, 1.0625 GHz
scan_clk       in    1                  north, mid    scan shift clock, 100 MHz
test_mode      in    1                  north         1 in shift mode, static
scan_en        in    1                  north         1 in shift mode, static
scan_in        in    16     scan_clk    north         chain inputs, chain 15 is the hclk domain
scan_out       out   16     scan_clk    north         chain outputs
det_valid      in    1      clk_ch      east, upper   decisions belong to a sector
det_dec        in    2      clk_ch      east, upper   final decisions of one step, [0] older
det_surv       in    32     clk_ch      east, upper   survivor word, two bits a state
det_best       in    4      clk_ch      east, upper   best state of the ACS
det_tgt        out   32     clk_ch      east, upper   target taps {g4, g3, g2, g1}, 8-bit signed each
eq_raw0        in    16     clk_ch      west, upper   reader 0 raw samples, [7:0] older
eq_raw1        in    16     clk_ch      west, upper   reader 1 raw samples, [7:0] older
eq_y           in    16     clk_ch      west, upper   equalized samples, [7:0] older
eq_coef        out   200    clk_ch      west, lower   equalizer taps, 10-bit signed each
rst_ch_n       in    1      async       south, west   clk_ch reset, active low
sec_gate       in    1      clk_ch      south, west   sector window for the samples
sec_strobe     in    1      clk_ch      south, west   load the adapted coefficients
hclk           in    1                  south, east   bus clock, 250 MHz
hresetn        in    1      hclk        south, east   bus reset, active low, synchronous deassertion
hsel           in    1      hclk        south, east   AHB-Lite
haddr          in    12     hclk        south, east   AHB-Lite
htrans         in    2      hclk        south, east   AHB-Lite
hwrite         in    1      hclk        south, east   AHB-Lite
hsize          in    3      hclk        south, east   AHB-Lite
hburst         in    3      hclk        south, east   AHB-Lite, not used
hprot          in    4      hclk        south, east   AHB-Lite, not used
hwdata         in    32     hclk        south, east   AHB-Lite
hready         in    1      hclk        south, east   AHB-Lite
hrdata         out   32     hclk        south, east   AHB-Lite
hreadyout      out   1      hclk        south, east   AHB-Lite
hresp          out   1      hclk        south, east   AHB-Lite
=============  ====  =====  ==========  ============  ===============================================

``eq_coef[10*n+9:10*n]`` holds coefficient index n (reader 0 taps, then reader 1 taps).
``det_tgt[8*i-1:8*(i-1)]`` holds g_i.

The pairing of decisions, survivor words and samples is given by ALIGN_DELAY and SURV_DELAY, as the
specification says. ``det_best`` is delayed with the survivor word and compared with the ML state that the
decisions give; the mismatches of in-sector steps are counted (DIAG_READ).

Bus transfers
-------------

The slave takes 32-bit transfers (HSIZE = 2) to word addresses. Every transfer completes with no wait
state, with two exceptions. A write to a configuration register waits if, in its address phase, a push
started in or before that cycle is not yet acknowledged. It lands when the acknowledge returns (a few hclk
cycles while clk_ch runs) and starts another push. A write that meets only an earlier configuration write
still in its data phase, or an acknowledge already back, lands at once, and STATUS.push_busy reads 1. No
write is lost, because a push carries the copy of the registers taken as it starts and every write that
lands is carried by the next push. A MAINT_CMD write always takes one wait state, because its op arrives on HWDATA
in the data phase and the answer (OKAY or ERROR) is registered. The ERROR response takes two cycles as
AHB-Lite requires. These transfers get ERROR and change nothing:

* an address that the map does not hold, or HSIZE other than 2,
* a write to a read-only register,
* a MAINT_CMD write while STATUS.maint_busy is set, while STATUS.ch_ready is clear, or with an op that the
  table does not hold.

HBURST and HPROT are ignored. Reads have no side effects.

Registers
---------

==========  =============  ======  ==============================================  ============
offset      name           access  fields                                          reset
==========  =============  ======  ==============================================  ============
0x000       ID             RO      [31:8] 0x7AE000, [7:0] EQ_TAPS                  0x7AE0000A
0x004       CTRL           RW      [0] adapt_eq, [1] adapt_tgt, [2] stats_freeze   0x00000003
0x008       STATUS         RO      see below                                       0x00000000
0x00C       ALIGN_DELAY    RW      [8:0] A, steps                                  64
0x010       SURV_DELAY     RW      [8:0] D, steps                                  32
0x014       THRESH         RW      [11:0] THR_SMALL, [27:16] THR_GRAD, signed      0x02000100
0x018       STEP           RW      [4:0] EQ_SHIFT, [12:8] TGT_SHIFT                0x00000C0C
0x01C       TGT_MAIN       RW      [7:0] g0, signed                                0x00000020
0x020       MAINT_CMD      RW      [3:0] op, [16:8] index; a write starts it       0x00000000
0x024       MAINT_WDATA    RW      [9:0] data for SHADOW_WRITE                     0x00000000
0x028       MAINT_RDATA0   RO      result, low word                                0x00000000
0x02C       MAINT_RDATA1   RO      result, high word                               0x00000000
==========  =============  ======  ==============================================  ============

Unused bits read as 0 and ignore writes. CTRL, ALIGN_DELAY, SURV_DELAY, THRESH, STEP and TGT_MAIN are the
configuration. A write to any of them starts a push of the whole configuration to clk_ch, and the value
takes effect there a few clk_ch cycles later. Software changes the configuration between sectors: after
the update of the last sector has completed and before the next sector's first sample. A change while an
update runs, or while steps held across a close wait for the next window, may apply to part of that update
and is not specified (a STEP that reaches clk_ch during an update applies to the coefficients that the
update has not yet taken).

==========  ================  =================================================================
bit         name              meaning
==========  ================  =================================================================
0           ch_ready          clk_ch is out of reset and holds the register file's configuration
1           push_busy         a configuration push is in flight
2           maint_busy        a maintenance command is in flight. It clears at the end of the handshake, and
                              a new MAINT_CMD is accepted once it is clear
3           maint_done        the last command completed and was not aborted, and RDATA holds its result. It
                              rises with the result, before maint_busy clears
4           maint_aborted     the last command was cut off by a clk_ch reset; its RDATA reads 0 (a command
                              that had completed before the reset keeps its result)
5           shadow_complete   the shadow set is complete and waits for a strobe
6           strobe_miss       a strobe found the shadow set incomplete (sticky)
7           grad_overrun      an in-sector step reached the gradient array while the update ran (sticky)
8           ch_reset          clk_ch is in reset, as seen from hclk
==========  ================  =================================================================

Bits 5 to 8 pass two-flop synchronizers, so they lag clk_ch by up to three hclk cycles.
A new MAINT_CMD clears maint_done and maint_aborted.

Maintenance commands
--------------------

Software writes MAINT_CMD, polls STATUS until maint_busy is clear, and reads the result. No bus transfer
waits on the engine's event traffic.

====  ================  =======================  ============================================================
op    name              index                    effect and result
====  ================  =======================  ============================================================
1     STATS_READ        context {type, pattern}  RDATA1:RDATA0 = the 64-bit entry after every earlier event
2     STATS_CLEAR       context                  the entry becomes 0
3     STATS_CLEAR_ALL   ignored                  all 512 entries become 0
4     COEF_READ         coefficient index        RDATA0 = applied value, RDATA1 = shadow value, sign-extended
5     SHADOW_WRITE      coefficient index        shadow = MAINT_WDATA (low 10 or 8 bits); clears the complete mark
6     SHADOW_COMMIT     ignored                  marks the shadow set complete
7     FLAGS_CLEAR       ignored                  clears strobe_miss, grad_overrun and the mismatch count
8     DIAG_READ         ignored                  RDATA0 = best-state mismatches of in-sector steps (16-bit,
                                                 saturating), RDATA1 = updates completed (16-bit, wrapping)
====  ================  =======================  ============================================================

A command with no result (STATS_CLEAR, STATS_CLEAR_ALL, SHADOW_WRITE, SHADOW_COMMIT, FLAGS_CLEAR) leaves
RDATA0 and RDATA1 at 0.

Coefficient indices are those of the specification (0 to 2 EQ_TAPS + 3). An index beyond them reads 0, and a
SHADOW_WRITE to it writes no coefficient and still clears the complete mark. A statistics command waits in
clk_ch for a free cycle of its bank: at once while the bank has no event or the statistics are frozen, else at
the bank's next cycle without an event. While the regions are closed a STATS_READ or STATS_CLEAR completes
within 10 clk_ch cycles of its synchronized request, with no sector window, and STATS_CLEAR_ALL takes about 7
cycles for each of its 512 contexts.

While the regions are closed the timing of STATS_READ and STATS_CLEAR is exact. Counted in clk_ch edges from
the edge at which the command's synchronized request rises, the slot is taken at edge 4, a clear writes zero
into its entry at edge 7, and the acknowledge rises at edge 9. With the regions open the statistics clock
already runs, so the slot is taken at edge 3 if its bank is free, and later while the bank has events.

FLAGS_CLEAR acts at a fixed clk_ch edge. Counted in clk_ch edges from the edge at which the command's
synchronized request rises, it clears the flags at edge 2, and a strobe that misses sets strobe_miss at the
fourth edge of its sequence. A miss at edge 2 or later leaves strobe_miss set, and an earlier one is cleared.
The request passes a two-flop synchronizer, so a missed strobe that the first clk_ch edge after the hclk
edge completing the MAINT_CMD write samples, or a later edge, leaves strobe_miss set.

Collisions
----------

==================================================  ================================================================
requests that meet                                  outcome
==================================================  ================================================================
STATS_READ and events on the same context           the result counts every event that reached the bank before the
                                                    slot, and none after it
STATS_CLEAR and events on the same context          events before the slot are lost with the clear; events after it
                                                    count from zero
two events on one context in consecutive cycles     both count (forwarding)
SHADOW_WRITE or SHADOW_COMMIT during an update      the command waits until the update has finished, then acts; a
                                                    write then overwrites the update's value and clears the mark
strobe during an update                             counted from the cycle L of the sector's last in-sector
                                                    det_valid: a strobe sampled at L + 8 or earlier loads the set
                                                    that was complete before (nothing if none was), and the
                                                    update then adds its gradients to the values just loaded;
                                                    one from L + 9 to L + 2 EQ_TAPS + 14 meets the update, loads
                                                    nothing and sets strobe_miss; one from L + 2 EQ_TAPS + 15 on
                                                    loads the update's set
strobe with the set incomplete                      nothing loads and strobe_miss is set
strobe while the regions are closed                 the strobe opens the update gate itself and loads normally
in-sector event during an update                    not accumulated, but counted in the statistics; grad_overrun is
                                                    set, and the update completes the shadow set
update running when the regions close, with steps   the step at the extractor's output meets the update and sets
still in the extractor                              grad_overrun. The steps in the extractor leave when the next
                                                    window opens, each is accumulated once, and their sector's
                                                    update follows.
configuration write during a push                   decided in the write's address phase: while a push started in
                                                    or before that cycle is not yet acknowledged, the write waits
                                                    (HREADYOUT low), then lands and starts another push. A write
                                                    that meets only an earlier write still in its data phase, or
                                                    an acknowledge already back, lands at once (push_busy reads
                                                    1), and the next push carries it
MAINT_CMD write while a command is in flight        ERROR; the command in flight is not disturbed
MAINT_CMD write while clk_ch is in reset or not     ERROR
yet configured (ch_ready clear)
maintenance command pending when rst_ch_n falls     completes with maint_aborted set; a STATS_CLEAR_ALL keeps
                                                    the entries it had cleared, a STATS_CLEAR that had taken
                                                    its slot may have cleared its entry (see below), and every
                                                    other command has no effect, so software repeats an
                                                    aborted clear
maintenance command pending when hresetn falls      never started if its request falls before clk_ch sees it.
                                                    Otherwise it runs to its end and acts, and hclk takes no
                                                    acknowledge until clk_ch reports idle, so software
                                                    repeats the command
configuration or register read during any reset     reads return the register file's values
of clk_ch
==================================================  ================================================================

A clk_ch reset reaches the maintenance executor two clk_ch edges after its reset request rises, and the
statistics unit one edge later. While the regions are closed, a STATS_CLEAR met by a reset therefore ends as
the table gives, where n counts the clk_ch edges from the command's synchronized request to the reset request.
Both requests pass two-flop synchronizers, so n also counts the edges from the first clk_ch edge after the
hclk edge that completes the MAINT_CMD write to the first clk_ch edge that samples rst_ch_n low.

==============  ===============  ================
n               STATUS           entry
==============  ===============  ================
3 or less       maint_aborted    unchanged
4 to 7          maint_aborted    0
8 or more       maint_done       0
==============  ===============  ================

RDATA reads 0 in every case. With the regions open the slot's edge depends on the bank's events, so an
aborted STATS_CLEAR may have cleared its entry or not.

Broken sector timing
--------------------

The sector timing rules keep every step away from a running update and from closed regions. A stimulus
that breaks them gets the outcomes below. Cycles are clk_ch cycles at the ports. L is the cycle of a
sector's last in-sector det_valid, R the first cycle of a sector window (sec_gate high), and F the first
cycle after it with sec_gate low.

==================================  ====================================================================
in-sector det_valid                 outcome
==================================  ====================================================================
in cycles L + 5 to L + 30           the step meets the update of the sector that ended in L. It adds
                                    nothing to the accumulators and sets grad_overrun, and it counts in
                                    the statistics and the mismatch count as usual. A sector whose every
                                    step meets the update starts no update, so one update runs and a
                                    strobe 160 or more cycles after L loads its set.
in cycles L + 1 to L + 4            not specified. Each accumulator may take the step into the running
                                    update, into the next one, or into neither.
in cycles R + 1 to F + A + 128      the data regions take the step, and it counts once.
in cycle C - 4, while the update    the step meets the update. It adds nothing to the accumulators and
of the sector that ended in L runs  sets grad_overrun, and it counts in the statistics as usual.
(L + 5 <= C - 4 <= L + 30)
in cycle C - 4 otherwise, and in    the gradient array takes the step when the next window opens the
cycles C - 3 to C                   regions, once, and the sector whose last steps these are ends there
                                    and starts its update, as a sector whose last in-sector det_valid
                                    was in cycle R (R - k if its last step is that of cycle C - k).
                                    The next sector's steps in cycles up to R + 2 EQ_TAPS + 10 meet
                                    that update: not accumulated, grad_overrun set. With EQ_TAPS above
                                    10, the 16-cycle lead and A = 16, these include a legal sector's
                                    first steps (R + 32 to R + 34 at EQ_TAPS = 12). The update
                                    completes and a strobe 160 or more cycles after R loads its set.
before R + 1 or after F + A + 128   the step counts nowhere and starts no update.
==================================  ====================================================================

C is the last cycle whose step the regions take before they close, so the step of cycle C - 4 is at the
extractor's output and those of cycles C - 3 to C wait in it.

A close with the step of cycle C - 4 one to three cycles after a sector's last in-sector det_valid is not
specified. The sector end is then still in the gradient array's flag pipeline, which only the array's clock
moves, so the sector's update starts when the next window opens, whatever keeps the update region open. The
held steps meet it there and set grad_overrun, and their own sector starts no update. A close four cycles
after it is the case of a sector that ends at F + A + 120, below.

When an update runs after the regions close, the gradient array's clock runs with it while the extractor's
output stands still. The array's sample history shifts only with a step new to the array, so the held steps
taken when the next window opens get the gradients, equalizer and target, of the same steps in one open
window. Equalizer adaptation (CTRL 0x3) is therefore specified across a close.

In releases 1.0 to 2.2 the history shifts at every edge of the array's clock and fills with the raw samples
of the step at the output. The equalizer gradients of the held steps taken when the next window opens are
then not specified there. Their target gradients, the steps taken, the weights and grad_overrun are as
above (review row G8). Release 2.3 makes the change by ECO 5 in all layers, since the hold enable on the 352
history registers needs far more cells than the grade's 476 spare cells.

A sector whose end the gradient array registers at its last edge before the regions close (last in-sector
det_valid in cycle F + A + 120) starts its update with the regions closed. That update meets the in-sector
steps of cycles L + 5 to L + 31, one cycle more than in general. It completes, and a strobe 160 or more
cycles after L loads its set. In release 2.0 and the 1.x releases this sector end waits
with both clocks stopped until a strobe, a COEF_READ or the next window opens the update's region. A strobe
that finds no complete shadow set there sets strobe_miss and loads nothing (review row G11).

sec_gate low for one to three cycles between two windows does not close the regions. The tail counter
counts down from A + 128 while sec_gate is low and reloads when it rises again, so the regions stay open
and the two windows act as one. Every step of both sectors counts once and each sector starts its update
as if the windows were joined.

The update's range ends at L + 2 EQ_TAPS + 10 in general, since it takes one accumulator a cycle. An
update that meets steps is not disturbed. It takes the accumulators of its own sector, marks the shadow
set complete, and a strobe 160 or more cycles after L loads that set as usual. The steps after cycle
L + 30 accumulate for the next sector's update, which starts when that sector ends and replaces
the set if no strobe has taken it.

Steps still in flight when the regions close stay in the stopped pipeline and leave when the next sector
window opens the regions, and each counts once when it leaves. The step at the extractor's output when the
regions close is written to the statistics before their region closes. A statistics command in that time
sees every step that has left the extractor, completes as stated under Maintenance commands, and does not
wait for a sector window. A clk_ch reset drops the steps still in the extractor, as it drops every step in
flight.

Release 1.0 counted the step at the extractor's output again in every cycle in which the statistics
clock ran while the regions were closed. Unless the statistics were frozen, a statistics command in that
time found no free cycle in its bank and waited for the next sector window, so software had to open a
sector window before it read the statistics after such a sector.

Release 1.1 took the step at the extractor's output into the gradient array at every edge of the array's
clock. With an update running after the regions closed, that step set grad_overrun at each edge of the
update, was taken at the edge after it and again when the next window opened, and so entered the next
sector's update twice.

SRAM behaviour
--------------

The macros are clocked by their region's gated clock and make at most one access a cycle (single-port)
or one read and one write (the statistics' two-port register file).

=====================  =================================================================================
macro                  behaviour used by the design and by its own simulation model
=====================  =================================================================================
fakeram7_256x32        ce_in high: we_in high writes wd_in to addr_in, else reads addr_in; rd_out holds
fakeram_256x64         the read word from the edge after the read until the next read. A write does not
                       change rd_out.
fakeregfile_128x64     ren_in high reads raddr_in at the rclk edge; wen_in high writes wdata_in bits
                       where wmask_in is 1 at the wclk edge. A read and a write of the same entry at the
                       same edge return the old word.
=====================  =================================================================================

The kit's own behavioural models do not match this (the register file's has one port, and the RAMs OR each
write into the old word), so simulation uses the project's models.

First whole sign-off
====================

The first routed layout went through ``signoff run signoff/dugong_tae.toml`` whole, in both modes at SS, TT and FF.
The RTL was that of commit 84500e3, and the clock-tree, routing and finishing stages ran in their first
form, before they were committed. The bench was that of commit 6dff633. The layout files were copied
aside first so that later flow runs could not change them under the check.

Verdict: SIGNOFF FAIL, 25 checks passed, 4 failed (ir, drc, slack, record), 5 not applicable.

.. code-block:: text

   FAIL  slack        33 of 36 items passed, 460 s
         fail hold/shift/SS: -0.040535 ns (at least 0), eq_raw0[2] to u_align.raw0_q[2]$_DFF_P_/D; 50 of 15410 endpoints miss, by 1.393 ns in all
         fail hold/shift/FF: -0.054852 ns (at least 0), eq_raw1[8] to u_align.raw1_q[8]$_DFF_P_/D; 50 of 15410 endpoints miss, by 2.484 ns in all
   FAIL  drc          3 of 4 items passed, 956 s
         fail rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1 along the direction perpendicular to the M1 length' at (36.01, 78.97) in dugong_tae, (30.97, 86.53) in dugong_tae; stock blocks have none
   FAIL  ir           1 of 2 items passed, 1284 s
         fail drop/VDD: 3.8277 % (at most 3), 26.8 mV at u_stats.u_bank3.u_macro (111.764, 19.104)

``record`` failed because runs/signoff.csv did not exist yet.

=========================  ==========  ==========================
figure                     value       limit
=========================  ==========  ==========================
setup slack, func SS       +3.5 ps     0
hold slack, func FF        +10.8 ps    0
hold slack, shift FF       -54.9 ps    0
IR drop, VDD               3.83%       3%
DRC markers                2           none beyond a stock block
placed cells               52,938      about 50,000
power, workload            98.1 mW     (61.5 mW of it the macros)
clock latency, clk_ch SS   274 ps      350 ps
=========================  ==========  ==========================

Causes and fixes
----------------

Shift hold. In shift mode every input has a minimum delay of 0 from the scan clock at the pin, and the
equalizer input registers sit at the end of a 300 ps tree, so 50 eq_* inputs miss hold by up to 55 ps.
The flow repaired hold in the functional mode only. Hold repair now also runs with the shift
constraints.

IR drop. The drop peaks at the statistics banks in the east column. The current of each macro leaves
its M4 pins through the M5 and M6 straps, runs along an M8 strap for about 10 um and reaches the M9 pins
at the crossings, which stood 21.6 um apart. The M8 and M9 straps carry no signals, so their pitch was
halved to 10.8 um.

DRC. Both markers sit on a via in the first metal inside a cell (an OR2x2 and an AOI21x1, both mirrored)
where a routed first-metal wire widens the cell's pin around the via. They are taken up by the ECO stage
or stay listed.

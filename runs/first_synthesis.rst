First synthesis and EQ_TAPS
===========================

The full RTL was synthesized at SS with RVT, LVT and SLVT cells, registers kept as written, for
EQ_TAPS of 9, 10 and 11 (commit 2bcba85, the default of 10 changed in a copy of the top level for the
other two). The gradient array is the only unit that moves with EQ_TAPS.

=========  ======  ============  ===============
EQ_TAPS    cells   area (um2)    worst slack (ps)
=========  ======  ============  ===============
9          43,871  9,863         -139.5
10         44,699  10,023        -119.3
11         47,488  10,343        -75.7
=========  ======  ============  ===============

The slack is before any repair and does not rank the three, because synthesis maps each netlist afresh.

At EQ_TAPS = 10 the detailed placement holds 48,669 standard cells besides the tap cells, so placement
adds about 3,970 cells (port buffers, repair and the larger drive of scan flops) to the synthesized count.
With the same growth, 9 taps would place about 47,840 cells and 11 about 51,460. Ten taps come nearest
50,000, and stay nearest once the clock trees and the hold buffers of the SRAM inputs are added, since
these only raise the count. EQ_TAPS stays at 10, and the equalizer bus is 200 bits.

Cell counts by unit at EQ_TAPS = 10 are in ``1_synth_cells.rpt`` of each build; they are not committed.

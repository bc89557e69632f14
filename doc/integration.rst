Integration notes
=================

Dugong-TAE is delivered as a hardened block, ``dugong_tae``, with its views built by ``make handoff``
from the routed database. The engine's function, ports and registers are specified in the plan and the
interface document. This note gives what the chip level needs to place, connect and time it.

Views
-----

=====================================  ===================================================================
file in ``build/handoff/``             contents
=====================================  ===================================================================
``dugong_tae.gds``                     layout, merged with the kit's cells; the SRAM macros are LEF views
``dugong_tae.lef``                     abstract: outline, pins, obstructions on M1 to M7
``dugong_tae_ss.lib``, ``_tt``,        timing views at SS, TT and FF, each written in a session of its own
``_ff``
``dugong_tae.v``                       routed netlist with scan
``dugong_tae.spef``                    extracted parasitics of the routed block
``dugong_tae_func.sdc``,               the block's constraints in the functional and shift modes
``dugong_tae_shift.sdc``
=====================================  ===================================================================

The timing views come from the functional constraints without the port drivers, so that the driver of
the clock port is not counted into every arc. They are abstracts of the block's own paths. The SRAM
views of the kit are typical only, so every figure that passes through a macro is an estimate.

Placement and supplies
----------------------

The block is a rectangle 1.5 times as tall as it is wide. Its pins sit on the edges that face the units
it serves: the detector on the east, the equalizer on the west, the sector strobes, the AHB-Lite port and
the resets on the south, and the clocks and scan ports at the middle of the north edge. Signals use M1 to
M7. VDD and VSS are M9 straps of the block, which the chip grid must reach from above. The static IR drop
of the specification (3% a rail) is shared between the block and the chip grid.

Clocks and resets
-----------------

clk_ch and hclk are asynchronous, and every crossing between them is inside the block. scan_clk reaches
both trees only in the shift mode (test_mode high). The detector-port registers are clocked early, on
their own branch, so the detector budgets (610 ps in and out from the clock at the pin) hold when the
detector's clock pin and clk_ch's pin share one source without skew. Every other port is timed from the
mean clock arrival of its domain.

rst_ch_n may be asserted and released at any time; it is synchronized inside the block. hresetn must be
released synchronously to hclk, as AHB-Lite requires. Either reset may be applied alone.

Channel controller
------------------

sec_gate must rise at least 16 clk_ch cycles before the first sample of a sector reaches the block, and
fall at least 8 cycles after the last, because the regional clock gates need time to open and the first
window reaches back into the samples before the sector. The specification gives the other sector timing
rules, among them the shortest gap for which the new target reaches det_tgt within four cycles of the
strobe.

Test
----

Shift mode holds test_mode and scan_en high and clocks scan_clk at up to 100 MHz. The 16 chains are
stitched by placement: chains 0 to 14 hold the clk_ch registers (480 or 481 flops) and chain 15 the hclk
ones (246). The kit's scan flop has only an inverting output, which feeds the next flop, so a bit that
passes a chain is inverted once for each flop of it.

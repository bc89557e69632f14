Trial placement at SS
=====================

Run: ``make place`` at commit 2bcba85, THREADS = 8, PLACE_DENSITY 0.62, seed 1. The outline from the
floorplan stage is 118.368 x 177.120 um (core 114.048 x 172.800 um), 1.50 tall to wide. Scan flops are
swapped in after the floorplan and stitched by location after a first placement into 16 chains: 15 clk_ch
chains of 480 or 481 flops and one hclk chain of 246.

Timing is at SS with 5% derates on cells and nets, 10% on the SRAM views, the full uncertainty and ideal
clocks.

=====================  =========  ========  =====================================================
class                  GP (ps)    DP (ps)   worst path at detailed placement
=====================  =========  ========  =====================================================
input to register      185.5      185.9     det_valid to u_detport.valid_q
register to output     141.0      144.5     u_detport.det_tgt[7] to det_tgt[7]
register to register   -14.9      -6.2      u_extract.taps[16] to u_extract.g_path[2].u_error.error_full[42]
register to macro      405.6      408.4     u_stats.bank_wzero[1] to u_stats.u_bank1 wdata_in
macro to register      88.4       90.3      u_stats.u_bank2 rdata_out to u_stats.write_entry[35]
=====================  =========  ========  =====================================================

WNS is -14.9 ps at global placement (TNS -46.8 ps) and -6.2 ps after repair and detailed placement (TNS
-6.2 ps, one endpoint), against the -47 ps (5% of the period) that the trial netlist allows. Utilization
after detailed placement is 55.9%.

The worst path is the extractor's error computation: a target tap register fans out through two
rebuffers to 18 loads, then a carry-save chain of nine full adders. The target taps change only at a
strobe, so the fan-out tree is the first candidate if the path grows after the clock tree.

The detector port paths have 144 to 186 ps of slack with ideal clocks. Their real margin depends on the
early branch of the clock tree, which this run does not have.

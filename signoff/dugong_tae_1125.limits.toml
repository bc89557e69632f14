kind = "block"
kit = "asap7"
cells = 100000

# 1.125 GHz grade: the same block, ports and outline, with clk_ch at 889 ps
[timing]
max_delay_ns = 0.889

[[timing.clock]]
name = "clk_ch"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.120]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# detector: unregistered on both sides, 65% of the period outside, counted from the clock at the port
[[timing.port]]
name = "det_*"
modes = ["func"]
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0

# equalizer and strobes: registered outside, so their delays stay in picoseconds at the faster clock
[[timing.port]]
name = ["eq_*", "sec_*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "h*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# 3 and 2 mW at 1.0625 GHz, scaled with the clock
[power]
macro_mw = { fakeram7_256x32 = 3.18, fakeram_256x64 = 3.18, fakeregfile_128x64 = 2.12 }

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_bits_per_cycle"
min = 2.0

# the outline of the 1.0625 GHz grade, so that either grade fits the same place in the chip
[[goal]]
figure = "die_area_um2"
max = 20966

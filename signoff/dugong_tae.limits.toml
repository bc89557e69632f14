kind = "block"
kit = "asap7"
cells = 100000

[timing]
max_delay_ns = 0.941

[[timing.clock]]
name = "clk_ch"
modes = ["func"]
period_ns = 0.941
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

# detector: unregistered on both sides, budget counted from the clock at the port
[[timing.port]]
name = "det_*"
modes = ["func"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.610]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0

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

[power]
macro_mw = { fakeram7_256x32 = 3.0, fakeram_256x64 = 3.0, fakeregfile_128x64 = 2.0 }

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_bits_per_cycle"
min = 2.0

# outline frozen with the RTL
[[goal]]
figure = "die_area_um2"
max = 20966

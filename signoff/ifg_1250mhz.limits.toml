kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# Macro powers of the 1.0625 GHz grade scaled by 1.25/1.0625, since every access rate rises with the clock
macro_mw.fakeram7_256x256 = 3.53
macro_mw.fakeram_256x128 = 2.12
macro_mw.fakeram7_128x64 = 0.83
macro_mw.fakeram7_256x32 = 0.83

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk_axil"]
modes = ["func"]
period_ns = 1.600
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["axil_clk"]
modes = ["func"]
period_ns = 1.600
uncertainty_ns = [0.008, 0.028]
optional = true

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Port budgets of the 1.0625 GHz grade, unchanged in ps
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]

[[timing.port]]
name = ["det_*"]
modes = ["func"]
input_ns = [0.0, 0.423]
output_ns = [0.0, 0.423]

[[timing.port]]
name = ["s_axil_*", "irq"]
modes = ["func"]
input_ns = [0.0, 0.941]
output_ns = [0.0, 0.941]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["clk"]
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "bench_pixel_interval_cycles"
max = 288

[[goal]]
figure = "bench_latency_cycles"
max = 320

# Outline fixed at RTL freeze: die 216.648 x 162.540 um (4:3, 46% utilization at the floorplan)
[[goal]]
figure = "die_area_um2"
min = 35213.0
max = 35215.0

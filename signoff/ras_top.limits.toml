# Raster unit top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 34000

[timing]
max_delay_ns = 0.909

# Scan shift runs every clock at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5
against = "mean"

# Point input from the geometry block, which abuts on the west
[[timing.port]]
name = "pt_*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5
against = "mean"

# Pixel output to the output block, across the channel on the east
[[timing.port]]
name = "px_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
against = "mean"

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5
against = "mean"

# Clocks, resets and scan ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5
against = "mean"

# The top's share of the unit's 3% static drop
[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 5.0
macro_mw.fakeregfile_64x64 = 5.0

# Sustained workload of points spanning the group
[[goal]]
figure = "bench_samples_per_cycle"
min = 16

# Dense-overlap run of same-pixel hits
[[goal]]
figure = "bench_same_pixel_stalls"
max = 0

# Outline at RTL freeze: the first revision's unit, four slices on the spine
[[goal]]
figure = "die_area_um2"
max = 77186

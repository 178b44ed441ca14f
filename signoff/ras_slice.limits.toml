# Raster slice partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 52000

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

# The slice's share of the unit's 3% static drop
[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 5.0

# Outline at RTL freeze: the first revision's slice, sized to start at 50%
[[goal]]
figure = "die_area_um2"
max = 13364

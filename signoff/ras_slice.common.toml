# Raster slice: macros, modes, ports and faults of every configuration

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# The top's output queue, simulated only in the top's bench
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/ras_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ras_slice.shift.sdc"]

# Scan flops replace plain flops after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, so scan_out is tied low in the RTL and the synthesized netlist"

# Port budgets of the slice. Every functional port is registered beside its
# pin on both sides, so each side of the boundary gets its share of the
# period: 60% outside (545 ps), 40% inside.
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5
against = "mean"

[[timing.port]]
name = "bc_*"
modes = ["func"]
input_ns = [0.0, 0.545]
output_ns = [0.0, 0.545]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5
against = "mean"

[[timing.port]]
name = "rs_*"
modes = ["func"]
input_ns = [0.0, 0.545]
output_ns = [0.0, 0.545]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5
against = "mean"

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.545]
output_ns = [0.0, 0.545]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5
against = "mean"

# Clock, scan enable, test mode and scan data in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5
against = "mean"

# The lanes compute dx and dy in 11 bits, which is exact because the box
# bounds them to 536, so the top bit of cx and cy has no load. The slice
# clips qx0 and qx1 to its eight columns and never reads their top bits.
[[allow]]
what = "unread_input"
names = ["bc_data[13]", "bc_data[25]", "bc_data[29]", "bc_data[30]", "bc_data[37]"]
reason = "dx and dy are computed modulo 2048, exact within the box; qx0 and qx1 are only compared against 0 and 7"

# A one-cycle same-pixel stall per group, which the input rate hides from pt_ready
[[fault]]
patch = "tests/faults/walker_stall_spacing5.patch"
fails = "bench:run/test=dense"

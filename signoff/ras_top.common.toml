# Raster unit top: register files, modes, crossings and faults of every configuration

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/ras_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ras_top.shift.sdc"]

# Both resets are asynchronous inputs, released through synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset is asserted asynchronously at its synchronizer and released through two flops"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, so the top's own scan_out bits are tied low in the RTL"

# Inputs that the interface ignores (Pompeion-RAS interface, ports, point
# words and APB registers): fields 125:96 of a point word, the APB byte
# offset and the upper half of the write data, which no register holds.
[[allow]]
what = "unread_input"
names = ["pt_data[96]", "pt_data[97]", "pt_data[98]", "pt_data[99]", "pt_data[100]", "pt_data[101]", "pt_data[102]", "pt_data[103]", "pt_data[104]", "pt_data[105]", "pt_data[106]", "pt_data[107]", "pt_data[108]", "pt_data[109]", "pt_data[110]", "pt_data[111]", "pt_data[112]", "pt_data[113]", "pt_data[114]", "pt_data[115]", "pt_data[116]", "pt_data[117]", "pt_data[118]", "pt_data[119]", "pt_data[120]", "pt_data[121]", "pt_data[122]", "pt_data[123]", "pt_data[124]", "pt_data[125]", "apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "point words ignore bits 125:96, apb_paddr[1:0] is ignored, and no register has bits above 15"

# Settings and counters between pclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.settings_request", "u_apb.snapshot_ack", "u_core_registers.core_ready", "u_core_registers.settings_ack", "u_core_registers.snapshot_request"]
reason = "request, acknowledge and ready levels of the two four-phase handshakes, each through a two-flop ras_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb.settings_hold"]
to = ["u_core_registers.staging_scale", "u_core_registers.staging_shape"]
reason = "settings_hold loads only on an edge before which the request has been low for a whole pclk cycle, so it is still whenever the core sees the synchronized request high, and the core loads it on that request"

[[crossing]]
scheme = "qualified"
from = ["u_core_registers.snapshot_data"]
to = ["u_apb.groups_copy", "u_apb.points_copy"]
reason = "snapshot_data loads only out of the core reset, with the request and the synchronized acknowledge both low, so it stays still from each request until its acknowledge returns. A core reset drops the request but keeps the data for at least 35 clk edges, longer than the APB side takes to see the request fall. The APB side loads on the synchronized request, and only on a request that it has seen low since its own reset"

# A receive FIFO overrun, which the white-box occupancy checks report at once
[[fault]]
name = "readout_credits_nine"
patch = "tests/faults/readout_credits_nine.patch"
command = "make -f scripts/bench.mk bench-checks"
says = "owed_bound"

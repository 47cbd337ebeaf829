include = "signoff/ifg.limits.toml"

# Release 1.1: the function of the tree with eco/track_measure.patch applied, in build/eco/src, where
# make eco-src puts it, and the layout ECO of eco/track_measure_eco.tcl on the final database of
# release 1.0.1. -D rtl=frozen runs the patched bench and cases on the frozen RTL instead. The entries
# after [files] repeat those of signoff/ifg.toml, which stays the sign-off of release 1.0.1.
design = "build/eco/design-$rtl.json"

[vars]
rtl = "patched"

[[mode]]
name = "func"
sdc = ["flow/ifg_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/ifg_shift.sdc"]

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_128x64"
model = ["build/eco/src/tb/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_256x32"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and the chains are stitched after global placement; scan_out is tied low in the RTL"

# The netlist that equivalence compares with is the patched RTL synthesized by the release's own
# synthesis settings (make eco-synth). The layout is the ECO's final database.
[files]
synth = "build/eco/flow/results/asap7/ifg/base/1_2_yosys.v"
odb = "build/flow/results/asap7/ifg/base/9_eco.odb"
gds = "build/flow/results/asap7/ifg/base/9_eco.gds"

# The ECO against the final database of release 1.0.1. It moves one input pin to another existing
# net, so no cell is added, removed, resized or moved: the base layers stay as they were (a
# metal-only change) and the clock tree, ports, pin shapes, pin order and outline with them.
[frozen]
start = "build/flow/results/asap7/ifg/base/8_hold.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]

# Goals set from the change before the ECO was run. Two nets change pins (chirp_wide loses the
# moved input and the chirp_learning net of stage 1 gains it); the detailed router may also rip up
# and reroute neighbours of those two nets, for which ten more are allowed.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 12

# The scan ports are used only in shift. In func the chains still toggle, so the ports keep the
# shift budget's share of the period, a quarter of 941 ps.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.235]
output_ns = [0.0, 0.235]

[[crossing]]
scheme = "reset"
from = ["rst_n", "s_axil_aresetn"]
modes = ["func"]
reason = "asynchronous reset pins, each sampled by its own two-flop synchronizer on clk"

# Ports that the interface fixes or leaves unused (Interface, Data formats and Register map).
[[allow]]
what = "constant_output"
names = ["det_data[63]", "det_data[62]", "det_data[61]", "det_data[60]", "det_data[59]", "det_data[58]",
         "det_data[57]", "det_data[56]", "det_data[55]", "det_data[54]", "det_data[53]", "det_data[52]",
         "det_data[51]", "det_data[50]", "det_data[49]", "s_axil_bresp", "s_axil_rresp"]
reason = "bits 63 to 49 of a detection word are 0, and every AXI4-Lite response is OKAY"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[31]", "s_axil_wdata[30]", "s_axil_wdata[29]", "s_axil_wdata[28]", "s_axil_wdata[27]",
         "s_axil_wdata[26]", "s_axil_wdata[25]", "s_axil_wdata[24]", "s_axil_wdata[23]", "s_axil_wdata[22]",
         "s_axil_wdata[21]", "s_axil_wdata[20]", "s_axil_wdata[19]", "s_axil_wdata[18]", "s_axil_wdata[17]",
         "s_axil_wdata[16]", "s_axil_wstrb[3]", "s_axil_wstrb[2]"]
reason = "no register has a writable bit above bit 15, so the upper half of the write data and its byte strobes are ignored"

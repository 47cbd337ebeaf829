# What both speed grades' configurations share (signoff/ifg.toml at 1.0625 GHz and
# signoff/ifg_1250mhz.toml at 1.25 GHz): one design, one layout, its macros and the entries that
# follow the implementation.

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_256x32"

[files]
synth = "build/flow/results/asap7/ifg/base/1_2_yosys.v"
odb = "build/flow/results/asap7/ifg/$variant/$stage.odb"
gds = "build/flow/results/asap7/ifg/$variant/$stage.gds"

# The scan ports are used only in shift. In func the chains still toggle, so the ports keep 235 ps at
# both grades, a quarter of the 1.0625 GHz grade's 941 ps.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.235]
output_ns = [0.0, 0.235]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and the chains are stitched after global placement; scan_out is tied low in the RTL"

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

# The main bench again, on the cases of tests/gen_extra_cases.py (exact floors after seeding pixels
# whose sub-band sums lie next to a multiple of 64, and a detection threshold that changes between
# pixels). Sign-off runs it for coverage and mutants only.
[[extra_bench]]
top = "ifg_tb"
files = ["tb/ifg_tb.sv"]
plusargs = ["+test=subband_mean", "+test=threshold_switch"]

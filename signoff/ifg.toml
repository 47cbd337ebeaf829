include = "signoff/ifg.limits.toml"
design = "design.json"

# The flow variant whose layout is judged: signoff run signoff/ifg.toml -D variant=NAME.
[vars]
variant = "base"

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
model = ["tb/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_256x32"

[files]
synth = "build/flow/results/asap7/ifg/base/1_2_yosys.v"
odb = "build/flow/results/asap7/ifg/$variant/6_final.odb"
gds = "build/flow/results/asap7/ifg/$variant/6_final.gds"

# The scan ports are used only in shift. In func the chains still toggle, so the ports keep the
# shift budget's share of the period, a quarter of 941 ps.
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

[[crossing]]
scheme = "other"
from = ["rst_n", "s_axil_aresetn"]
modes = ["shift"]
reason = "in shift the synchronizer stages are scan cells whose inputs come from the chains, and the reset pins are held inactive by the tester"

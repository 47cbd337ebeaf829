include = "signoff/ifg.limits.toml"
design = "design.json"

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
odb = "build/flow/results/asap7/ifg/base/6_final.odb"
gds = "build/flow/results/asap7/ifg/base/6_final.gds"

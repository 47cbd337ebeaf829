include = "signoff/ifg.limits.toml"

# The function of release 1.1: the tree with eco/track_measure.patch applied, in build/eco/src, where
# make eco-src puts it. -D rtl=frozen runs the patched bench and cases on the frozen RTL instead.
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

include = ["signoff/ifg.limits.toml", "signoff/ifg_shared.toml"]
design = "design.json"

# The flow variant and the stage whose layout is judged: signoff run signoff/ifg.toml -D variant=NAME.
# The hold stage after the ECO gives the final layout; -D stage=7_eco or 6_final judges an earlier database.
[vars]
variant = "base"
stage = "8_hold"

[[mode]]
name = "func"
sdc = ["flow/grade_1062mhz.sdc", "flow/ifg_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/ifg_shift.sdc"]

# Power at TT on the workload run, 15% below release 1.1's 49.53 mW (specification, "Power").
[[goal]]
figure = "power_mw"
max = 42.0

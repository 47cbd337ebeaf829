# The 1.25 GHz speed grade. signoff/ifg.toml judges the same layout at 1.0625 GHz.
include = ["signoff/ifg_1250mhz.limits.toml", "signoff/ifg_shared.toml"]
design = "design.json"

# The flow variant and the stage whose layout is judged: signoff run signoff/ifg_1250mhz.toml -D variant=NAME.
# The hold stage after the ECO gives the final layout; -D stage=7_eco or 6_final judges an earlier database.
[vars]
variant = "base"
stage = "8_hold"

[[mode]]
name = "func"
sdc = ["flow/grade_1250mhz.sdc", "flow/ifg_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/ifg_shift.sdc"]

# Power at TT on the workload run at 800 ps, release 1.2's 37.49 mW at 1.0625 GHz scaled with the
# clock and the macro powers, plus 5% (specification, "Power").
[[goal]]
figure = "power_mw"
max = 46.0

# The workload runs at the grade's period, which the power check holds it to.
[power]
workload = "test=workload +period_ns=0.800"

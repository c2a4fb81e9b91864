include = ["signoff/ame_1300.limits.toml", "signoff/ame_common.toml"]
design = "$design"

# the 3-column variant: -D design=designs/ame_1300_3_columns.json
[vars]
design = "designs/ame_1300.json"
layout = "build/ame_1300"
# the layout that the checks read: the routed one, or -D def=build/ame_1300/placed.def
def = "build/ame_1300/final.def"
func_sdc = "constraints/func_1300.sdc"
shift_sdc = "constraints/shift_1300.sdc"

# The bench runs the workload at the grade's period. No sources are named: the
# M9 straps are the block's supply pins, and the level above feeds every one.
[power]
workload = "+test=workload +period_ns=0.7692"

# power at the workload, at most 85% of release 1.2's base (65.8 mW)
[[goal]]
figure = "power_mw"
max = 55.9

include = ["signoff/ame.limits.toml", "signoff/ame_common.toml"]
design = "$design"

# the 3-column variant: -D design=designs/ame_3_columns.json
[vars]
design = "design.json"
layout = "build/ame"
# the layout that the checks read: the routed one, or -D def=build/ame/placed.def
def = "build/ame/final.def"
func_sdc = "constraints/func.sdc"
shift_sdc = "constraints/shift.sdc"

# The bench runs the workload at the grade's period. No sources are named: the
# M9 straps are the block's supply pins, and the level above feeds every one.
[power]
workload = "test=workload"

# power at the workload, at most 85% of release 1.2's base (60.1 mW)
[[goal]]
figure = "power_mw"
max = 51.1

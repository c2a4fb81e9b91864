include = ["signoff/ame_compact.limits.toml", "signoff/ame_common.toml"]
design = "$design"

# the 3-column variant: -D design=designs/ame_3_columns.json
[vars]
design = "design.json"
layout = "build/ame_compact"
# the layout that the checks read: the routed one, or -D def=build/ame_compact/placed.def
def = "build/ame_compact/final.def"
func_sdc = "constraints/func.sdc"
shift_sdc = "constraints/shift.sdc"

# The bench runs the workload at the 1.188 GHz period. No sources are named: the
# M9 straps are the block's supply pins, and the level above feeds every one.
[power]
workload = "test=workload"

# power at the workload, at most release 1.3's 41.31 mW of the 1.188 GHz macro plus 2%
[[goal]]
figure = "power_mw"
max = 42.1

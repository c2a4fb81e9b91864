include = ["signoff/ame_1500.limits.toml", "signoff/ame_common.toml"]
design = "$design"

# the 3-column variant: -D design=designs/ame_1500_3_columns.json
[vars]
design = "designs/ame_1500.json"
layout = "build/ame_1500"
# the layout that the checks read: the routed one, or -D def=build/ame_1500/placed.def
def = "build/ame_1500/final.def"
func_sdc = "constraints/func_1500.sdc"
shift_sdc = "constraints/shift_1500.sdc"

# The bench runs the workload at the grade's period. No sources are named: the
# M9 straps are the block's supply pins, and the level above feeds every one.
[power]
workload = "+test=workload +period_ns=0.6666"

# power at the workload, at most the 1.188 GHz macro's 41.31 mW scaled to
# 1.5 GHz (27.78 mW of the specification's memory power, 10.52 mW of the
# memories' views, 13.86 mW of standard cells), with a quarter more in the
# standard cells for the added registers and SLVT
[[goal]]
figure = "power_mw"
max = 55.6

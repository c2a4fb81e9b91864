include = ["signoff/ame.limits.toml", "signoff/ame_metal_eco.limits.toml", "signoff/ame_common.toml"]
design = "$design"

# The metal-only revision of the 1.188 GHz base: the patched sources, their
# synthesis as files.synth, and the base's routed layout as the frozen start.
[vars]
design = "build/eco/source/design.json"
layout = "build/ame_eco"
def = "build/ame_eco/final.def"
func_sdc = "constraints/func.sdc"
shift_sdc = "constraints/shift.sdc"

[frozen]
start = "build/ame/final.def"

[power]
workload = "test=workload"

# The ECO's own targets: no cell changes at all, and only the nets that the
# recipe rewires (four counts' next states, the taps' branches, two clusters'
# tie nets and nine new nets). The spares it may use are the recipe's, which
# the project's spare check holds to.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 21

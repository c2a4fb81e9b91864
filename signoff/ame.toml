include = "signoff/ame.limits.toml"
design = "design.json"

[files]
synth = "build/ame/synth.v"
def = "build/ame/final.def"
gds = "build/ame/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# ports that the specification leaves without a functional budget
[[timing.port]]
name = "ring_node_id"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped for scan flip-flops after the floorplan and stitched into chains after the first global placement"

# reset synchronizers
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in scan shift every flip-flop of the core reset synchronizer takes its chain input, and the tester holds rst_n high"

[[crossing]]
scheme = "other"
from = ["ring_rst_n"]
modes = ["shift"]
reason = "in scan shift every flip-flop of the ring reset synchronizer takes its chain input, and the tester holds ring_rst_n high"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "asserted asynchronously from outside, and taken into the core domain by a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["ring_rst_n"]
modes = ["func"]
reason = "asserted asynchronously from outside, and taken into the ring domain by a two-flop synchronizer"

# No sources are named: the M9 straps are the block's supply pins, and the
# level above feeds every one of them.
[power]
workload = "test=workload"

# what both speed grades share: the layout files, modes, ports, scan, exceptions and crossings

[files]
synth = "$layout/synth.v"
def = "$def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["$func_sdc"]

[[mode]]
name = "shift"
sdc = ["$shift_sdc"]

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

# zero fields of the beat layouts
[[allow]]
what = "unread_input"
names = [
  "cand_data[156]", "cand_data[157]", "cand_data[158]", "org_fill_data[10]", "org_fill_data[26]", "org_fill_data[27]",
  "org_fill_data[28]", "org_fill_data[29]", "org_fill_data[30]", "org_fill_data[31]", "org_fill_data[42]", "org_fill_data[43]",
  "org_fill_data[44]", "org_fill_data[45]", "org_fill_data[46]", "org_fill_data[47]", "org_fill_data[58]", "org_fill_data[59]",
  "org_fill_data[60]", "org_fill_data[61]", "org_fill_data[62]", "org_fill_data[63]", "org_fill_data[74]", "org_fill_data[75]",
  "org_fill_data[76]", "org_fill_data[77]", "org_fill_data[78]", "org_fill_data[79]", "org_fill_data[90]", "org_fill_data[91]",
  "org_fill_data[92]", "org_fill_data[93]", "org_fill_data[94]", "org_fill_data[95]", "org_fill_data[106]", "org_fill_data[107]",
  "org_fill_data[108]", "org_fill_data[109]", "org_fill_data[110]", "org_fill_data[111]", "org_fill_data[122]", "org_fill_data[123]",
  "org_fill_data[124]", "org_fill_data[125]", "org_fill_data[126]", "org_fill_data[127]", "ref_fill_data[125]", "ref_fill_data[126]",
  "ref_fill_data[127]"
]
reason = "zero fields: candidate bits 158 to 156, bits 15 to 10 of original lanes 1 to 7 and bit 10 of lane 0, reference fill bits 127 to 125"

[[allow]]
what = "constant_output"
names = [
  "result_data[130]", "result_data[131]", "result_data[132]", "result_data[133]", "result_data[134]", "result_data[135]",
  "result_data[136]", "result_data[137]", "result_data[138]", "result_data[139]", "result_data[140]", "result_data[141]",
  "result_data[142]", "result_data[143]", "result_data[144]", "result_data[145]", "result_data[146]", "result_data[147]",
  "result_data[148]", "result_data[149]", "result_data[150]", "result_data[151]", "result_data[152]", "result_data[153]",
  "result_data[154]", "result_data[155]", "result_data[156]", "result_data[157]", "result_data[158]", "result_data[159]",
  "vector_data[49]", "vector_data[50]", "vector_data[51]", "vector_data[52]", "vector_data[53]", "vector_data[54]",
  "vector_data[55]", "vector_data[56]", "vector_data[57]", "vector_data[58]", "vector_data[59]", "vector_data[60]",
  "vector_data[61]", "vector_data[62]", "vector_data[63]"
]
reason = "zero fields: result bits 159 to 130 and vector bits 63 to 49"

# register ring handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.snapshot_request$*", "u_ring.clear_acknowledge$*"]
reason = "four-phase handshake levels of the core, each taken into the ring domain by a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.snapshot_acknowledge$*", "u_ring.clear_request$*"]
reason = "four-phase handshake levels of the ring, each taken into the core domain by a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.held_count*", "u_ring.held_mark*"]
reason = "the held snapshot is stable while its request is high, and the ring copies it only while the synchronized request is high"

# reset synchronizers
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

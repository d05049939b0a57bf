include = "signoff/zdec_lane.limits.toml"
design = "designs/zdec_lane.json"
patience = 3

[files]
synth = "build/zdec_lane/1_synth/zdec_lane.v"
def = "build/zdec_lane/final/zdec_lane.def"
gds = "build/zdec_lane/final/zdec_lane.gds"

[[mode]]
name = "func"
sdc = ["constraints/zdec_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zdec_lane_shift.sdc"]

# lane scan ports, the top's 30% less the wire to the lane
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.776]
output_ns = [0.0, 0.776]

# lane ports, derived from the top's wires between lanes
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.60]
output_ns = [0.0, 0.95]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after placement"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the lane holds no reset synchronizer to bypass; the port keeps its test interface equal to the top's"

include = "signoff/zdec.limits.toml"
design = "designs/zdec.json"
patience = 4

[files]
synth = "build/zdec/1_synth/zdec.v"
def = "build/zdec/final/zdec.def"
gds = "build/zdec/final/zdec.gds"

[[mode]]
name = "func"
sdc = ["constraints/zdec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zdec_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "zdec_lane"
lef = "build/zdec_lane/zdec_lane.lef"
gds = "build/zdec_lane/final/zdec_lane.gds"
lib = { slow = "build/zdec_lane/zdec_lane_ss.lib", typical = "build/zdec_lane/zdec_lane_tt.lib", fast = "build/zdec_lane/zdec_lane_ff.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after placement"

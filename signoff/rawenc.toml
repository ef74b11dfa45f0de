include = "signoff/rawenc.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/top/rawenc.v"
def = "build/flow/top/results/asap7/rawenc/base/6_final.def"
gds = "build/flow/top/results/asap7/rawenc/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rawenc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rawenc_shift.sdc"]

# The kit's own model of this macro ORs each write into the old word.
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# The kit ships only an empty module for this macro.
[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[macro]]
name = "rawenc_lane"
lef = "build/views/rawenc_lane.lef"
gds = "build/flow/lane/results/asap7/rawenc_lane/base/6_final.gds"
lib = { slow = "build/views/rawenc_lane_ss.lib", typical = "build/views/rawenc_lane_tt.lib", fast = "build/views/rawenc_lane_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

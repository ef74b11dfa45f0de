include = "signoff/rawenc_lane.limits.toml"
design = "designs/rawenc_lane.json"

[files]
synth = "build/synth/lane/rawenc_lane.v"
def = "build/flow/lane/results/asap7/rawenc_lane/base/6_final.def"
gds = "build/flow/lane/results/asap7/rawenc_lane/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rawenc_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rawenc_lane_shift.sdc"]

# Each side of the tile boundary has half the period, because every tile
# signal is registered at both ends.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into four chains after global placement"

include = "signoff/rawenc_lane_revb.limits.toml"
design = "build/revb2/rawenc_lane.json"

# Revision B2's lane: revision B's routed tile, signed off against the tile
# budgets of the specification's half period and the measured model gap
[files]
synth = "build/synth/lane_revb/rawenc_lane.v"
def = "build/flow/lane_revb/results/asap7/rawenc_lane/revb/6_final.def"
gds = "build/flow/lane_revb/results/asap7/rawenc_lane/revb/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rawenc_lane_revb2_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rawenc_lane_shift.sdc"]

# The top places revision B's tile where the released one stood.
[frozen]
start = "build/flow/lane/results/asap7/rawenc_lane/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "revision B's tile takes the released tile's place in the top's floorplan"

# Each side of the tile boundary has half the period, and the delays
# outside the tile grow by what the top's timing through its model read
# kinder than flat timing on release 1.1's boundary paths (11.1 ps in,
# 4.6 ps out).
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.456]
output_ns = [0.0, 0.449]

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

# revision B's goals, on the same layout
[[goal]]
figure = "cell_area_um2"
max = 5400

[[goal]]
figure = "power_mw"
max = 9.20

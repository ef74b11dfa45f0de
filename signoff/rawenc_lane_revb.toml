include = "signoff/rawenc_lane_revb.limits.toml"
design = "build/revb/rawenc_lane.json"

# Revision B's lane: the released RTL and synthesis, laid out anew at
# 889 ps in the released outline, with spare cells. Its bench runs release
# 1.1's top with the SRAM models that check the clock gates.
[files]
synth = "build/synth/lane_revb/rawenc_lane.v"
def = "build/flow/lane_revb/results/asap7/rawenc_lane/revb/6_final.def"
gds = "build/flow/lane_revb/results/asap7/rawenc_lane/revb/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rawenc_lane_revb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rawenc_lane_shift.sdc"]

# The top places revision B's tile where the released one stood.
[frozen]
start = "build/flow/lane/results/asap7/rawenc_lane/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "revision B's tile takes the released tile's place in the top's floorplan"

# The budgets that revision B was signed off with in releases 1.3 and 1.4.
# They ease the tile's port paths against half the period, where the
# specification's split gives 456 ps in and 449 ps out; revision B2's lane
# configuration signs the same tile off against those.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.432]
output_ns = [0.0, 0.439]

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

# Goals of revision B, from the prediction of run revb-diagnosis with a
# little room, below release 1.1's 5,552 um2 and 9.261 mW.
[[goal]]
figure = "cell_area_um2"
max = 5400

[[goal]]
figure = "power_mw"
max = 9.20

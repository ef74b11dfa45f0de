include = "signoff/rawenc_lane_1g2.limits.toml"
design = "build/1g2/rawenc_lane.json"

# The lane at the 1.2 GHz grade: the released RTL, laid out anew at 833 ps
# in the released tile's outline. Its bench runs the top of release 1.1
# with the SRAM models that check the clock gates.
[files]
synth = "build/synth/lane_1g2/rawenc_lane.v"
def = "build/flow/lane_1g2/results/asap7/rawenc_lane/1g2/6_final.def"
gds = "build/flow/lane_1g2/results/asap7/rawenc_lane/1g2/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rawenc_lane_1g2_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rawenc_lane_1g2_shift.sdc"]

# The top places the grade's tile where the released one stood.
[frozen]
start = "build/flow/lane/results/asap7/rawenc_lane/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade's tile takes the released tile's place in the top's floorplan"

# Each side of the tile boundary has half the period, 416.5 ps, because
# every tile signal is registered at both ends, and the tile's side gives
# up the 6.7 ps by which the top's timing through its model read kinder
# than flat timing.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.424]
output_ns = [0.0, 0.424]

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

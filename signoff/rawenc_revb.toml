include = ["signoff/rawenc_revb.limits.toml", "signoff/rawenc.feeds.toml", "signoff/rawenc.common.toml"]
design = "build/revb/design.json"
patience = 4

# Revision B's top: release 1.1's RTL, SRAM clock gates synthesized in,
# laid out anew at 889 ps on revision B's tiles
[files]
synth = "build/synth/top_revb/rawenc.v"
def = "build/flow/top_revb/results/asap7/rawenc/revb/6_final.def"
gds = "build/flow/top_revb/results/asap7/rawenc/revb/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rawenc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rawenc_shift.sdc"]

[[macro]]
name = "rawenc_lane"
lef = "build/views/revb/rawenc_lane.lef"
gds = "build/flow/lane_revb/results/asap7/rawenc_lane/revb/6_final.gds"
lib = { slow = "build/views/revb/rawenc_lane_ss.lib", typical = "build/views/revb/rawenc_lane_tt.lib", fast = "build/views/revb/rawenc_lane_ff.lib" }

# Our overwrite models, which in the bench's builds also fail a run on a
# macro clock edge without an access, or an access without an edge
[[macro]]
name = "fakeram_256x128"
model = ["eco/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["eco/models/fakeram7_128x64.v"]

# Revision B goes into release 1.1's place in the SoC.
[frozen]
start = "build/flow/top/results/asap7/rawenc/eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "revision B takes release 1.1's place in the SoC floorplan, with the same pins"

# Goals of revision B, from the prediction of run revb-diagnosis with a
# little room, below release 1.1's 5,671 um2 and 127.7 mW, and release
# 1.1's bench figures
[[goal]]
figure = "cell_area_um2"
max = 5650

[[goal]]
figure = "power_mw"
max = 127.3

[[goal]]
figure = "bench_slice_cycles"
max = 297

[[goal]]
figure = "bench_header_latency_cycles"
max = 408

include = ["signoff/rawenc.limits.toml", "signoff/rawenc.feeds.toml", "signoff/rawenc.common.toml", "signoff/rawenc.ring.toml"]
design = "build/revb2/design.json"
patience = 4

# Revision B2's top: revision B1's RTL with the register ring's reset
# mended, laid out anew at 889 ps as revision B was, on revision B's tiles
[files]
synth = "build/synth/top_revb2/rawenc.v"
def = "build/flow/top_revb2/results/asap7/rawenc/revb2/6_final.def"
gds = "build/flow/top_revb2/results/asap7/rawenc/revb2/6_final.gds"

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

# Revision B2 goes into revision B's place in the SoC.
[frozen]
start = "build/flow/top_revb/results/asap7/rawenc/revb/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "revision B2 takes revision B's place in the SoC floorplan, with the same pins"

# Revision B's goals, since the change adds only the slice counter and the
# ring's capture select, and release 1.1's bench figures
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

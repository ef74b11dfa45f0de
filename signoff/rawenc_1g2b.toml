include = ["signoff/rawenc_1g2.limits.toml", "signoff/rawenc.feeds.toml", "signoff/rawenc.common.toml", "signoff/rawenc.ring.toml"]
design = "build/1g2b/design.json"
patience = 4

# The grade's second top: release 1.1's RTL with the register ring's reset
# mended, laid out anew at 833 ps as the grade's top was, on the grade's
# tiles
[files]
synth = "build/synth/top_1g2b/rawenc.v"
def = "build/flow/top_1g2b/results/asap7/rawenc/1g2b/6_final.def"
gds = "build/flow/top_1g2b/results/asap7/rawenc/1g2b/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rawenc_1g2_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rawenc_1g2_shift.sdc"]

[[macro]]
name = "rawenc_lane"
lef = "build/views/1g2/rawenc_lane.lef"
gds = "build/flow/lane_1g2/results/asap7/rawenc_lane/1g2/6_final.gds"
lib = { slow = "build/views/1g2/rawenc_lane_ss.lib", typical = "build/views/1g2/rawenc_lane_tt.lib", fast = "build/views/1g2/rawenc_lane_ff.lib" }

# Our overwrite models, which in the bench's builds also fail a run on a
# macro clock edge without an access, or an access without an edge
[[macro]]
name = "fakeram_256x128"
model = ["eco/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["eco/models/fakeram7_128x64.v"]

# The grade's second top goes into the grade's place in the SoC.
[frozen]
start = "build/flow/top_1g2/results/asap7/rawenc/1g2/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade's second top takes the grade's place in the SoC floorplan, with the same pins"

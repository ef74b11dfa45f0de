include = ["signoff/rawenc_revb1.limits.toml", "signoff/rawenc.feeds.toml", "signoff/rawenc.common.toml"]
design = "build/revb1/design.json"
patience = 4

# Revision B1: revision B's routed top with the slice number in header
# word 1, made from spare cells by a change of metal alone. Equivalence
# runs against the patched RTL's synthesis.
[files]
synth = "build/synth/top_revb1/rawenc.v"
def = "build/flow/top_revb1/results/asap7/rawenc/revb1/6_final.def"
gds = "build/flow/top_revb1/results/asap7/rawenc/revb1/6_final.gds"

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

# Goals of revision B1: power at most 0.2 mW over revision B's 126.36 mW
# (run revb-3), and release 1.1's bench figures
[[goal]]
figure = "power_mw"
max = 126.56

[[goal]]
figure = "bench_slice_cycles"
max = 297

[[goal]]
figure = "bench_header_latency_cycles"
max = 408

# A change of metal alone: against revision B's routed top, the same cells
# in the same places (fill too), the same ports, pins and outline, the same
# clock tree, and every layer from V4 up unchanged
[frozen]
start = "build/flow/top_revb/results/asap7/rawenc/revb/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "revision B1 changes only M1 to M4 and their vias of revision B's routed top, on spare cells that revision B placed"

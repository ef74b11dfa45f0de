include = ["signoff/rawenc_eco.limits.toml", "signoff/rawenc.feeds.toml", "signoff/rawenc.889.toml", "signoff/rawenc.common.toml"]
design = "build/eco/design.json"
patience = 4

# Release 1.1: release 1.0's routed top with a clock gate before each SRAM,
# and the patched RTL's synthesis, against which equivalence runs
[files]
synth = "build/synth/top_eco/rawenc.v"
def = "build/flow/top/results/asap7/rawenc/eco/6_final.def"
gds = "build/flow/top/results/asap7/rawenc/eco/6_final.gds"

# The ECO adds cells and moves no cell of release 1.0. The clock tree is
# held too, but for the change itself.
[frozen]
start = "build/flow/top/results/asap7/rawenc/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["*u_sram.u_gate.u_cell", "*u_sram.u_macro_clock_buffer", "*u_sram.u_macro"]
reason = "the change itself: a clock gate is added before each of the ten SRAMs and each SRAM's clock pin moves behind it, and the gate takes the place of the buffer that drove its SRAM alone, where there was one"

# Our overwrite models, which in the bench's builds also fail a run on a
# macro clock edge without an access, or an access without an edge
[[macro]]
name = "fakeram_256x128"
model = ["eco/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["eco/models/fakeram7_128x64.v"]

# targets of the ECO: power on the sign-off workload, and the bench figures
# of release 1.0
[[goal]]
figure = "power_mw"
max = 139

[[goal]]
figure = "bench_slice_cycles"
max = 297

[[goal]]
figure = "bench_header_latency_cycles"
max = 408

include = ["signoff/rawenc.limits.toml", "signoff/rawenc.feeds.toml", "signoff/rawenc.889.toml", "signoff/rawenc.common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/synth/top/rawenc.v"
def = "build/flow/top/results/asap7/rawenc/base/6_final.def"
gds = "build/flow/top/results/asap7/rawenc/base/6_final.gds"

# The kit's own model of this macro ORs each write into the old word.
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# The kit ships only an empty module for this macro.
[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

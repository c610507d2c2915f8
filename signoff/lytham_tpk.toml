include = "signoff/lytham_tpk.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/lytham_tpk/synth/lytham_tpk.v"
def = "build/lytham_tpk/final/lytham_tpk.def"
gds = "build/lytham_tpk/final/lytham_tpk.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

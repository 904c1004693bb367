include = "signoff/dpd.limits.toml"
design = "design.json"

[files]
synth = "build/dpd/synth/dpd.v"
def = "build/dpd/final/dpd.def"
gds = "build/dpd/final/dpd.gds"

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

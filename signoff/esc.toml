include = "signoff/esc.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/esc.v"
def = "build/flow/final/esc.def"
gds = "build/flow/final/esc.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v"]

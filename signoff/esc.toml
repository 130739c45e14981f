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

# Port budgets that the limits leave to the implementation: the scan ports, and every other
# port in shift mode, get 45% of the scan clock, as the register port has of its own clock.

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "shift"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["lane*", "vec_*", "cfg_*", "irq", "sf_strobe"]
modes = ["shift"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement; the RTL ties scan_out low"

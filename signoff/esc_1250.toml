include = ["signoff/esc_1250.limits.toml", "signoff/block.toml", "signoff/bumps_tall.toml"]
design = "design_1250.json"

# The block at the 1.25 GHz grade, 800 ps, on the layout that signoff/esc.toml signs off at the
# statement's grade. The hand-off views, their rebuilt copies and the faults of the project's own
# checks belong to the layout and are judged under esc.
[vars]
flow = "build/flow"
layout = "final"

[files]
synth = "$flow/synth/esc.v"
def = "$flow/$layout/esc.def"
gds = "$flow/$layout/esc.gds"

[[mode]]
name = "func"
sdc = ["constraints/grade_1250.sdc", "constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Power at most 2% above release 1.3's 51.02 mW: 1% for the spare flops, and 1% for the logic of
# release 1.8's repairs
[[goal]]
figure = "power_mw"
max = 52.04

include = ["signoff/esc_wide_1250.limits.toml", "signoff/block.toml", "signoff/bumps_wide.toml"]
design = "design_1250.json"

# The block in the wide outline at the 1.25 GHz grade, 800 ps, on the layout that
# signoff/esc_wide.toml signs off at the statement's grade. The hand-off views, their rebuilt
# copies and the faults of the project's own checks belong to the layout and are judged under
# esc_wide.
[vars]
flow = "build/wide/flow"
layout = "final"

[files]
synth = "build/flow/synth/esc.v"
def = "$flow/$layout/esc.def"
gds = "$flow/$layout/esc.gds"

[[mode]]
name = "func"
sdc = ["constraints/grade_1250.sdc", "constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Power at most 2% above release 1.6's 51.48 mW, since the write bus and the tone vectors reach
# about 190 and 185 um here, against 110 and 100 um in the tall layout
[[goal]]
figure = "power_mw"
max = 52.51

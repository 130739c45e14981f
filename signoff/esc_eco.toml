include = ["signoff/esc_eco.limits.toml", "signoff/block.toml"]
design = "design_eco.json"

# Release 1.5 at the statement's grade, 941.176 ps: the metal-only change on release 1.4's layout.
# design_eco.json names the patched copy of the RTL, model and testbench that make eco-src writes,
# and files.synth is that copy's synthesis. The layout is the patch stage's, on release 1.4's
# final layout, which signoff/esc.toml signs off from the same tree.
[vars]
flow = "build/flow"
layout = "patch_final"

[files]
synth = "build/eco/synth/esc.v"
def = "$flow/$layout/esc.def"
gds = "$flow/$layout/esc.gds"

[[mode]]
name = "func"
sdc = ["constraints/grade_1062.sdc", "constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Only signal routing on M2 to M7 may change. Cells, their places and orientations, the fill, the
# supply grid, M1 and the layers above M7 stay exactly as in release 1.4.
[frozen]
start = "build/flow/final/esc.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M1", "V8", "M8", "M9"]

# Release 1.5's own target: power at most 0.1% above release 1.4's 44.79 mW
[[goal]]
figure = "power_mw"
max = 44.84

include = ["signoff/esc_eco_1250.limits.toml", "signoff/block.toml", "signoff/bumps_tall.toml"]
design = "design_eco_1250.json"

# Release 1.5 at the 1.25 GHz grade, 800 ps: the metal-only change on release 1.4's layout.
# design_eco_1250.json names the patched copy of the RTL, model and testbench that make eco-src writes,
# and files.synth is that copy's synthesis. The layout is the patch stage's, on release 1.4's
# final layout. It runs in a checkout of release 1.5's commit, beside the lock as it stood for
# that release (make release-1.5 builds one), since the sources here carry release 1.6.
[vars]
flow = "build/flow"
layout = "patch_final"

[files]
synth = "build/eco/synth/esc.v"
def = "$flow/$layout/esc.def"
gds = "$flow/$layout/esc.gds"

[[mode]]
name = "func"
sdc = ["constraints/grade_1250.sdc", "constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Only signal routing on M2 to M7 may change. Cells, their places and orientations, the fill, the
# supply grid, M1 and the layers above M7 stay exactly as in release 1.4.
[frozen]
start = "build/flow/final/esc.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M1", "V8", "M8", "M9"]
# The nets that the patch rewired get new or fewer VIA12s, whose M1 enclosure this comparison counts
# as an M1 change. Each enclosure lies inside the M1 pin of the cell that the via lands on, so the
# M1 mask is unchanged, which make masks shows by the XOR of the merged M1 of both releases.
except = ["_11230_", "_23768_", "_23805_", "_26698_", "eco_strobe_rise", "eco_strobe_rise_n", "scan_chain_11_17",
    "spare_05_tie_low", "spare_17_tie_low"]
reason = "VIA12 enclosures of the rewired nets lie inside the cells' M1 pins; the M1 mask is unchanged (make masks)"

# Release 1.5's own target: power at most 0.1% above release 1.4's 51.66 mW
[[goal]]
figure = "power_mw"
max = 51.71

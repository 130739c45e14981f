include = ["signoff/esc_eco.limits.toml", "signoff/block.toml", "signoff/bumps_tall.toml"]
design = "design_eco.json"

# Release 1.5 at the statement's grade, 941.176 ps: the metal-only change on release 1.4's layout.
# design_eco.json names the patched copy of the RTL, model and testbench that make eco-src writes,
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
# The nets that the patch rewired get new or fewer VIA12s, whose M1 enclosure this comparison counts
# as an M1 change. Each enclosure lies inside the M1 pin of the cell that the via lands on, so the
# M1 mask is unchanged, which make masks shows by the XOR of the merged M1 of both releases.
except = ["_11230_", "_23768_", "_23805_", "_26698_", "eco_strobe_rise", "eco_strobe_rise_n", "scan_chain_11_17",
    "spare_05_tie_low", "spare_17_tie_low"]
reason = "VIA12 enclosures of the rewired nets lie inside the cells' M1 pins; the M1 mask is unchanged (make masks)"

# Release 1.5's own target: power at most 0.1% above release 1.4's 44.79 mW
[[goal]]
figure = "power_mw"
max = 44.84

# Hand-off views

[[rebuilt]]
committed = "views/release-1.5/esc.lef"
built = "build/eco/views/esc.lef"

[[rebuilt]]
committed = "views/release-1.5/esc_ss.lib"
built = "build/eco/views/esc_ss.lib"

[[rebuilt]]
committed = "views/release-1.5/esc_tt.lib"
built = "build/eco/views/esc_tt.lib"

[[rebuilt]]
committed = "views/release-1.5/esc_ff.lib"
built = "build/eco/views/esc_ff.lib"

# Faults for the project's own checks, on release 1.5's patched copy and layout
# Each command runs one check as make signoff does, with ECO=1. The databases that the check reads are given
# to make with -o, because a source whose stamp is newer than the built layout would otherwise
# start the flow again in the copy. Databases are damaged by the layout tool, run through the
# Makefile's own variables with make --eval.

[[fault]]
name = "xprop_irq_no_reset"
patch = "tests/cases/irq_no_reset.patch"
command = "make -s eco-src xprop ECO=1"
says = "xprop: irq is x"

[[fault]]
name = "xprop_layout_open_input"
build = "make --eval 'open-pin: ; CASE_IN=$(FINAL_DIR)/esc.odb CASE_OUT=$(FINAL_DIR)/esc.odb CASE_INST=u_transpose_reader.vec_valid* CASE_PIN=D $(PNR_RUN) tests/cases/open_pin.tcl' open-pin ECO=1 PNR_THREADS=4"
command = "make -s -o build/flow/patch_final/esc.odb xprop-layout ECO=1 PNR_THREADS=4"
says = "xprop: vec_valid is"
needs = ["build/flow/patch_final/esc.odb"]

[[fault]]
name = "scan_shift_open_enable"
build = "make --eval 'open-pin: ; CASE_IN=$(FINAL_DIR)/esc.odb CASE_OUT=$(FINAL_DIR)/esc.odb CASE_INST=u_transpose_reader.vec_valid* CASE_PIN=SE $(PNR_RUN) tests/cases/open_pin.tcl' open-pin ECO=1 PNR_THREADS=4"
command = "make -s -o build/flow/patch_final/esc.odb -o build/flow/scan_stitch/esc.odb scan-shift ECO=1 PNR_THREADS=4"
says = "layout: exit 1"
needs = ["build/flow/patch_final/esc.odb", "build/flow/scan_stitch/esc.odb"]

[[fault]]
name = "equiv_request_done_or"
patch = "tests/cases/request_done_or.patch"
command = "make -s -o build/flow/patch_final/esc.odb eco-src equiv ECO=1 PNR_THREADS=4"
says = "equiv-proof] Error 1"
needs = ["build/flow/patch_final/esc.odb", "build/eco/synth/stages/*", "build/flow/patch/registers.txt"]

[[fault]]
name = "clock_lane_bit_undelayed"
build = "make --eval 'plant: ; CASE_IN=$(FINAL_DIR)/esc.odb CASE_OUT=$(FINAL_DIR)/esc.odb $(PNR_RUN) tests/cases/lane_bit_undelayed.tcl' plant ECO=1 PNR_THREADS=4"
command = "make -s -o build/flow/patch_final/esc.odb -o build/eco/views/esc_ss.spef -o build/eco/views/esc_ff.spef clock-targets ECO=1 PNR_THREADS=4"
says = "missed: lane"
needs = ["build/flow/patch_final/esc.odb", "build/eco/views/esc_ss.spef", "build/eco/views/esc_ff.spef"]

[[fault]]
name = "clock_core_leaf_weak"
build = "make --eval 'plant: ; CASE_IN=$(FINAL_DIR)/esc.odb CASE_OUT=$(FINAL_DIR)/esc.odb $(PNR_RUN) tests/cases/core_leaf_weak.tcl' plant ECO=1 PNR_THREADS=4"
command = "make -s -o build/flow/patch_final/esc.odb -o build/eco/views/esc_ss.spef -o build/eco/views/esc_ff.spef clock-targets ECO=1 PNR_THREADS=4"
says = "missed: core skew"
needs = ["build/flow/patch_final/esc.odb", "build/eco/views/esc_ss.spef", "build/eco/views/esc_ff.spef"]

[[fault]]
name = "vt_share_most_cells_slvt"
build = "sed -i -f tests/cases/most_cells_slvt.sed build/flow/patch_final/esc.def"
command = "make -s -o build/flow/patch_final/esc.odb vt-share ECO=1"
says = "vt share: FAIL"
needs = ["build/flow/patch_final/esc.def"]

[[fault]]
name = "check_layout_bank_not_mirrored"
build = "sed -i -f tests/cases/bank_2_not_mirrored.sed build/flow/patch_final/esc.def"
command = "make -s -o build/flow/patch_final/esc.odb -o build/flow/scan_stitch/esc.odb check-layout ECO=1 PNR_THREADS=4"
says = "FAIL  macros: pair 1 orientations R0 and R0"
needs = ["build/flow/patch_final/esc.def", "build/flow/floorplan/esc.def", "build/flow/scan_stitch/esc.odb"]


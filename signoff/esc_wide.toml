include = ["signoff/esc_wide.limits.toml", "signoff/block.toml", "signoff/bumps_wide.toml"]
design = "design.json"

# The block in the wide outline at the statement's grade, 941.176 ps: the same netlist as esc in a
# layout of its own, 1.5:1 wider than tall, built in build/wide and closed at 800 ps, which
# signoff/esc_wide_1250.toml signs off at that grade. The variables name the flow's build folder
# and the stage folder that the sign-off reads; the flow's parasitics stage sets it to the routed
# layout to have the sign-off extract and time that alone. The supply bumps are the wide layout's
# own map, generated from its M9 straps.
[vars]
flow = "build/wide/flow"
layout = "final"

[files]
synth = "build/flow/synth/esc.v"
def = "$flow/$layout/esc.def"
gds = "$flow/$layout/esc.gds"

[[mode]]
name = "func"
sdc = ["constraints/grade_1062.sdc", "constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Power at most 2% above release 1.6's 44.63 mW, since the write bus and the tone vectors reach
# about 190 and 185 um here, against 110 and 100 um in the tall layout
[[goal]]
figure = "power_mw"
max = 45.52

# Hand-off views

[[rebuilt]]
committed = "views/wide/esc.lef"
built = "build/wide/views/esc.lef"

[[rebuilt]]
committed = "views/wide/esc_ss.lib"
built = "build/wide/views/esc_ss.lib"

[[rebuilt]]
committed = "views/wide/esc_tt.lib"
built = "build/wide/views/esc_tt.lib"

[[rebuilt]]
committed = "views/wide/esc_ff.lib"
built = "build/wide/views/esc_ff.lib"

# Faults for the project's own checks, on the wide layout
# Each command runs one check as make signoff does, with OUTLINE=wide. The databases that the
# check reads are given to make with -o, because a source whose stamp is newer than the built
# layout would otherwise start the flow again in the copy. Databases are damaged by the layout
# tool, run through the Makefile's own variables with make --eval. Synthesis is shared by both
# layouts, so its folder stays build/flow/synth.

[[fault]]
name = "xprop_irq_no_reset"
patch = "tests/cases/irq_no_reset.patch"
command = "make -s xprop OUTLINE=wide SCAN_SHIFT_STAGE=eco EQUIV_STAGE=eco"
says = "xprop: irq is x"

[[fault]]
name = "xprop_layout_open_input"
build = "make --eval 'open-pin: ; CASE_IN=$(FLOW_DIR)/eco/esc.odb CASE_OUT=$(FLOW_DIR)/eco/esc.odb CASE_INST=u_transpose_reader.vec_valid* CASE_PIN=D $(PNR_RUN) tests/cases/open_pin.tcl' open-pin OUTLINE=wide PNR_THREADS=4"
command = "make -s -o build/wide/flow/eco/esc.odb xprop-layout OUTLINE=wide SCAN_SHIFT_STAGE=eco EQUIV_STAGE=eco PNR_THREADS=4"
says = "xprop: vec_valid is"
needs = ["build/wide/flow/eco/esc.odb"]

[[fault]]
name = "scan_shift_open_enable"
build = "make --eval 'open-pin: ; CASE_IN=$(FLOW_DIR)/eco/esc.odb CASE_OUT=$(FLOW_DIR)/eco/esc.odb CASE_INST=u_transpose_reader.vec_valid* CASE_PIN=SE $(PNR_RUN) tests/cases/open_pin.tcl' open-pin OUTLINE=wide PNR_THREADS=4"
command = "make -s -o build/wide/flow/eco/esc.odb -o build/wide/flow/scan_stitch/esc.odb scan-shift OUTLINE=wide SCAN_SHIFT_STAGE=eco EQUIV_STAGE=eco PNR_THREADS=4"
says = "layout: exit 1"
needs = ["build/wide/flow/eco/esc.odb", "build/wide/flow/scan_stitch/esc.odb"]

[[fault]]
name = "equiv_request_done_or"
patch = "tests/cases/request_done_or.patch"
command = "make -s -o build/wide/flow/eco/esc.odb equiv OUTLINE=wide SCAN_SHIFT_STAGE=eco EQUIV_STAGE=eco PNR_THREADS=4"
says = "equiv-proof] Error 1"
needs = ["build/wide/flow/eco/esc.odb", "build/flow/synth/stages/*"]

[[fault]]
name = "clock_lane_bit_undelayed"
build = "make --eval 'plant: ; CASE_IN=$(FINAL_DIR)/esc.odb CASE_OUT=$(FINAL_DIR)/esc.odb $(PNR_RUN) tests/cases/lane_bit_undelayed.tcl' plant OUTLINE=wide PNR_THREADS=4"
command = "make -s -o build/wide/flow/final/esc.odb -o build/wide/views/esc_ss.spef -o build/wide/views/esc_tt.spef -o build/wide/views/esc_ff.spef clock-targets OUTLINE=wide SCAN_SHIFT_STAGE=eco EQUIV_STAGE=eco PNR_THREADS=4"
says = "missed: lane"
needs = ["build/wide/flow/final/esc.odb", "build/wide/views/esc_ss.spef", "build/wide/views/esc_tt.spef", "build/wide/views/esc_ff.spef"]

[[fault]]
name = "clock_core_leaf_weak"
build = "make --eval 'plant: ; CASE_IN=$(FINAL_DIR)/esc.odb CASE_OUT=$(FINAL_DIR)/esc.odb $(PNR_RUN) tests/cases/core_leaf_weak.tcl' plant OUTLINE=wide PNR_THREADS=4"
command = "make -s -o build/wide/flow/final/esc.odb -o build/wide/views/esc_ss.spef -o build/wide/views/esc_tt.spef -o build/wide/views/esc_ff.spef clock-targets OUTLINE=wide SCAN_SHIFT_STAGE=eco EQUIV_STAGE=eco PNR_THREADS=4"
says = "missed: core skew"
needs = ["build/wide/flow/final/esc.odb", "build/wide/views/esc_ss.spef", "build/wide/views/esc_tt.spef", "build/wide/views/esc_ff.spef"]

[[fault]]
name = "vt_share_most_cells_slvt"
build = "sed -i -f tests/cases/most_cells_slvt.sed build/wide/flow/final/esc.def"
command = "make -s -o build/wide/flow/final/esc.odb vt-share OUTLINE=wide SCAN_SHIFT_STAGE=eco EQUIV_STAGE=eco"
says = "vt share: FAIL"
needs = ["build/wide/flow/final/esc.def"]

[[fault]]
name = "check_layout_bank_not_mirrored"
build = "sed -i -f tests/cases/bank_2_not_mirrored.sed build/wide/flow/final/esc.def"
command = "make -s -o build/wide/flow/final/esc.odb -o build/wide/flow/scan_stitch/esc.odb check-layout OUTLINE=wide SCAN_SHIFT_STAGE=eco EQUIV_STAGE=eco LAYOUT_STAGE=final PNR_THREADS=4"
says = "FAIL  macros: pair 1 orientations R0 and R0"
needs = ["build/wide/flow/final/esc.def", "build/wide/flow/floorplan/esc.def", "build/wide/flow/scan_stitch/esc.odb"]


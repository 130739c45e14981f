include = ["signoff/esc.limits.toml", "signoff/block.toml", "signoff/bumps_tall.toml"]
design = "design.json"

# The block at the statement's grade, 941.176 ps. The layout is the one closed at 800 ps, which
# signoff/esc_1250.toml signs off at that grade. The variables name the flow's build folder and the stage folder that
# the sign-off reads; the flow's parasitics stage sets it to the routed layout to have the
# sign-off extract and time that alone.
[vars]
flow = "build/flow"
layout = "final"

[files]
synth = "$flow/synth/esc.v"
def = "$flow/$layout/esc.def"
gds = "$flow/$layout/esc.gds"

[[mode]]
name = "func"
sdc = ["constraints/grade_1062.sdc", "constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Power at most 2% above release 1.3's 44.24 mW: 1% for the spare flops, and 1% for the logic of
# release 1.8's repairs, which took 0.42 mW more than release 1.7's layout on the same workload
[[goal]]
figure = "power_mw"
max = 45.12

# Hand-off views

[[rebuilt]]
committed = "views/esc.lef"
built = "build/views/esc.lef"

[[rebuilt]]
committed = "views/esc_ss.lib"
built = "build/views/esc_ss.lib"

[[rebuilt]]
committed = "views/esc_tt.lib"
built = "build/views/esc_tt.lib"

[[rebuilt]]
committed = "views/esc_ff.lib"
built = "build/views/esc_ff.lib"

# Faults for the project's own checks
# Each command runs one check as make signoff does. The databases that the check reads are given
# to make with -o, because a source whose stamp is newer than the built layout would otherwise
# start the flow again in the copy. Databases are damaged by the layout tool, run through the
# Makefile's own variables with make --eval.

[[fault]]
name = "xprop_irq_no_reset"
patch = "tests/cases/irq_no_reset.patch"
command = "make -s xprop SCAN_SHIFT_STAGE=eco EQUIV_STAGE=eco"
says = "xprop: irq is x"

[[fault]]
name = "xprop_layout_open_input"
build = "make --eval 'open-pin: ; CASE_IN=$(FLOW_DIR)/eco/esc.odb CASE_OUT=$(FLOW_DIR)/eco/esc.odb CASE_INST=u_transpose_reader.vec_valid* CASE_PIN=D $(PNR_RUN) tests/cases/open_pin.tcl' open-pin PNR_THREADS=4"
command = "make -s -o build/flow/eco/esc.odb xprop-layout SCAN_SHIFT_STAGE=eco EQUIV_STAGE=eco PNR_THREADS=4"
says = "xprop: vec_valid is"
needs = ["build/flow/eco/esc.odb"]

[[fault]]
name = "scan_shift_open_enable"
build = "make --eval 'open-pin: ; CASE_IN=$(FLOW_DIR)/eco/esc.odb CASE_OUT=$(FLOW_DIR)/eco/esc.odb CASE_INST=u_transpose_reader.vec_valid* CASE_PIN=SE $(PNR_RUN) tests/cases/open_pin.tcl' open-pin PNR_THREADS=4"
command = "make -s -o build/flow/eco/esc.odb -o build/flow/scan_stitch/esc.odb scan-shift SCAN_SHIFT_STAGE=eco EQUIV_STAGE=eco PNR_THREADS=4"
says = "layout: exit 1"
needs = ["build/flow/eco/esc.odb", "build/flow/scan_stitch/esc.odb"]

[[fault]]
name = "equiv_request_done_or"
patch = "tests/cases/request_done_or.patch"
command = "make -s -o build/flow/eco/esc.odb equiv SCAN_SHIFT_STAGE=eco EQUIV_STAGE=eco PNR_THREADS=4"
says = "equiv-proof] Error 1"
needs = ["build/flow/eco/esc.odb", "build/flow/synth/stages/*"]

[[fault]]
name = "clock_lane_bit_undelayed"
build = "make --eval 'plant: ; CASE_IN=$(FINAL_DIR)/esc.odb CASE_OUT=$(FINAL_DIR)/esc.odb $(PNR_RUN) tests/cases/lane_bit_undelayed.tcl' plant PNR_THREADS=4"
command = "make -s -o build/flow/final/esc.odb -o build/views/esc_ss.spef -o build/views/esc_tt.spef -o build/views/esc_ff.spef clock-targets SCAN_SHIFT_STAGE=eco EQUIV_STAGE=eco PNR_THREADS=4"
says = "missed: lane"
needs = ["build/flow/final/esc.odb", "build/views/esc_ss.spef", "build/views/esc_tt.spef", "build/views/esc_ff.spef"]

[[fault]]
name = "clock_core_leaf_weak"
build = "make --eval 'plant: ; CASE_IN=$(FINAL_DIR)/esc.odb CASE_OUT=$(FINAL_DIR)/esc.odb $(PNR_RUN) tests/cases/core_leaf_weak.tcl' plant PNR_THREADS=4"
command = "make -s -o build/flow/final/esc.odb -o build/views/esc_ss.spef -o build/views/esc_tt.spef -o build/views/esc_ff.spef clock-targets SCAN_SHIFT_STAGE=eco EQUIV_STAGE=eco PNR_THREADS=4"
says = "missed: core skew"
needs = ["build/flow/final/esc.odb", "build/views/esc_ss.spef", "build/views/esc_tt.spef", "build/views/esc_ff.spef"]

[[fault]]
name = "vt_share_most_cells_slvt"
build = "sed -i -f tests/cases/most_cells_slvt.sed build/flow/final/esc.def"
command = "make -s -o build/flow/final/esc.odb vt-share SCAN_SHIFT_STAGE=eco EQUIV_STAGE=eco"
says = "vt share: FAIL"
needs = ["build/flow/final/esc.def"]

[[fault]]
name = "check_layout_bank_not_mirrored"
build = "sed -i -f tests/cases/bank_2_not_mirrored.sed build/flow/final/esc.def"
command = "make -s -o build/flow/final/esc.odb -o build/flow/scan_stitch/esc.odb check-layout SCAN_SHIFT_STAGE=eco EQUIV_STAGE=eco LAYOUT_STAGE=final PNR_THREADS=4"
says = "FAIL  macros: pair 1 orientations R0 and R0"
needs = ["build/flow/final/esc.def", "build/flow/floorplan/esc.def", "build/flow/scan_stitch/esc.odb"]


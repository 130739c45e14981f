# Changed ends of a functional ECO, included by the Makefile after the flow
#
# The equivalence checker compares the netlist that the layout was built from with the netlist of
# the changed RTL, register by register, and lists every register input whose next state differs.
# Those ends and the new netlist go to flow/eco_cones.py, which writes the patch.

ECO_DIFF_DIR := $(shell realpath -m $(FLOW_DIR)/eco_diff)

$(ECO_ENDS): $(SYNTH_DIR)/esc.v $(ECO_SYNTH_DIR)/esc.v tools/eco.mk tools/eco_ends.py
	rm -rf $(ECO_DIFF_DIR) && mkdir -p $(ECO_DIFF_DIR)/in
	cp $(SYNTH_DIR)/esc.v $(ECO_DIFF_DIR)/in/old.v
	cp $(ECO_SYNTH_DIR)/esc.v $(ECO_DIFF_DIR)/in/new.v
	cd $(ECO_DIFF_DIR) && $(EQUIV) in/old.v in/new.v --top esc --paired \
	    $(addprefix --lib ,$(realpath $(LIB_FILES_SS) $(MACRO_LIB_FILES))) \
	    $(addprefix --clock ,$(EQUIV_CLOCKS)) --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL_S) \
	    --report report.json --log eqcheck.log > eqcheck.out 2>&1; \
	    status=$$?; cat eqcheck.out | grep -v '^generated-by' | head -8; \
	    test $$status -eq 1 || { echo "eco ends: the comparison exited $$status, not 1 (differences found)"; exit 1; }
	python3 tools/eco_ends.py $(ECO_DIFF_DIR)/report.json $@

# Equivalence of a netlist of the flow with the RTL, included by the Makefile after the flow

# The reference is always the current RTL. The default netlist is its synthesis (stage synth);
# any other stage name takes that stage's layout checkpoint.
EQUIV_STAGE ?= synth
ifneq ($(filter synth,$(EQUIV_STAGE)),)
EQUIV_SOURCE = $(FLOW_DIR)/$(EQUIV_STAGE)/esc.v
else
EQUIV_SOURCE = $(FLOW_DIR)/$(EQUIV_STAGE)/esc.odb
endif

# The checker refuses paths through a symbolic link (build/ is one) and inputs in its own
# folder, so each run works in a real folder and keeps its inputs in in/ below it.
EQUIV_DIR := $(shell realpath -m $(BUILD_ROOT)/equiv)
EQUIV_RUN = $(EQUIV_DIR)/$(EQUIV_STAGE)
EQUIV_CASE = $(EQUIV_DIR)/$(EQUIV_STAGE)_changed_gate

EQUIV_THREADS := 4
EQUIV_WALL_S := 1800
EQUIV_CLOCKS := clk_core lclk0 lclk1 lclk2 lclk3 cfg_clk scan_clk
EQUIV_LIBS = $(realpath $(LIB_FILES_SS) $(MACRO_LIB_FILES))
EQUIV_HINTS ?= $(shell realpath -m $(SYNTH_DIR)/stages)

equiv_comma := ,
equiv_space := $(subst ,, )
equiv_list = [$(subst $(equiv_space),$(equiv_comma) ,$(patsubst %,'%',$(strip $(1))))]

.PHONY: equiv equiv-proof equiv-case
equiv: equiv-proof equiv-case

# Reference: the RTL as one flat module, without the scan outputs
$(EQUIV_RUN)/in/ref.v: $(RTL_FILES) design.json tools/equiv.mk
	mkdir -p $(@D)
	$(SYNTH) ref --top esc $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	    --threads $(EQUIV_THREADS) --findings $(@D)/ref.findings -o $@ $(RTL_FILES) \
	    > $(EQUIV_RUN)/ref.log 2>&1 || (tail -20 $(EQUIV_RUN)/ref.log; exit 1)

# Netlist of the checkpoint, without the scan outputs and the physical-only cells
# EQUIV_RENAME names registers that a metal-only change built from spare flops (see
# tools/equiv_netlist.tcl).
EQUIV_RENAME ?=

$(EQUIV_RUN)/in/net.v: $(EQUIV_SOURCE) $(EQUIV_RENAME) tools/equiv_netlist.tcl tools/equiv.mk
	mkdir -p $(@D)
	EQUIV_IN=$(EQUIV_SOURCE) EQUIV_OUT=$@ EQUIV_RENAME=$(EQUIV_RENAME) \
	    $(PNR) -no_init -no_splash -exit -threads $(EQUIV_THREADS) -log $(EQUIV_RUN)/net.log \
	    tools/equiv_netlist.tcl > /dev/null 2>&1 || (tail -20 $(EQUIV_RUN)/net.log; exit 1)

# Job
# Several clocks need control_rule off, so glitches and crossings are left to the timing and
# crossing checks. Functional mode holds scan_en and test_mode low.
$(EQUIV_RUN)/job.yaml: $(LIB_FILES_SS) $(MACRO_LIB_FILES) tools/equiv.mk
	mkdir -p $(@D)
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: 'esc'" \
	    "verilog_design2_top: 'esc'" \
	    "liberty_files: $(call equiv_list,$(EQUIV_LIBS))" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: $(call equiv_list,$(EQUIV_CLOCKS))" \
	    "control_rule: off" \
	    "constants: {scan_en: 0, test_mode: 0}" \
	    "hints: ['$(EQUIV_HINTS)']" \
	    "threads: $(EQUIV_THREADS)" \
	    "budget_wall_s: $(EQUIV_WALL_S)" \
	    "report_json: 'report.json'" \
	    "log_file: 'eqcheck.log'" \
	    > $@

# Only exit 0 is a proof. Exit 2 (no answer) fails like a difference.
equiv-proof: $(EQUIV_RUN)/in/ref.v $(EQUIV_RUN)/in/net.v $(EQUIV_RUN)/job.yaml
	rm -f $(EQUIV_RUN)/report.json $(EQUIV_RUN)/eqcheck.log $(EQUIV_RUN)/eqcheck.out
	cd $(EQUIV_RUN) && $(EQUIV) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	    grep -h 'Verdict' $(EQUIV_RUN)/eqcheck.out; test $$status -eq 0

# Bad input: the same netlist with the gate that drives bank 0's write enable changed to its
# complement (OA21 to OAI21, say) must be found unequal.
equiv-case: $(EQUIV_RUN)/in/ref.v $(EQUIV_RUN)/in/net.v $(EQUIV_RUN)/job.yaml tests/cases/changed_gate.py | equiv-proof
	rm -rf $(EQUIV_CASE) && mkdir -p $(EQUIV_CASE)/in
	cp $(EQUIV_RUN)/in/ref.v $(EQUIV_RUN)/in/ref.v.boxes $(EQUIV_CASE)/in/
	cp $(EQUIV_RUN)/job.yaml $(EQUIV_CASE)/
	python3 tests/cases/changed_gate.py $(EQUIV_RUN)/in/net.v $(EQUIV_CASE)/in/net.v --lib $(EQUIV_LIBS)
	cd $(EQUIV_CASE) && $(EQUIV) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	    grep -h 'Verdict\|Found difference for' $(EQUIV_CASE)/eqcheck.out; test $$status -eq 1
	grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(EQUIV_CASE)/eqcheck.out

# Build of esc: synthesis and layout stages

FLOW_DIR ?= build/flow
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

include tools/tools.mk

# Kit
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LIB_KINDS := AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SEQ_%_220123.lib SIMPLE_%_211120.lib.gz
lib_files = $(foreach vt,$(2),$(foreach kind,$(LIB_KINDS),$(LIB_DIR)/asap7sc7p5t_$(subst %,$(vt)_$(1)_nldm,$(kind))))

export PLATFORM_DIR
export LIB_FILES_SS := $(call lib_files,SS,LVT SLVT)
export MACRO_LIB_FILES := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram7_128x64.lib
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export SDC_FILE := constraints/func.sdc

# Cells that neither synthesis nor repair may use. The smallest drives (*xp*, *x1p*) crowd the
# routes, and flops without a scan twin would stay off the chains. Scan flops, clock gates and
# latches come only from the scan steps and the RTL's own wrappers. The flop with asynchronous
# reset stays free for the reset synchronizers, the only registers that need it.
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG* DHL* DLL*
export SYNTH_THREADS PNR_THREADS

# The settings above as a file that changes only with its content, so that a stage runs again
# when a setting changes and not on every edit of this file
SETTINGS := $(FLOW_DIR)/settings.txt
SETTINGS_TEXT := $(RTL_FILES) | $(LIB_FILES_SS) | $(MACRO_LIB_FILES) | $(CELL_LEFS) | $(MACRO_LEFS) | $(DONT_USE_CELLS)

$(SETTINGS): FORCE
	@mkdir -p $(@D)
	@echo '$(SETTINGS_TEXT)' | cmp -s - $@ || echo '$(SETTINGS_TEXT)' > $@

.PHONY: FORCE

# Synthesis
SYNTH_DIR := $(FLOW_DIR)/synth

.PHONY: synth
synth: $(SYNTH_DIR)/esc.v

$(SYNTH_DIR)/esc.v: $(RTL_FILES) design.json $(SDC_FILE) tools/synth.tcl tools/tools.mk $(SETTINGS)
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	SYNTH_DIR=$(SYNTH_DIR) RTL_FILES="$(RTL_FILES)" $(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || (tail -30 $(SYNTH_DIR)/synth.log; exit 1)

# Layout stages
# Each stage runs flow/<stage>.tcl on the checkpoint of the stage before it and writes esc.odb
# and esc.def into $(FLOW_DIR)/<stage>/.
LAYOUT_COMMON := flow/settings.tcl $(SDC_FILE) tools/tools.mk $(SETTINGS)

define layout_stage
$(FLOW_DIR)/$(1)/esc.odb: flow/$(1).tcl $(2) $(LAYOUT_COMMON)
	rm -rf $(FLOW_DIR)/$(1) && mkdir -p $(FLOW_DIR)/$(1)
	STAGE_IN=$(2) STAGE_DIR=$(FLOW_DIR)/$(1) \
	    $$(PNR_RUN) -log $(FLOW_DIR)/$(1)/$(1).log flow/$(1).tcl > /dev/null 2>&1 \
	    || (tail -40 $(FLOW_DIR)/$(1)/$(1).log; exit 1)
endef

$(eval $(call layout_stage,floorplan,$(SYNTH_DIR)/esc.v))
$(eval $(call layout_stage,pins,$(FLOW_DIR)/floorplan/esc.odb))
$(eval $(call layout_stage,scan_swap,$(FLOW_DIR)/pins/esc.odb))
$(eval $(call layout_stage,power_grid,$(FLOW_DIR)/scan_swap/esc.odb))
$(eval $(call layout_stage,global_place,$(FLOW_DIR)/power_grid/esc.odb))
$(eval $(call layout_stage,scan_stitch,$(FLOW_DIR)/global_place/esc.odb))
$(eval $(call layout_stage,detail_place,$(FLOW_DIR)/scan_stitch/esc.odb))

.PHONY: floorplan place
floorplan: $(FLOW_DIR)/floorplan/esc.odb
place: $(FLOW_DIR)/place_report/summary.rpt $(FLOW_DIR)/place_report/esc.png

# Timing (functional mode, slow corner, ideal clocks) and area of the placed layout
$(FLOW_DIR)/place_report/summary.rpt: flow/report_place.tcl $(FLOW_DIR)/detail_place/esc.odb $(LAYOUT_COMMON)
	mkdir -p $(@D)
	STAGE_IN=$(FLOW_DIR)/detail_place/esc.odb STAGE_DIR=$(@D) \
	    $(PNR_RUN) -log $(@D)/report.log flow/report_place.tcl > /dev/null 2>&1 \
	    || (tail -40 $(@D)/report.log; exit 1)
	cat $@

# The picture is drawn by OpenROAD from the DEF, since the router draws none.
$(FLOW_DIR)/place_report/esc.png: flow/picture.tcl $(FLOW_DIR)/detail_place/esc.odb
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen STAGE_IN=$(FLOW_DIR)/detail_place/esc.def PICTURE=$@ \
	    openroad -no_init -no_splash -exit flow/picture.tcl > $(@D)/picture.log 2>&1 \
	    || (tail -20 $(@D)/picture.log; exit 1)

# Flow checks for CI, through global placement and scan stitching, in both modes: constraints
# that match nothing, unconstrained endpoints, illegal macros, unconnected supplies. They run
# after the stitch, since every SI pin is an unconstrained endpoint before it.
.PHONY: ci-flow
ci-flow: $(FLOW_DIR)/ci_checks/func.rpt $(FLOW_DIR)/ci_checks/shift.rpt

$(FLOW_DIR)/ci_checks/%.rpt: flow/ci_checks.tcl constraints/%.sdc $(FLOW_DIR)/scan_stitch/esc.odb $(LAYOUT_COMMON)
	mkdir -p $(@D)/$*
	SDC_FILE=constraints/$*.sdc STAGE_IN=$(FLOW_DIR)/scan_stitch/esc.odb STAGE_DIR=$(@D)/$* \
	    $(PNR_RUN) -log $(@D)/$*.log flow/ci_checks.tcl > /dev/null 2>&1 \
	    || (grep '^check' $(@D)/$*.log | head -40; tail -3 $(@D)/$*.log; exit 1)
	cp $(@D)/$*/checks.rpt $@

# Floorplan and scan targets of the placed layout. Each check is also run on a small bad input
# and must fail there: a layout with one bank not mirrored, and constraints that name a pin
# that does not exist.
LAYOUT_CHECK = python3 tests/check_layout.py --lef $(CELL_LEFS) $(MACRO_LEFS) --settings flow/settings.tcl

.PHONY: check-layout
check-layout: $(FLOW_DIR)/detail_place/esc.odb $(FLOW_DIR)/scan_stitch/esc.odb
	$(LAYOUT_CHECK) --def $(FLOW_DIR)/detail_place/esc.def --floorplan $(FLOW_DIR)/floorplan/esc.def \
	    > $(FLOW_DIR)/check_layout.rpt; status=$$?; cat $(FLOW_DIR)/check_layout.rpt; test $$status -eq 0
	$(LAYOUT_CHECK) --def tests/cases/bank_not_mirrored.def --floorplan tests/cases/bank_not_mirrored.def \
	    > $(FLOW_DIR)/check_layout_case.rpt; test $$? -eq 1
	grep -q 'FAIL  macros: pair 0 orientations R0 and R0' $(FLOW_DIR)/check_layout_case.rpt
	rm -rf $(FLOW_DIR)/ci_checks/case && mkdir -p $(FLOW_DIR)/ci_checks/case
	SDC_FILE=tests/cases/unmatched_name.sdc STAGE_IN=$(FLOW_DIR)/scan_stitch/esc.odb STAGE_DIR=$(FLOW_DIR)/ci_checks/case \
	    $(PNR_RUN) -log $(FLOW_DIR)/ci_checks/case.log flow/ci_checks.tcl > /dev/null 2>&1; test $$? -ne 0
	grep -q 'get_pins u_removed_unit/stage_q/D matches nothing' $(FLOW_DIR)/ci_checks/case/checks.rpt

# Early sign-off of the placed layout: constraints in both modes, and taps
.PHONY: signoff-early
signoff-early: $(FLOW_DIR)/detail_place/esc.odb
	signoff run signoff/esc.toml --early $(FLOW_DIR)/detail_place/esc.def --out build/signoff_early

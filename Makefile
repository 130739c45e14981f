# Build of esc: synthesis and layout stages

# Outlines
# One netlist in two layouts: the statement's tall outline (release 1.6's layout, built in build/)
# and the wide derivative (build/wide/). OUTLINE picks the layout that a goal builds or checks, and
# flow/outline/$(OUTLINE).tcl gives the flow its figures. Synthesis is shared.
OUTLINE ?= tall
export OUTLINE
BUILD_ROOT := $(if $(filter tall,$(OUTLINE)),build,build/$(OUTLINE))
FLOW_DIR ?= $(BUILD_ROOT)/flow
SIGNOFF_PREFIX := $(if $(filter tall,$(OUTLINE)),esc,esc_$(OUTLINE))
BASE_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_FILES ?= $(BASE_RTL_FILES)

# Grades
# The block is signed off at two core clocks on one layout: the statement's 941.176 ps (the
# configuration esc) and 800 ps (esc_1250). The core period comes from one file per grade,
# constraints/grade_*.sdc, read ahead of the shared constraints/func.sdc. The layout is closed at
# 800 ps, which binds every path at least as hard as 941.176 ps does.
GRADES := 1062 1250
LAYOUT_GRADE := 1250

# Releases
# Releases 1.0 and 1.1 are built from their own commit, by its own Makefile, in a tree of their
# own (make release-1.1). Release 1.2 is the layout built here.
RELEASE_1_1 := d29b0dc2cddc9f23541c3f59d790cd2e96934a8c
FINAL_DIR ?= $(FLOW_DIR)/final

include tools/tools.mk

# Everything that the flow builds, up to the GDS and the hand-off views
.DEFAULT_GOAL := all
.PHONY: all
all: gds views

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
export SDC_FILE := $(FLOW_DIR)/constraints/func_$(LAYOUT_GRADE).sdc
export SHIFT_SDC_FILE := constraints/shift.sdc

# Cells that neither synthesis nor repair may use. The smallest drives (*xp*, *x1p*) crowd the
# routes, and flops without a scan twin would stay off the chains. Scan flops, clock gates and
# latches come only from the scan steps and the RTL's own wrappers. The flop with asynchronous
# reset stays free for the reset synchronizers, the only registers that need it.
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG* DHL* DLL*
export SYNTH_THREADS PNR_THREADS

# The settings above as a file that changes only with its content, so that a stage runs again
# when a setting changes and not on every edit of this file
SETTINGS := $(FLOW_DIR)/settings.txt
SETTINGS_TEXT := $(BASE_RTL_FILES) | $(LIB_FILES_SS) | $(MACRO_LIB_FILES) | $(CELL_LEFS) | $(MACRO_LEFS) | $(DONT_USE_CELLS)

$(SETTINGS): FORCE
	@mkdir -p $(@D)
	@echo '$(SETTINGS_TEXT)' | cmp -s - $@ || echo '$(SETTINGS_TEXT)' > $@

.PHONY: FORCE

# Content stamps
# A rule depends on the stamp of a source file, which is rewritten only when the file's content
# changes. A fresh checkout gives every file a new date, and the build folder is kept, so the
# dates of the sources alone would start the whole flow again. A new stamp takes its source's
# date, so that stamps added to a build folder start nothing that dates would not.
STAMP_DIR := $(FLOW_DIR)/stamps
stamp = $(patsubst %,$(STAMP_DIR)/%.sha256,$(1))

.PRECIOUS: $(STAMP_DIR)/%.sha256

$(STAMP_DIR)/%.sha256: % FORCE
	@mkdir -p $(@D)
	@if [ ! -e $@ ]; then sha256sum $< > $@ && touch -r $< $@; \
	elif ! sha256sum $< | cmp -s - $@; then sha256sum $< > $@; fi

# Constraints of the functional mode for each grade, as one file: the grade's core period, then
# the shared constraints. The sign-off reads the same two files in that order.
.PRECIOUS: $(FLOW_DIR)/constraints/func_%.sdc
$(FLOW_DIR)/constraints/func_%.sdc: constraints/grade_%.sdc constraints/func.sdc FORCE
	@mkdir -p $(@D)
	@cat constraints/grade_$*.sdc constraints/func.sdc | cmp -s - $@ \
	    || cat constraints/grade_$*.sdc constraints/func.sdc > $@

# Synthesis
# Synthesis keeps release 1.1's constraints at the statement's clock, which git gives from the
# release commit. The constraints of the later releases add the SRAM check derates and a fixed
# 612 ps at the engine port, each of which would change the netlist and with it its area (see the
# design review's row G4); the layout closes the grades instead. The outline is release 1.1's
# (flow/floorplan.tcl). make synth-check compares the netlist with the one this release was laid
# out from.
SYNTH_DIR := build/flow/synth
SYNTH_SDC := $(FLOW_DIR)/constraints/synth_release_1.1.sdc
SYNTH_NETLIST_MD5 := cbc4cd94e0665e5c9ac2f9821cfb12fc

.PRECIOUS: $(SYNTH_SDC)
$(SYNTH_SDC):
	@git cat-file -e $(RELEASE_1_1)^{commit} 2>/dev/null \
	    || { echo "release 1.1 ($(RELEASE_1_1)) is not in this clone's history; clone with history"; exit 1; }
	mkdir -p $(@D) && git show $(RELEASE_1_1):constraints/func.sdc > $@.part && mv $@.part $@

.PHONY: synth synth-check
synth: $(SYNTH_DIR)/esc.v

$(SYNTH_DIR)/esc.v: $(call stamp,$(BASE_RTL_FILES) tools/synth.tcl tools/tools.mk) $(SYNTH_SDC) $(SETTINGS)
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	SYNTH_DIR=$(SYNTH_DIR) RTL_FILES="$(BASE_RTL_FILES)" SDC_FILE=$(SYNTH_SDC) $(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || (tail -30 $(SYNTH_DIR)/synth.log; exit 1)

synth-check: $(SYNTH_DIR)/esc.v
	@echo "$(SYNTH_NETLIST_MD5)  $<" | md5sum -c - \
	    || { echo "synthesis: the netlist differs from the released one"; exit 1; }

# Layout stages
# Each stage runs flow/<stage>.tcl on the checkpoint of the stage before it and writes esc.odb
# and esc.def into $(FLOW_DIR)/<folder>/. Arguments: stage, input checkpoint, folder (default:
# the stage's name), further scripts that the stage sources.
LAYOUT_COMMON := $(call stamp,flow/settings.tcl flow/outline/$(OUTLINE).tcl constraints/grade_$(LAYOUT_GRADE).sdc \
    constraints/func.sdc tools/tools.mk) $(SDC_FILE) $(SETTINGS)

define layout_stage
$(FLOW_DIR)/$(or $(3),$(1))/esc.odb: $(call stamp,flow/$(1).tcl $(4)) $(2) $(LAYOUT_COMMON)
	rm -rf $(FLOW_DIR)/$(or $(3),$(1)) && mkdir -p $(FLOW_DIR)/$(or $(3),$(1))
	STAGE_IN=$(2) STAGE_DIR=$(FLOW_DIR)/$(or $(3),$(1)) $(5) \
	    $$(PNR_RUN) -log $(FLOW_DIR)/$(or $(3),$(1))/$(1).log flow/$(1).tcl > /dev/null 2>&1 \
	    || (tail -40 $(FLOW_DIR)/$(or $(3),$(1))/$(1).log; exit 1)
endef

$(eval $(call layout_stage,floorplan,$(SYNTH_DIR)/esc.v))
$(eval $(call layout_stage,pins,$(FLOW_DIR)/floorplan/esc.odb))
$(eval $(call layout_stage,scan_swap,$(FLOW_DIR)/pins/esc.odb))
$(eval $(call layout_stage,power_grid,$(FLOW_DIR)/scan_swap/esc.odb))
$(eval $(call layout_stage,global_place,$(FLOW_DIR)/power_grid/esc.odb))
$(eval $(call layout_stage,spares,$(FLOW_DIR)/global_place/esc.odb,,flow/spares.py))
$(eval $(call layout_stage,scan_stitch,$(FLOW_DIR)/spares/esc.odb))
$(eval $(call layout_stage,detail_place,$(FLOW_DIR)/scan_stitch/esc.odb))
$(eval $(call layout_stage,cts,$(FLOW_DIR)/detail_place/esc.odb,,$(wildcard flow/clock_wires.tcl flow/lane_clocks.tcl flow/lane_delays.tcl flow/scan_order.tcl)))
$(eval $(call layout_stage,repair,$(FLOW_DIR)/cts/esc.odb,,$(SHIFT_SDC_FILE)))
$(eval $(call layout_stage,global_route,$(FLOW_DIR)/repair/esc.odb))
$(eval $(call layout_stage,detail_route,$(FLOW_DIR)/global_route/esc.odb))

# Timing repair on the sign-off's parasitics
# The layout tool's own extraction leaves out the vias' resistance, and read hold at FF 3 to 5 ps
# better than the sign-off in release 1.1. So the sign-off extracts and times the routed layout
# under the 800 ps grade (slack alone), and the ECO stage repairs on that SPEF and those paths.
# The sign-off run reads the layout, the constraints and the kit alone. Its verdict may be FAIL
# here, since the misses are what the ECO stage repairs.
PARASITICS_DIR := $(FLOW_DIR)/parasitics

$(PARASITICS_DIR)/parasitics/SS.spef: $(FLOW_DIR)/detail_route/esc.odb \
        $(call stamp,constraints/grade_$(LAYOUT_GRADE).sdc constraints/func.sdc constraints/shift.sdc)
	signoff run signoff/$(SIGNOFF_PREFIX)_$(LAYOUT_GRADE).toml --only slack -D flow=$(FLOW_DIR) -D layout=detail_route --out $(PARASITICS_DIR) \
	    > $(FLOW_DIR)/parasitics.log 2>&1; status=$$?; tail -3 $(FLOW_DIR)/parasitics.log; \
	    test $$status -le 1 || { echo "parasitics: the sign-off run ended with exit $$status"; exit 1; }
	test -s $@

# SRAM clock leads of the routed layout on its own extraction, which make clock-targets reads too:
# the clock buffers whose new size or threshold brings a lead within 47 to 53 ps at SS, for the
# ECO stage to swap (flow/sram_leads.tcl)
SRAM_LEADS := $(FLOW_DIR)/sram_leads/sram_leads.txt

$(SRAM_LEADS): $(call stamp,flow/sram_leads.tcl) $(FLOW_DIR)/detail_route/esc.odb $(LAYOUT_COMMON)
	rm -rf $(@D) && mkdir -p $(@D)
	STAGE_IN=$(FLOW_DIR)/detail_route/esc.odb STAGE_DIR=$(@D) \
	    $(PNR_RUN) -log $(@D)/sram_leads.log flow/sram_leads.tcl > /dev/null 2>&1 || (tail -40 $(@D)/sram_leads.log; exit 1)

$(eval $(call layout_stage,eco,$(FLOW_DIR)/detail_route/esc.odb,,$(SHIFT_SDC_FILE) $(PARASITICS_DIR)/parasitics/SS.spef $(SRAM_LEADS),SPEF=$(PARASITICS_DIR)/parasitics/SS.spef SIGNOFF_TIMING=$(PARASITICS_DIR)/timing SRAM_LEADS=$(SRAM_LEADS)))
$(eval $(call layout_stage,finish,$(FLOW_DIR)/eco/esc.odb,final))

# Release 1.1
# Its commit's own Makefile builds release 1.0 and the ECO of release 1.1 in build/releases/1.1,
# from the commit's files, and both final DEFs must equal the releases' (the checksums of runs s06
# and e01). The comparison must fail on a DEF with one component moved. Not part of make signoff.
RELEASE_1_1_DIR := build/releases/1.1
RELEASE_1_0_DEF_MD5 := d45c3d1bdabd4fb397d8d93d759a308d
RELEASE_1_1_DEF_MD5 := 04d0389aafbf94b83255f2d839d09143
RELEASE_1_1_FLOW := $(RELEASE_1_1_DIR)/src/build/flow

.PHONY: release-1.1
release-1.1: tests/cases/moved_component.sed
	@git cat-file -e $(RELEASE_1_1)^{commit} 2>/dev/null \
	    || { echo "release 1.1 ($(RELEASE_1_1)) is not in this clone's history; clone with history"; exit 1; }
	test -e $(RELEASE_1_1_DIR)/src/Makefile || { rm -rf $(RELEASE_1_1_DIR)/src && mkdir -p $(RELEASE_1_1_DIR)/src \
	    && git archive $(RELEASE_1_1) | tar -x -C $(RELEASE_1_1_DIR)/src; }
	cd $(RELEASE_1_1_DIR)/src && env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL GIT_DIR=$(shell git rev-parse --absolute-git-dir) \
	    $(MAKE) final eco-record > ../build.log 2>&1 || (tail -30 ../build.log; exit 1)
	@echo "$(RELEASE_1_0_DEF_MD5)  $(RELEASE_1_1_FLOW)/final/esc.def" | md5sum -c - \
	    || { echo "release 1.0: the rebuilt final DEF differs from the release's"; exit 1; }
	@echo "$(RELEASE_1_1_DEF_MD5)  $(RELEASE_1_1_FLOW)/eco_final/esc.def" | md5sum -c - \
	    || { echo "release 1.1: the rebuilt final DEF differs from the release's"; exit 1; }
	@sed -f tests/cases/moved_component.sed $(RELEASE_1_1_FLOW)/eco_final/esc.def | md5sum | grep -qv '^$(RELEASE_1_1_DEF_MD5) ' \
	    && echo "release 1.1: a DEF with one component moved does not match (as it must not)"
	@cmp -s $(RELEASE_1_1_DIR)/src/build/eco/lane_reset_count.txt eco/lane_reset_count.txt \
	    && echo "release 1.1: the ECO record equals eco/lane_reset_count.txt" \
	    || { echo "release 1.1: the rebuilt ECO record differs from eco/lane_reset_count.txt"; exit 1; }

# Release 1.2
# Release 1.2.1 (release 1.2's layout with the bench at both grades' clocks) is built from its own commit, by its
# own Makefile, in build/releases/1.2, and its final DEF must equal release 1.2's (runs s05, s06
# and g07). It also must not match with one component moved. Not part of make signoff.
RELEASE_1_2 := aa01f87812ffd20718864106d8b428b6441720f1
RELEASE_1_2_DIR := build/releases/1.2
RELEASE_1_2_DEF_MD5 := 4457a40e8fa6f49fdea712c143939fa7
RELEASE_1_2_FLOW := $(RELEASE_1_2_DIR)/src/build/flow

.PHONY: release-1.2
release-1.2: tests/cases/moved_component_1_2.sed
	@git cat-file -e $(RELEASE_1_2)^{commit} 2>/dev/null \
	    || { echo "release 1.2 ($(RELEASE_1_2)) is not in this clone's history; clone with history"; exit 1; }
	test -e $(RELEASE_1_2_DIR)/src/Makefile || { rm -rf $(RELEASE_1_2_DIR)/src && mkdir -p $(RELEASE_1_2_DIR)/src \
	    && git archive $(RELEASE_1_2) | tar -x -C $(RELEASE_1_2_DIR)/src; }
	cd $(RELEASE_1_2_DIR)/src && env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL GIT_DIR=$(shell git rev-parse --absolute-git-dir) \
	    $(MAKE) final > ../build.log 2>&1 || (tail -30 ../build.log; exit 1)
	@echo "$(RELEASE_1_2_DEF_MD5)  $(RELEASE_1_2_FLOW)/final/esc.def" | md5sum -c - \
	    || { echo "release 1.2: the rebuilt final DEF differs from the release's"; exit 1; }
	@sed -f tests/cases/moved_component_1_2.sed $(RELEASE_1_2_FLOW)/final/esc.def | md5sum | grep -qv '^$(RELEASE_1_2_DEF_MD5) ' \
	    && echo "release 1.2: a DEF with one component moved does not match (as it must not)"

# Release 1.3
# Release 1.3 is built from its own commit, by its own Makefile, in build/releases/1.3, and its final
# DEF must equal the release's (runs l04 and l05). It also must not match with one component
# moved. Not part of make signoff.
RELEASE_1_3 := ccecf113b8de8c4d17343b599ae50bf6be0cdcc7
RELEASE_1_3_DIR := build/releases/1.3
RELEASE_1_3_DEF_MD5 := 841d51d4bd82735ecacdc6e172bedc7e
RELEASE_1_3_FLOW := $(RELEASE_1_3_DIR)/src/build/flow

.PHONY: release-1.3
release-1.3: tests/cases/moved_component_1_3.sed
	@git cat-file -e $(RELEASE_1_3)^{commit} 2>/dev/null \
	    || { echo "release 1.3 ($(RELEASE_1_3)) is not in this clone's history; clone with history"; exit 1; }
	test -e $(RELEASE_1_3_DIR)/src/Makefile || { rm -rf $(RELEASE_1_3_DIR)/src && mkdir -p $(RELEASE_1_3_DIR)/src \
	    && git archive $(RELEASE_1_3) | tar -x -C $(RELEASE_1_3_DIR)/src; }
	cd $(RELEASE_1_3_DIR)/src && env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL GIT_DIR=$(shell git rev-parse --absolute-git-dir) \
	    $(MAKE) final > ../build.log 2>&1 || (tail -30 ../build.log; exit 1)
	@echo "$(RELEASE_1_3_DEF_MD5)  $(RELEASE_1_3_FLOW)/final/esc.def" | md5sum -c - \
	    || { echo "release 1.3: the rebuilt final DEF differs from the release's"; exit 1; }
	@sed -f tests/cases/moved_component_1_3.sed $(RELEASE_1_3_FLOW)/final/esc.def | md5sum | grep -qv '^$(RELEASE_1_3_DEF_MD5) ' \
	    && echo "release 1.3: a DEF with one component moved does not match (as it must not)"

# Releases 1.4 and 1.5
# Release 1.4 is built from its own commit, and release 1.5 (release 1.4's layout with a metal-only
# change, whose patches and record stay in eco/) from its own, each by its own Makefile in a tree of
# its own under build/releases. Release 1.5's flow checks release 1.4's netlist and final DEF before
# its patch stage, and make release-1.5 checks both final DEFs again here, and the patch record
# that its flow writes against eco/strobe_rise.txt. Each DEF comparison must also fail with one
# component moved. Not part of make signoff: neither release is signed off
# again from this tree.
RELEASE_1_4 := 83a0313f38bc50f31baa206aca62d56d19be0bb7
RELEASE_1_4_DIR := build/releases/1.4
RELEASE_1_4_DEF_MD5 := e6f4a89b62c413e1bc0dfd13be41f186
RELEASE_1_4_FLOW := $(RELEASE_1_4_DIR)/src/build/flow
RELEASE_1_5 := 954c79447c6d819c2e13a6c8608c32441806dd4a
RELEASE_1_5_DIR := build/releases/1.5
RELEASE_1_5_DEF_MD5 := 626bdb5f1ae179a5c7e28ababd6a535c
RELEASE_1_5_FLOW := $(RELEASE_1_5_DIR)/src/build/flow

# Release checkout: commit, folder and the make goals to build there
define release_build
@git cat-file -e $(1)^{commit} 2>/dev/null \
    || { echo "release commit $(1) is not in this clone's history; clone with history"; exit 1; }
test -e $(2)/src/Makefile || { rm -rf $(2)/src && mkdir -p $(2)/src && git archive $(1) | tar -x -C $(2)/src; }
cd $(2)/src && env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL GIT_DIR=$(shell git rev-parse --absolute-git-dir) \
    $(MAKE) $(3) > ../build.log 2>&1 || (tail -30 ../build.log; exit 1)
endef

# Final DEF against its checksum: release, DEF, checksum, and the bad input's sed (release 1.4's
# by default)
define release_def_check
@echo "$(3)  $(2)" | md5sum -c - || { echo "release $(1): the rebuilt final DEF differs from the release's"; exit 1; }
@sed -f $(or $(4),tests/cases/moved_component_1_4.sed) $(2) | md5sum | grep -qv '^$(3) ' \
    && echo "release $(1): a DEF with one component moved does not match (as it must not)"
endef

.PHONY: release-1.4 release-1.5
release-1.4: tests/cases/moved_component_1_4.sed
	$(call release_build,$(RELEASE_1_4),$(RELEASE_1_4_DIR),final)
	$(call release_def_check,1.4,$(RELEASE_1_4_FLOW)/final/esc.def,$(RELEASE_1_4_DEF_MD5))

release-1.5: tests/cases/moved_component_1_4.sed
	$(call release_build,$(RELEASE_1_5),$(RELEASE_1_5_DIR),patch eco-record)
	$(call release_def_check,1.4,$(RELEASE_1_5_FLOW)/final/esc.def,$(RELEASE_1_4_DEF_MD5))
	$(call release_def_check,1.5,$(RELEASE_1_5_FLOW)/patch_final/esc.def,$(RELEASE_1_5_DEF_MD5))
	@cmp -s $(RELEASE_1_5_DIR)/src/build/eco/strobe_rise.txt eco/strobe_rise.txt \
	    && echo "release 1.5: the rebuilt patch record equals eco/strobe_rise.txt" \
	    || { echo "release 1.5: the rebuilt patch record differs from eco/strobe_rise.txt"; exit 1; }

# Stage checksums
# Each layout is held to the DEF checksum of each of its stages: tests/stages_tall.md5 and
# tests/stages_wide.md5, written by make stage-record OUTLINE=tall|wide from the build that the
# release was signed off on. make stage-compare holds the outline's build to its table, through
# STAGE_THROUGH (default every stage); CI compares the tall stages through scan stitching. The
# comparison must fail on a floorplan DEF with bank 0 moved by one site. make stage-table builds
# release 1.6's commit by its own Makefile in build/releases/1.6 and writes its stages to
# tests/stages_release_1_6.md5, the table that the tall layout of releases 1.6 and 1.7 was held to.
RELEASE_1_6 := 014bfa1bd327e80898382ef5e3565687ec95fa1e
RELEASE_1_6_DIR := build/releases/1.6
RELEASE_1_6_DEF_MD5 := 258d49a158672a77917ab4bb23419288
RELEASE_1_6_TABLE := tests/stages_release_1_6.md5
LAYOUT_STAGES := floorplan pins scan_swap power_grid global_place spares scan_stitch detail_place cts repair \
    global_route detail_route eco final
STAGE_TABLE := tests/stages_$(OUTLINE).md5
STAGE_CASE := tests/cases/bank_0_moved$(if $(filter tall,$(OUTLINE)),,_$(OUTLINE)).sed
STAGE_THROUGH ?= final

.PHONY: stage-table stage-record stage-compare
stage-table: tests/cases/moved_component_1_6.sed
	$(call release_build,$(RELEASE_1_6),$(RELEASE_1_6_DIR),final)
	$(call release_def_check,1.6,$(RELEASE_1_6_DIR)/src/build/flow/final/esc.def,$(RELEASE_1_6_DEF_MD5),tests/cases/moved_component_1_6.sed)
	python3 tests/stage_table.py write --flow $(RELEASE_1_6_DIR)/src/build/flow --stages $(LAYOUT_STAGES) \
	    --source "release 1.6's commit $(RELEASE_1_6) (make stage-table)" > $(RELEASE_1_6_TABLE).part
	mv $(RELEASE_1_6_TABLE).part $(RELEASE_1_6_TABLE)

stage-record: $(FINAL_DIR)/esc.odb
	python3 tests/stage_table.py write --flow $(FLOW_DIR) --stages $(LAYOUT_STAGES) \
	    --source "the $(OUTLINE) layout's build (make stage-record OUTLINE=$(OUTLINE))" > $(STAGE_TABLE).part
	mv $(STAGE_TABLE).part $(STAGE_TABLE)

stage-compare: $(FLOW_DIR)/$(STAGE_THROUGH)/esc.odb $(STAGE_TABLE) $(STAGE_CASE)
	python3 tests/stage_table.py check --flow $(FLOW_DIR) --table $(STAGE_TABLE) --through $(STAGE_THROUGH)
	mkdir -p $(FLOW_DIR)/stage_compare
	sed -f $(STAGE_CASE) $(FLOW_DIR)/floorplan/esc.def > $(FLOW_DIR)/stage_compare/moved.def
	python3 tests/stage_table.py check --flow $(FLOW_DIR) --table $(STAGE_TABLE) --through floorplan \
	    --def floorplan $(FLOW_DIR)/stage_compare/moved.def > $(FLOW_DIR)/stage_compare/case.txt; \
	    status=$$?; cat $(FLOW_DIR)/stage_compare/case.txt; \
	    echo "stage compare: a floorplan with bank 0 moved, exit $$status (must be 1)"; test $$status -eq 1

.PHONY: floorplan place cts repair route parasitics eco final gds
floorplan: $(FLOW_DIR)/floorplan/esc.odb
place: $(FLOW_DIR)/place_report/summary.rpt $(FLOW_DIR)/place_report/esc.png $(FLOW_DIR)/place_report/data_paths.rpt
cts: $(FLOW_DIR)/cts/esc.odb
repair: $(FLOW_DIR)/repair/esc.odb
route: $(FLOW_DIR)/detail_route/esc.odb
parasitics: $(PARASITICS_DIR)/parasitics/SS.spef
eco: $(FLOW_DIR)/eco/esc.odb
final: $(FINAL_DIR)/esc.odb
gds: $(FINAL_DIR)/esc.gds

# GDS
# KLayout streams the final DEF with the kit's layer map and merges the cell layouts. The SRAM
# abstracts have no layout in the kit and stay empty cells.
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
GDS_ALLOW_EMPTY := fakeram_256x128 fakeram7_128x64

GDS_SETTINGS := $(FLOW_DIR)/gds_settings.txt
GDS_SETTINGS_TEXT := $(KLAYOUT_TECH) | $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) | $(CELL_GDS) | $(GDS_ALLOW_EMPTY)

$(GDS_SETTINGS): FORCE
	@mkdir -p $(@D)
	@echo '$(GDS_SETTINGS_TEXT)' | cmp -s - $@ || echo '$(GDS_SETTINGS_TEXT)' > $@

$(FLOW_DIR)/%/esc.gds: $(FLOW_DIR)/%/esc.odb $(call stamp,flow/merge_gds.py) $(GDS_SETTINGS)
	klayout -zz -r flow/merge_gds.py -rd def=$(@D)/esc.def -rd out=$@.part -rd top=esc \
	    -rd tech=$(KLAYOUT_TECH) -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	    -rd gds="$(CELL_GDS)" -rd empty="$(GDS_ALLOW_EMPTY)" > $(@D)/merge_gds.log 2>&1 \
	    || (tail -20 $(@D)/merge_gds.log; exit 1)
	mv $@.part $@

# Timing (functional mode, slow corner, ideal clocks) and area of the placed layout
$(FLOW_DIR)/place_report/summary.rpt: $(call stamp,flow/report_place.tcl) $(FLOW_DIR)/detail_place/esc.odb $(LAYOUT_COMMON)
	mkdir -p $(@D)
	STAGE_IN=$(FLOW_DIR)/detail_place/esc.odb STAGE_DIR=$(@D) \
	    $(PNR_RUN) -log $(@D)/report.log flow/report_place.tcl > /dev/null 2>&1 \
	    || (tail -40 $(@D)/report.log; exit 1)
	cat $@

# Length and setup slack of the wide data paths of the placed layout, by class: the write bus from
# the unpacker to the write buffers, the reader's address and control to the banks, the bank reads
# into the staging, the tone vectors from the staging to the vector register, the probe word and the
# engine port outputs
$(FLOW_DIR)/place_report/data_paths.rpt: $(call stamp,flow/report_paths.tcl) $(FLOW_DIR)/detail_place/esc.odb $(LAYOUT_COMMON)
	mkdir -p $(@D)
	STAGE_IN=$(FLOW_DIR)/detail_place/esc.odb REPORT=$@.part \
	    $(PNR_RUN) -log $(@D)/data_paths.log flow/report_paths.tcl > /dev/null 2>&1 \
	    || (tail -20 $(@D)/data_paths.log; exit 1)
	mv $@.part $@
	cat $@

# The picture is drawn by OpenROAD from the DEF, since the router draws none.
$(FLOW_DIR)/place_report/esc.png: $(call stamp,flow/picture.tcl) $(FLOW_DIR)/detail_place/esc.odb
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen STAGE_IN=$(FLOW_DIR)/detail_place/esc.def PICTURE=$@ \
	    openroad -no_init -no_splash -exit flow/picture.tcl > $(@D)/picture.log 2>&1 \
	    || (tail -20 $(@D)/picture.log; exit 1)

# Flow checks for CI, through global placement and scan stitching, in both modes: constraints
# that match nothing, unconstrained endpoints, illegal macros, unconnected supplies. They run
# after the stitch, since every SI pin is an unconstrained endpoint before it.
.PHONY: ci-flow
ci-flow: $(foreach grade,$(GRADES),$(FLOW_DIR)/ci_checks/func_$(grade).rpt) $(FLOW_DIR)/ci_checks/shift.rpt

define ci_check
$(FLOW_DIR)/ci_checks/$(1).rpt: $(call stamp,flow/ci_checks.tcl) $(2) $(FLOW_DIR)/scan_stitch/esc.odb $(LAYOUT_COMMON)
	mkdir -p $(FLOW_DIR)/ci_checks/$(1)
	SDC_FILE=$(2) STAGE_IN=$(FLOW_DIR)/scan_stitch/esc.odb STAGE_DIR=$(FLOW_DIR)/ci_checks/$(1) \
	    $$(PNR_RUN) -log $(FLOW_DIR)/ci_checks/$(1).log flow/ci_checks.tcl > /dev/null 2>&1 \
	    || (grep '^check' $(FLOW_DIR)/ci_checks/$(1).log | head -40; tail -3 $(FLOW_DIR)/ci_checks/$(1).log; exit 1)
	cp $(FLOW_DIR)/ci_checks/$(1)/checks.rpt $$@
endef
$(foreach grade,$(GRADES),$(eval $(call ci_check,func_$(grade),$(FLOW_DIR)/constraints/func_$(grade).sdc)))
$(eval $(call ci_check,shift,constraints/shift.sdc))

# Floorplan and scan targets of the placed layout, held to the figures of flow/outline/$(OUTLINE).tcl.
# Each check is also run on a bad input of its outline and must fail there. Tall: a layout with one
# bank not mirrored, and the layout with chain 0 cut at its scan input. Wide: the layout with the
# probe SRAM flush with the east core edge in the south band, facing the lowest engine pins, and
# with bank 4 one site west, over bank 3's back. Both: constraints that name a pin that does not
# exist.
# CI reads the placed layout; the sign-off reads the final one, whose chains are in the clock
# tree's order.
LAYOUT_CHECK = python3 tests/check_layout.py --outline flow/outline/$(OUTLINE).tcl --lef $(CELL_LEFS) $(MACRO_LEFS) \
    --settings flow/settings.tcl
LAYOUT_STAGE ?= detail_place

.PHONY: check-layout
check-layout: $(FLOW_DIR)/$(LAYOUT_STAGE)/esc.odb $(FLOW_DIR)/scan_stitch/esc.odb
	$(LAYOUT_CHECK) --def $(FLOW_DIR)/$(LAYOUT_STAGE)/esc.def --floorplan $(FLOW_DIR)/floorplan/esc.def \
	    > $(FLOW_DIR)/check_layout.rpt; status=$$?; cat $(FLOW_DIR)/check_layout.rpt; test $$status -eq 0
ifeq ($(OUTLINE),tall)
	$(LAYOUT_CHECK) --def tests/cases/bank_not_mirrored.def --floorplan tests/cases/bank_not_mirrored.def \
	    > $(FLOW_DIR)/check_layout_case.rpt; test $$? -eq 1
	grep -q 'FAIL  macros: pair 0 orientations R0 and R0' $(FLOW_DIR)/check_layout_case.rpt
	sed -f tests/cases/scan_in_0_open.sed $(FLOW_DIR)/$(LAYOUT_STAGE)/esc.def \
	    | $(LAYOUT_CHECK) --def /dev/stdin --floorplan $(FLOW_DIR)/floorplan/esc.def > $(FLOW_DIR)/check_layout_chain_case.rpt; \
	    test $$? -eq 1
	grep -q 'FAIL  chains: chain 0, 0 flops' $(FLOW_DIR)/check_layout_chain_case.rpt
else ifeq ($(OUTLINE),wide)
	sed -f tests/cases/probe_against_east_pins.sed $(FLOW_DIR)/$(LAYOUT_STAGE)/esc.def \
	    | $(LAYOUT_CHECK) --def /dev/stdin --floorplan $(FLOW_DIR)/floorplan/esc.def > $(FLOW_DIR)/check_layout_probe_case.rpt; \
	    test $$? -eq 1
	grep -q 'FAIL  pins: no engine pin faces a macro .*face u_probe_table.u_ram' $(FLOW_DIR)/check_layout_probe_case.rpt
	sed -f tests/cases/bank_4_one_site_west.sed $(FLOW_DIR)/$(LAYOUT_STAGE)/esc.def \
	    | $(LAYOUT_CHECK) --def /dev/stdin --floorplan $(FLOW_DIR)/floorplan/esc.def > $(FLOW_DIR)/check_layout_overlap_case.rpt; \
	    test $$? -eq 1
	grep -q 'FAIL  macros: no two of the 9 macros overlap .*g_bank\[3\].u_sram.u_ram and g_bank\[4\].u_sram.u_ram by 0.034 x' \
	    $(FLOW_DIR)/check_layout_overlap_case.rpt
else
	@echo "check-layout: no bad inputs for the outline $(OUTLINE)"; exit 1
endif
	rm -rf $(FLOW_DIR)/ci_checks/case && mkdir -p $(FLOW_DIR)/ci_checks/case
	SDC_FILE=tests/cases/unmatched_name.sdc STAGE_IN=$(FLOW_DIR)/scan_stitch/esc.odb STAGE_DIR=$(FLOW_DIR)/ci_checks/case \
	    $(PNR_RUN) -log $(FLOW_DIR)/ci_checks/case.log flow/ci_checks.tcl > /dev/null 2>&1; test $$? -ne 0
	grep -q 'get_pins u_removed_unit/stage_q/D matches nothing' $(FLOW_DIR)/ci_checks/case/checks.rpt

# Early sign-off of the placed layout: constraints in both modes, and taps
.PHONY: signoff-early
signoff-early: $(FLOW_DIR)/detail_place/esc.odb
	signoff run signoff/$(SIGNOFF_PREFIX).toml --early $(FLOW_DIR)/detail_place/esc.def --out $(BUILD_ROOT)/signoff_early

# Hand-off views
# Liberty and SPEF come one corner a session. The timing models are written from the functional
# constraints without set_driving_cell, because the driver of the clock port would otherwise be
# counted into every arc of the model. The layout tool heads the LEF and Liberty with a line that
# names its own build. We put our own line in its place, so that the committed copies in views/
# change only when the layout does.
VIEW_DIR ?= $(BUILD_ROOT)/views
VIEW_CORNERS := ss tt ff
VIEW_MODES := func func_1250 shift
VIEW_FILES := $(VIEW_DIR)/esc.gds $(VIEW_DIR)/esc.v $(VIEW_DIR)/esc.lef \
    $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/esc_$(corner).lib $(VIEW_DIR)/esc_$(corner).spef) \
    $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/esc_$(mode).sdc)
# Constraints of each view mode: func at the statement's grade, func_1250 at 800 ps, shift
VIEW_SDC_func := $(FLOW_DIR)/constraints/func_1062.sdc
VIEW_SDC_func_1250 := $(FLOW_DIR)/constraints/func_1250.sdc
VIEW_SDC_shift := constraints/shift.sdc
VIEW_RUN = STAGE_IN=$(FINAL_DIR)/esc.odb VIEW_DIR=$(VIEW_DIR) $(PNR_RUN)
upper = $(shell echo $(1) | tr a-z A-Z)

.PHONY: views
views: $(VIEW_FILES)

$(VIEW_DIR)/esc.gds: $(FINAL_DIR)/esc.gds
	mkdir -p $(@D) && cp $< $@

$(VIEW_DIR)/esc.v: $(FINAL_DIR)/esc.odb
	mkdir -p $(@D) && cp $(FINAL_DIR)/esc.v $@

$(VIEW_DIR)/esc.lef: $(FINAL_DIR)/esc.odb $(call stamp,flow/view_abstract.tcl) $(LAYOUT_COMMON)
	mkdir -p $(VIEW_DIR)/logs
	$(VIEW_RUN) -log $(VIEW_DIR)/logs/abstract.log flow/view_abstract.tcl > /dev/null 2>&1 \
	    || (tail -20 $(VIEW_DIR)/logs/abstract.log; exit 1)
	sed -i -e '1i # Generated by make views from the final layout of esc' -e '1{/generated-by/d}' $@

define view_sdc
$(VIEW_DIR)/esc_$(1).sdc: $(FINAL_DIR)/esc.odb $(call stamp,flow/view_constraints.tcl) $(VIEW_SDC_$(1)) $(LAYOUT_COMMON)
	mkdir -p $(VIEW_DIR)/logs
	SDC_FILE=$(VIEW_SDC_$(1)) VIEW_MODE=$(1) \
	    $$(VIEW_RUN) -log $(VIEW_DIR)/logs/sdc_$(1).log flow/view_constraints.tcl > /dev/null 2>&1 \
	    || (tail -20 $(VIEW_DIR)/logs/sdc_$(1).log; exit 1)
endef
$(foreach mode,$(VIEW_MODES),$(eval $(call view_sdc,$(mode))))

# The timing models come from the statement's grade; the core period enters none of their arcs.
$(VIEW_DIR)/work/func_model.sdc: $(FLOW_DIR)/constraints/func_1062.sdc
	mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@

# The SPEF comes from the same session as the Liberty model.
$(VIEW_DIR)/esc_%.spef: $(VIEW_DIR)/esc_%.lib
	test -s $@

$(VIEW_DIR)/esc_%.lib: $(FINAL_DIR)/esc.odb $(VIEW_DIR)/work/func_model.sdc $(call stamp,flow/view_timing.tcl) $(LAYOUT_COMMON)
	mkdir -p $(VIEW_DIR)/logs
	SDC_FILE=$(VIEW_DIR)/work/func_model.sdc VIEW_CORNER=$(call upper,$*) \
	    $(VIEW_RUN) -log $(VIEW_DIR)/logs/timing_$*.log flow/view_timing.tcl > /dev/null 2>&1 \
	    || (tail -20 $(VIEW_DIR)/logs/timing_$*.log; exit 1)
	sed -i -e '1i /* Generated by make views from the final layout of esc: timing model at $(call upper,$*) */' \
	    -e '1{/generated-by/d}' $@

# Committed copies, which the sign-off compares with the views it finds built: the tall layout's
# in views/, the wide one's in views/wide/, the earlier releases' in views/release-1.4/ and
# views/release-1.5/.
VIEW_COMMITTED := esc.lef $(foreach corner,$(VIEW_CORNERS),esc_$(corner).lib)
VIEW_COMMIT_DIR := views$(if $(filter tall,$(OUTLINE)),,/$(OUTLINE))

.PHONY: views-commit
views-commit: $(addprefix $(VIEW_DIR)/,$(VIEW_COMMITTED))
	mkdir -p $(VIEW_COMMIT_DIR) && cp $^ $(VIEW_COMMIT_DIR)/

# Timing models against the final layout's own port timing, at SS and FF. Each corner is timed
# in a session of its own with the SPEF of its model. The same comparison must fail when the FF
# model is held against the SS timing.
VIEW_CHECK = python3 flow/view_check.py --sdc $(VIEW_DIR)/work/func_model.sdc

.PHONY: view-check
view-check: $(VIEW_DIR)/check/layout_ss.csv $(VIEW_DIR)/check/layout_ff.csv
	$(VIEW_CHECK) --rst $(VIEW_DIR)/check/table.rst \
	    --corner SS $(VIEW_DIR)/esc_ss.lib $(VIEW_DIR)/check/layout_ss.csv \
	    --corner FF $(VIEW_DIR)/esc_ff.lib $(VIEW_DIR)/check/layout_ff.csv > $(VIEW_DIR)/check/table.txt; \
	    status=$$?; cat $(VIEW_DIR)/check/table.txt; \
	$(VIEW_CHECK) --corner SS $(VIEW_DIR)/esc_ff.lib $(VIEW_DIR)/check/layout_ss.csv > $(VIEW_DIR)/check/case.txt; \
	    case=$$?; tail -1 $(VIEW_DIR)/check/case.txt; \
	echo "view check: exit $$status, FF model against SS timing exit $$case (must be 1)"; \
	test $$status -eq 0 -a $$case -eq 1

$(VIEW_DIR)/check/layout_%.csv: $(VIEW_DIR)/esc_%.lib $(call stamp,flow/view_check.tcl) $(LAYOUT_COMMON)
	mkdir -p $(@D) $(VIEW_DIR)/logs
	SDC_FILE=$(VIEW_DIR)/work/func_model.sdc VIEW_CORNER=$(call upper,$*) SPEF=$(VIEW_DIR)/esc_$*.spef REPORT=$@.part \
	    $(VIEW_RUN) -log $(VIEW_DIR)/logs/check_$*.log flow/view_check.tcl > /dev/null 2>&1 \
	    || (tail -20 $(VIEW_DIR)/logs/check_$*.log; exit 1)
	mv $@.part $@

# Project checks
ifneq ($(wildcard tools/equiv.mk),)
include tools/equiv.mk
else
.PHONY: equiv
equiv:
	@echo "equiv: tools/equiv.mk does not exist, so the equivalence check cannot run"; exit 1
endif

ifneq ($(wildcard tools/checks.mk),)
include tools/checks.mk
else
.PHONY: xprop scan-shift
xprop scan-shift:
	@echo "$@: tools/checks.mk does not exist, so this check cannot run"; exit 1
endif

# Clock tree targets on the final layout with its extracted parasitics, at SS, TT and FF, one
# session per corner and mode: core skew and insertion, each lane's insertion, spread and
# data-to-clock mismatch over its 18 capture flops with the lane's spare flops beside them, the
# SRAM clock leads (45 to 55 ps on the median register at SS), the spare clock gates' flops against
# the latest functional register at SS, and the slew at every pin of every clock tree, walked from
# the clock ports, which must be within 60 ps at every corner in func and in shift. The script
# exits 1 on a miss and 2 where a figure cannot be measured, a clock tree pin that no clock reaches
# or a lane without a spare flop pair among them. Once the layout passes, it must also fail at SS
# on four bad inputs that tests/cases derives from the final database: a lane data bit without its
# delay cells, the core clock buffer with the most registers swapped for a small delay cell (core
# skew and clock pin slew), lane 0 without the second flop of its spare pair, and an SRAM clock
# gate taken off its source buffer and hung straight on the SRAM clock tap farthest from it (the
# worst slew of the clock network then at that gate's input). The lane and SRAM gate cases
# estimate their parasitics from the placement, because their changed nets are not in the
# extracted SPEF. CLOCK_DB and CLOCK_SPEF_SS, _TT and _FF measure another layout.
CLOCK_DIR ?= $(BUILD_ROOT)/clock_targets
CLOCK_DB ?= $(FINAL_DIR)/esc.odb
CLOCK_SPEF_SS ?= $(VIEW_DIR)/esc_ss.spef
CLOCK_SPEF_TT ?= $(VIEW_DIR)/esc_tt.spef
CLOCK_SPEF_FF ?= $(VIEW_DIR)/esc_ff.spef
CLOCK_RUN = STAGE_IN=$(CLOCK_DB) $(PNR_RUN)

# Bad input: case name, SPEF (empty to estimate), exit status, and one or two lines that the
# report must hold. The derived database is removed once timed, since it is as large as the final one.
define clock_case
CASE_IN=$(CLOCK_DB) CASE_OUT=$(CLOCK_DIR)/$(1).odb \
    $(PNR_RUN) -log $(CLOCK_DIR)/$(1)_derive.log tests/cases/$(1).tcl > /dev/null 2>&1 \
    || (tail -5 $(CLOCK_DIR)/$(1)_derive.log; exit 1)
CORNER=slow MODE=func SPEF=$(2) REPORT=$(CLOCK_DIR)/$(1).rpt STAGE_IN=$(CLOCK_DIR)/$(1).odb \
    $(PNR_RUN) -log $(CLOCK_DIR)/$(1).log tests/clock_targets.tcl > /dev/null 2>&1; \
    status=$$?; rm -f $(CLOCK_DIR)/$(1).odb; \
    echo "clock targets: $(1) case exit $$status (must be $(3))"; \
    test $$status -eq $(3) && grep -q '$(4)' $(CLOCK_DIR)/$(1).rpt $(if $(5),&& grep -q '$(5)' $(CLOCK_DIR)/$(1).rpt)
endef

.PHONY: clock-targets
clock-targets: $(CLOCK_DB) $(CLOCK_SPEF_SS) $(CLOCK_SPEF_TT) $(CLOCK_SPEF_FF) $(SDC_FILE) $(SHIFT_SDC_FILE) \
        tests/clock_targets.tcl tests/cases/lane_bit_undelayed.tcl tests/cases/core_leaf_weak.tcl \
        tests/cases/lane_spare_missing.tcl tests/cases/sram_gate_on_tap.tcl
	mkdir -p $(CLOCK_DIR)
	failed=0; \
	for corner in slow typical fast; do \
	    case $$corner in \
	        slow) spef=$(CLOCK_SPEF_SS) ;; \
	        typical) spef=$(CLOCK_SPEF_TT) ;; \
	        fast) spef=$(CLOCK_SPEF_FF) ;; \
	    esac; \
	    for mode in func shift; do \
	        CORNER=$$corner MODE=$$mode SPEF=$$spef REPORT=$(CLOCK_DIR)/$${corner}_$$mode.rpt \
	            $(CLOCK_RUN) -log $(CLOCK_DIR)/$${corner}_$$mode.log tests/clock_targets.tcl > /dev/null 2>&1; \
	        status=$$?; cat $(CLOCK_DIR)/$${corner}_$$mode.rpt; \
	        echo "clock targets: $$corner $$mode exit $$status"; \
	        test $$status -eq 0 || failed=1; \
	    done; \
	done; \
	test $$failed -eq 0
	$(call clock_case,lane_bit_undelayed,,1,missed: lane [0-3] mismatch)
	$(call clock_case,core_leaf_weak,$(CLOCK_SPEF_SS),1,missed: core skew,missed: clock pin slew)
	$(call clock_case,lane_spare_missing,,2,cannot measure: lane 0: no spare flop pair)
	$(call clock_case,sram_gate_on_tap,,1,missed: clock tree pin slew,at .* (SRAM clock gate CLK))

# Sign-off
# Both layouts from the checkout to GDS and the views, each signed off with the release bars under
# its two grades' configurations in turn (esc and esc_1250 for the tall layout, esc_wide and
# esc_wide_1250 for the wide one), then the project's own checks on its routed netlist before filler
# and on its final layout (the equivalence proof on the final netlist, which the functional
# constraints cite for the scan ports). The checks of the RTL and the bench run once, with the tall
# layout. Each layout's stages are held to its recorded checksums. Every step runs even when one
# before it fails, and the target fails if any did.
SIGNOFF_STAGE := eco
SIGNOFF_ARGS ?= --release
SIGNOFF_CONFIGS = signoff/$(SIGNOFF_PREFIX).toml signoff/$(SIGNOFF_PREFIX)_1250.toml
SOURCE_CHECKS := xprop bench-cases seed-sweep
LAYOUT_CHECKS := xprop-layout scan-shift equiv clock-targets vt-share check-layout view-check spares revision revision-pairs \
    bump-check
PROJECT_CHECKS = $(if $(filter tall,$(OUTLINE)),$(SOURCE_CHECKS)) $(LAYOUT_CHECKS) stage-compare

.PHONY: signoff signoff-layout
signoff:
	status=0; \
	$(MAKE) signoff-layout OUTLINE=tall || status=1; \
	$(MAKE) signoff-layout OUTLINE=wide || status=1; \
	exit $$status

signoff-layout: $(FINAL_DIR)/esc.gds views
	status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	    signoff run $$config $(SIGNOFF_ARGS) || status=1; \
	done; \
	for check in $(PROJECT_CHECKS); do \
	    $(MAKE) $$check SCAN_SHIFT_STAGE=$(SIGNOFF_STAGE) EQUIV_STAGE=$(notdir $(FINAL_DIR)) LAYOUT_STAGE=$(notdir $(FINAL_DIR)) \
	        || { echo "signoff: $$check failed, or has no rule yet"; status=1; }; \
	done; \
	exit $$status

# Supply bumps
# The tall layout keeps release 1.6's bump list (signoff/bumps_tall.toml). The wide layout's map is
# generated by flow/bump_map.py from the power grid stage's DEF into signoff/bumps_wide.toml and
# committed. M8 and M9 carry no signal and are drawn by that stage alone, so the final layout has
# the same straps (the tall power grid and final DEFs hold the same M9 straps). make bump-check
# holds the layout's bump file to its final DEF (BUMP_STAGE), and must fail on a copy with one
# VDD point moved off its strap.
BUMP_FILE := signoff/bumps_$(OUTLINE).toml
BUMP_STAGE ?= $(notdir $(FINAL_DIR))
BUMP_DIR ?= $(BUILD_ROOT)/bump_check

.PHONY: bump-map bump-check
ifeq ($(OUTLINE),tall)
bump-map:
	@echo "bump-map: the tall layout keeps release 1.6's list in $(BUMP_FILE)"; exit 1
else
bump-map: $(FLOW_DIR)/power_grid/esc.odb flow/bump_map.py
	python3 flow/bump_map.py write --def $(FLOW_DIR)/power_grid/esc.def --out $(BUMP_FILE)
endif

bump-check: $(FLOW_DIR)/$(BUMP_STAGE)/esc.odb $(BUMP_FILE) flow/bump_map.py tests/cases/bump_off_strap.py
	python3 flow/bump_map.py check --def $(FLOW_DIR)/$(BUMP_STAGE)/esc.def $(BUMP_FILE)
	mkdir -p $(BUMP_DIR)
	python3 tests/cases/bump_off_strap.py $(BUMP_FILE) > $(BUMP_DIR)/off_strap.toml
	python3 flow/bump_map.py check --def $(FLOW_DIR)/$(BUMP_STAGE)/esc.def $(BUMP_DIR)/off_strap.toml \
	    > $(BUMP_DIR)/off_strap.rpt; status=$$?; grep '^FAIL' $(BUMP_DIR)/off_strap.rpt; \
	    echo "bump check: one VDD point moved off its strap, exit $$status (must be 1)"; test $$status -eq 1
	grep -q '^FAIL  sources.VDD\[0\] .* is on no M9 strap of VDD, on a VSS strap$$' $(BUMP_DIR)/off_strap.rpt

# SLVT share of the final layout's logic cells, at most 28%. The same script must fail on the
# final DEF with every LVT cell swapped for its SLVT twin.
VT_DIR ?= $(BUILD_ROOT)/vt_share

.PHONY: vt-share
vt-share: $(FINAL_DIR)/esc.odb tests/cases/most_cells_slvt.sed
	python3 tests/check_vt.py $(FINAL_DIR)/esc.def
	mkdir -p $(VT_DIR)
	sed -f tests/cases/most_cells_slvt.sed $(FINAL_DIR)/esc.def | python3 tests/check_vt.py /dev/stdin \
	    > $(VT_DIR)/case.rpt; test $$? -eq 1
	grep -q '^vt share: FAIL$$' $(VT_DIR)/case.rpt

# Spare clusters and spare clock gates against the spares manifest: cells by type, tie-low nets,
# clock and scan of the spare flops, each gate with its tie pair beside it and exactly its clusters'
# clk_core spare flops below it, and the reach of each spare type from every functional cell, at
# most 25 um. The spares that a metal-only release uses (SPARES_USED) leave the count, may leave
# their tie-low net and drive loads, and count as functional cells, and a used flop's gate must be
# open. Must fail with one spare XOR2 deleted, one cluster moved off the die, one clk_core spare
# flop moved onto the net that clocks its gate, and one gate opened by its tie-high with no used
# flop behind it; the base DEF with three spare_17 cells rewired and their gate opened must pass
# with their list and fail without it.
SPARES_DIR ?= $(BUILD_ROOT)/spares
SPARES_MANIFEST ?= $(FLOW_DIR)/spares/spares.json
SPARES_USED ?=
SPARES_BASE_DEF := $(FLOW_DIR)/final/esc.def
SPARES_ARGS = --manifest $(SPARES_MANIFEST) --lef $(CELL_LEFS) $(MACRO_LEFS)
SPARES_FINAL_ARGS = $(SPARES_ARGS) $(if $(SPARES_USED),--used $(SPARES_USED))
SPARES_CASES := tests/cases/spare_cell_removed.sed tests/cases/spare_cluster_moved.sed tests/cases/spare_flop_ungated.py \
    tests/cases/spare_gate_opened.sed tests/cases/spares_rewired.py tests/cases/spares_rewired.txt

.PHONY: spares
spares: $(FINAL_DIR)/esc.odb $(SPARES_USED) $(SPARES_BASE_DEF) tests/check_spares.py $(SPARES_CASES)
	mkdir -p $(SPARES_DIR)
	python3 tests/check_spares.py $(FINAL_DIR)/esc.def $(SPARES_FINAL_ARGS) > $(SPARES_DIR)/spares.rpt; \
	    status=$$?; cat $(SPARES_DIR)/spares.rpt; test $$status -eq 0
	sed -f tests/cases/spare_cell_removed.sed $(FINAL_DIR)/esc.def | python3 tests/check_spares.py /dev/stdin $(SPARES_FINAL_ARGS) \
	    > $(SPARES_DIR)/cell_removed.rpt; test $$? -eq 1
	grep -q '^FAIL  cells: spare_05_xor2 missing from the layout$$' $(SPARES_DIR)/cell_removed.rpt
	sed -f tests/cases/spare_cluster_moved.sed $(FINAL_DIR)/esc.def | python3 tests/check_spares.py /dev/stdin $(SPARES_FINAL_ARGS) \
	    > $(SPARES_DIR)/cluster_moved.rpt; test $$? -eq 1
	grep -q '^FAIL  reach: cluster spare_05 is .* from the nearest functional cell' $(SPARES_DIR)/cluster_moved.rpt
	python3 tests/cases/spare_flop_ungated.py $(FINAL_DIR)/esc.def $(SPARES_MANIFEST) \
	    | python3 tests/check_spares.py /dev/stdin $(SPARES_FINAL_ARGS) > $(SPARES_DIR)/flop_ungated.rpt; \
	    status=$$?; grep '^FAIL  clocks: .* behind no spare clock gate$$' $(SPARES_DIR)/flop_ungated.rpt; \
	    echo "spares: a spare flop on its gate's clock net, exit $$status (must be 1)"; test $$status -eq 1
	grep -q '^FAIL  clocks: spare_[0-9]*_flop0 on clk_core is behind no spare clock gate$$' $(SPARES_DIR)/flop_ungated.rpt
	sed -f tests/cases/spare_gate_opened.sed $(FINAL_DIR)/esc.def | python3 tests/check_spares.py /dev/stdin $(SPARES_FINAL_ARGS) \
	    > $(SPARES_DIR)/gate_opened.rpt; \
	    status=$$?; grep '^FAIL  gates: .* tie-high' $(SPARES_DIR)/gate_opened.rpt; \
	    echo "spares: a spare clock gate opened with no used flop, exit $$status (must be 1)"; test $$status -eq 1
	grep -q '^FAIL  gates: spare_clock_gate_[0-9]* ENA is driven by its tie-high, with no used flop behind it$$' \
	    $(SPARES_DIR)/gate_opened.rpt
	python3 tests/cases/spares_rewired.py $(SPARES_BASE_DEF) $(SPARES_MANIFEST) | python3 tests/check_spares.py /dev/stdin \
	    $(SPARES_ARGS) --used tests/cases/spares_rewired.txt > $(SPARES_DIR)/rewired.rpt; \
	    status=$$?; grep '^spare_17 \|^spare_clock_gate_[0-9]* .* high \|^[A-Za-z]*  used: ' $(SPARES_DIR)/rewired.rpt; \
	    echo "spares: spare_17 rewired, with its used list, exit $$status (must be 0)"; test $$status -eq 0
	python3 tests/cases/spares_rewired.py $(SPARES_BASE_DEF) $(SPARES_MANIFEST) | python3 tests/check_spares.py /dev/stdin \
	    $(SPARES_ARGS) > $(SPARES_DIR)/rewired_unlisted.rpt; \
	    status=$$?; echo "spares: spare_17 rewired, without its used list, exit $$status (must be 1)"; test $$status -eq 1
	grep -q '^FAIL  ties: spare_17_nand2_0 A is not on spare_17_tie_low$$' $(SPARES_DIR)/rewired_unlisted.rpt
	grep -q '^FAIL  gates: spare_clock_gate_[0-9]* ENA is driven by its tie-high, with no used flop behind it$$' \
	    $(SPARES_DIR)/rewired_unlisted.rpt

# Picture of the final layout for the README, drawn by OpenROAD from the final DEF at 0.25 um
# a pixel, with the spare clusters outlined and the spare clock gates boxed, and for the wide
# layout the bank row and the strips outlined too. doc/layout.png is a committed copy of release
# 1.6's, doc/layout_wide.png of release 1.7's wide layout.
.PHONY: picture
picture: $(FINAL_DIR)/esc.png

$(FINAL_DIR)/esc.png: $(call stamp,flow/picture.tcl) $(FINAL_DIR)/esc.odb
	python3 -c 'import json, sys; print("\n".join(gate["name"] for gate in json.load(open(sys.argv[1]))["gates"]))' \
	    $(SPARES_MANIFEST) > $(FINAL_DIR)/spare_gates.txt
	QT_QPA_PLATFORM=offscreen STAGE_IN=$(FINAL_DIR)/esc.def PICTURE=$@ PICTURE_RESOLUTION=0.25 PICTURE_MARKS=$(FINAL_DIR)/spare_gates.txt \
	    PICTURE_REGIONS=$(if $(filter tall,$(OUTLINE)),,1) \
	    openroad -no_init -no_splash -exit flow/picture.tcl > $(FINAL_DIR)/picture.log 2>&1 \
	    || (tail -20 $(FINAL_DIR)/picture.log; exit 1)

# Placed cells by class and hold cells by the ends that they serve, on the final layout
.PHONY: cells
cells: $(FINAL_DIR)/esc.odb $(call stamp,flow/report_cells.tcl)
	STAGE_IN=$(FINAL_DIR)/esc.odb REPORT=$(FINAL_DIR)/cells.rpt \
	    $(PNR_RUN) -log $(FINAL_DIR)/cells.log flow/report_cells.tcl > /dev/null 2>&1 || (tail -20 $(FINAL_DIR)/cells.log; exit 1)
	cat $(FINAL_DIR)/cells.rpt

# Power by group of cells and each SRAM's access duty, from the power and activity of the
# sign-off runs under both configurations (make signoff first)
.PHONY: power-groups
power-groups: $(FINAL_DIR)/esc.odb flow/power_groups.py
	for config in $(SIGNOFF_PREFIX) $(SIGNOFF_PREFIX)_1250; do \
	    python3 flow/power_groups.py build/signoff/$$config --def $(FINAL_DIR)/esc.def || exit 1; \
	done

# Protocol models, outside CI: they need the Murphi compiler (Debian package rumur).
.PHONY: model
model:
	bash model/run_models.sh

# Checks of every landing, as .ci/run calls them
.PHONY: ci
ci:
	bash tests/run_ci.sh

# Flow against sign-off: worst setup and hold of the final layout on our own extraction, one
# corner a session, beside the sign-off's figures for the same layout (SIGNOFF_REPORT).
TIMING_DIR := $(BUILD_ROOT)/timing_compare
SIGNOFF_REPORT ?= build/signoff/$(SIGNOFF_PREFIX)_1250/report.json

.PHONY: timing-compare
timing-compare: $(TIMING_DIR)/SS.csv $(TIMING_DIR)/FF.csv flow/timing_compare.py
	python3 flow/timing_compare.py --report $(SIGNOFF_REPORT) $(TIMING_DIR)/SS.csv $(TIMING_DIR)/FF.csv \
	    | tee $(TIMING_DIR)/table.txt

$(TIMING_DIR)/%.csv: $(FINAL_DIR)/esc.odb $(call stamp,flow/report_timing.tcl $(SHIFT_SDC_FILE)) $(LAYOUT_COMMON)
	mkdir -p $(@D)
	VIEW_CORNER=$* STAGE_IN=$(FINAL_DIR)/esc.odb REPORT=$@.part \
	    $(PNR_RUN) -log $(@D)/$*.log flow/report_timing.tcl > /dev/null 2>&1 || (tail -20 $(@D)/$*.log; exit 1)
	mv $@.part $@

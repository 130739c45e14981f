# Project checks in the simulator, included by the Makefile after FLOW_DIR is set

VERIF_DIR ?= build/verif

# Layout stage whose netlist the layout checks read
SCAN_SHIFT_STAGE ?= detail_place

# Four-state reset check on the RTL, with a seeded fault that it must catch, on the
# synthesized netlist and on the stitched layout
.PHONY: xprop xprop-netlist xprop-layout
xprop:
	tools/xprop.sh rtl $(VERIF_DIR)/xprop

xprop-netlist: $(FLOW_DIR)/synth/esc.v
	tools/xprop.sh netlist $(VERIF_DIR)/xprop_netlist $(FLOW_DIR)/synth/esc.v

xprop-layout: $(FLOW_DIR)/$(SCAN_SHIFT_STAGE)/esc.odb
	tools/xprop.sh netlist $(VERIF_DIR)/xprop_layout $(FLOW_DIR)/$(SCAN_SHIFT_STAGE)/esc.odb

# Chain lengths as stitched: by location up to detailed placement, in the clock tree's order from
# the clock tree stage on
SCAN_CHAIN_REPORT = $(if $(filter scan_stitch detail_place,$(SCAN_SHIFT_STAGE)),$(FLOW_DIR)/scan_stitch/chains.rpt,$(FLOW_DIR)/cts/scan_order.rpt)

# Scan shift simulation through every chain of the stitched layout, with two seeded faults
.PHONY: scan-shift
scan-shift: $(FLOW_DIR)/$(SCAN_SHIFT_STAGE)/esc.odb $(FLOW_DIR)/scan_stitch/esc.odb
	tools/scan_shift.sh $(FLOW_DIR)/$(SCAN_SHIFT_STAGE)/esc.odb $(SCAN_CHAIN_REPORT) \
	    $(VERIF_DIR)/scan_shift

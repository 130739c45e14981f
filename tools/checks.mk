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

# Bench runs against bad inputs, at both grades' core periods: the lane reset sweep must fail on
# the parser without the fix of design review row E1, the timeout sweep on a tracker that aborts
# a report in the cycle that takes its end, and the stalls run on SRAM clock gates whose enable
# waits for the ready flop (row P2)
BENCH_CASE_PERIODS := 0.94118 0.8

.PHONY: bench-cases
bench-cases:
	status=0; \
	for period in $(BENCH_CASE_PERIODS); do \
	    tools/bench_case.sh tests/cases/e1_fix_reverted.patch +test=resets,lane_reset_header $$period \
	        'the report was lost' $(VERIF_DIR)/bench_case/e1_$$period || status=1; \
	    tools/bench_case.sh tests/cases/end_abort_at_timeout.patch +test=timeout $$period \
	        'did not reach all three outcomes' $(VERIF_DIR)/bench_case/timeout_$$period || status=1; \
	    tools/bench_case.sh tests/cases/sram_gate_waits_for_ready.patch +test=stalls $$period \
	        'met no clock edge within one period' $(VERIF_DIR)/bench_case/sram_gate_$$period || status=1; \
	done; \
	exit $$status

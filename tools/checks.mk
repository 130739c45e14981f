# Project checks in the simulator, included by the Makefile after FLOW_DIR is set

VERIF_DIR ?= $(BUILD_ROOT)/verif

# Folder of the RTL, model and bench that the simulator reads with design.json's file list. It is
# the checkout, or for a metal-only release the patched copy (build/eco/src).
ESC_SOURCES ?= .

# Layout stage whose netlist the layout checks read
SCAN_SHIFT_STAGE ?= detail_place

# Four-state reset check on the RTL, with a seeded fault that it must catch, on the
# synthesized netlist and on the stitched layout
.PHONY: xprop xprop-netlist xprop-layout
xprop:
	ESC_SOURCES=$(ESC_SOURCES) tools/xprop.sh rtl $(VERIF_DIR)/xprop

xprop-netlist: $(SYNTH_DIR)/esc.v
	tools/xprop.sh netlist $(VERIF_DIR)/xprop_netlist $(SYNTH_DIR)/esc.v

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
# waits for the ready flop (row P2). Each test of a release 1.8 repair must fail on the fault it
# was written for: lane receivers that take one idle byte a cycle, the unpacker's zero-word
# flush, an arm cleared by the swap before it, an end counted after its report's abort, a
# strobe's two timeouts a cycle apart and the core reset asserted between clock edges.
BENCH_CASE_PERIODS := 0.94118 0.8

.PHONY: bench-cases
bench-cases:
	status=0; export ESC_SOURCES=$(ESC_SOURCES); \
	for period in $(BENCH_CASE_PERIODS); do \
	    tools/bench_case.sh tests/cases/e1_fix_reverted.patch +test=resets,lane_reset_header $$period \
	        'the report was lost' $(VERIF_DIR)/bench_case/e1_$$period || status=1; \
	    tools/bench_case.sh tests/cases/end_abort_at_timeout.patch +test=timeout $$period \
	        'did not reach all three outcomes' $(VERIF_DIR)/bench_case/timeout_$$period || status=1; \
	    tools/bench_case.sh tests/cases/sram_gate_waits_for_ready.patch +test=stalls $$period \
	        'met no clock edge within one period' $(VERIF_DIR)/bench_case/sram_gate_$$period || status=1; \
	    tools/bench_case.sh tests/cases/lane_backlog.patch +test=errors,skew_swing $$period \
	        'skew swing, TONE_COUNT' $(VERIF_DIR)/bench_case/lane_backlog_$$period || status=1; \
	    tools/bench_case.sh tests/cases/unpacker_flush.patch +test=slots,partial_group $$period \
	        'partial group: TONE_COUNT' $(VERIF_DIR)/bench_case/unpacker_$$period || status=1; \
	    tools/bench_case.sh tests/cases/swap_arm_cleared.patch +test=probe,swap_handover $$period \
	        'swap_handover: SWAP reads' $(VERIF_DIR)/bench_case/swap_arm_$$period || status=1; \
	    tools/bench_case.sh tests/cases/end_counted_after_abort.patch +test=timeout,strobe,end_timeout $$period \
	        'counted 2 times' $(VERIF_DIR)/bench_case/end_count_$$period || status=1; \
	    tools/bench_case.sh tests/cases/strobe_timeouts_apart.patch +test=window,strobe_resync $$period \
	        'strobe_resync: CONTROL = 3 (resync)' $(VERIF_DIR)/bench_case/strobe_$$period || status=1; \
	    tools/bench_case.sh tests/cases/reset_asserted_between_edges.patch '+test=reset_min,reset_fetch +seed=1' $$period \
	        'between core clock edges' $(VERIF_DIR)/bench_case/reset_$$period || status=1; \
	done; \
	exit $$status

# Slot latency of the workload run at seeds 1 to 12 and both grades' core periods, against the
# specification's 20 cycles. The bad input judges the same table again at 16 cycles, under every
# figure seen so far (17 and 18), which must fail.
SEED_SWEEP_DIR = $(VERIF_DIR)/seed_sweep
SEED_SWEEP_PERIODS := 0.94118 0.8
SEED_SWEEP_SEEDS := 1 2 3 4 5 6 7 8 9 10 11 12
SEED_SWEEP_LIMIT ?= 20
SEED_SWEEP_BAD_LIMIT := 16

.PHONY: seed-sweep
seed-sweep:
	ESC_SOURCES=$(ESC_SOURCES) tools/seed_sweep.sh run $(SEED_SWEEP_DIR) $(SEED_SWEEP_LIMIT) "$(SEED_SWEEP_PERIODS)" "$(SEED_SWEEP_SEEDS)"
	tools/seed_sweep.sh judge $(SEED_SWEEP_DIR)/latency.txt $(SEED_SWEEP_BAD_LIMIT) > $(SEED_SWEEP_DIR)/bad_limit.txt; \
	    status=$$?; tail -n 2 $(SEED_SWEEP_DIR)/bad_limit.txt; \
	    echo "seed sweep: table judged at $(SEED_SWEEP_BAD_LIMIT) cycles, exit $$status (must be 1)"; \
	    test $$status -eq 1
	grep -q '^seed sweep: .*, over the limit of $(SEED_SWEEP_BAD_LIMIT)$$' $(SEED_SWEEP_DIR)/bad_limit.txt

# Revision field of ID on the final netlist: the trace from cfg_rdata to the tie cells of each bit,
# and a gate-level read of ID through the register port. Bad inputs from the same netlist: bit 0's
# tie net folded into its constant, which reads the same ID and must fail the trace, and bit 0's
# pair swapped, which must trace and read with bit 0 inverted (revision 0x02 where 0x03 is
# expected). The expected ID is the IDENTIFICATION value of REVISION_RTL, the
# register file of the release under check.
REVISION_DIR = $(VERIF_DIR)/revision
REVISION_NETLIST ?= $(FINAL_DIR)/esc.v
REVISION_RTL ?= rtl/reg_file.v
REVISION_CHECK = python3 tests/check_revision.py --rtl $(REVISION_RTL) --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
REVISION_REWIRE = python3 tests/cases/revision_rewire.py

# Read when the rule runs, since a patched register file is made by another rule
REVISION_ID = $(shell sed -n "s/.*IDENTIFICATION = 32'h\([0-9A-Fa-f_]*\);.*/\1/p" $(REVISION_RTL) | tr -d _)
REVISION_ID_SWAPPED = $(shell printf '%08X' $$((0x$(REVISION_ID) ^ 1)))
REVISION_SWAPPED = $(shell printf '0x%02x' $$((0x$(REVISION_ID) & 0xff ^ 1)))

.PHONY: revision
revision: $(FINAL_DIR)/esc.odb $(REVISION_RTL) tests/check_revision.py tests/cases/revision_rewire.py tests/revision_tb.sv
	@test -n "$(REVISION_ID)" || { echo "revision: no IDENTIFICATION value in $(REVISION_RTL)"; exit 1; }
	rm -rf $(REVISION_DIR) && mkdir -p $(REVISION_DIR)
	$(REVISION_CHECK) --netlist $(REVISION_NETLIST) > $(REVISION_DIR)/trace.rpt; \
	    status=$$?; cat $(REVISION_DIR)/trace.rpt; test $$status -eq 0
	$(REVISION_REWIRE) fold 0 $(REVISION_NETLIST) $(REVISION_DIR)/folded.v
	$(REVISION_CHECK) --netlist $(REVISION_DIR)/folded.v > $(REVISION_DIR)/folded.rpt; \
	    status=$$?; tail -2 $(REVISION_DIR)/folded.rpt; echo "revision: folded bit 0 exit $$status (must be 1)"; \
	    test $$status -eq 1
	grep -q '^revision: bit 0: no revision tie in the fan-in of cfg_rdata\[0\]' $(REVISION_DIR)/folded.rpt
	$(REVISION_REWIRE) swap 0 $(REVISION_NETLIST) $(REVISION_DIR)/swapped.v
	$(REVISION_CHECK) --netlist $(REVISION_DIR)/swapped.v > $(REVISION_DIR)/swapped.rpt; \
	    status=$$?; tail -3 $(REVISION_DIR)/swapped.rpt; echo "revision: swapped bit 0 exit $$status (must be 1)"; \
	    test $$status -eq 1
	grep -q '^revision: read $(REVISION_SWAPPED), expected ' $(REVISION_DIR)/swapped.rpt
	tools/revision_read.sh $(REVISION_NETLIST) $(REVISION_ID) $(REVISION_DIR)/read
	tools/revision_read.sh $(REVISION_DIR)/swapped.v $(REVISION_ID_SWAPPED) $(REVISION_DIR)/read_swapped

# Each revision pair side by side in its row in the final DEF, and a copy with bit 3's tie-low
# moved four sites away, which must fail
.PHONY: revision-pairs
revision-pairs: $(FINAL_DIR)/esc.odb $(REVISION_RTL) tests/check_revision.py tests/cases/revision_rewire.py
	mkdir -p $(REVISION_DIR)
	$(REVISION_CHECK) --netlist $(FINAL_DIR)/esc.v --def $(FINAL_DIR)/esc.def > $(REVISION_DIR)/pairs.rpt; \
	    status=$$?; grep -v ' = ' $(REVISION_DIR)/pairs.rpt; test $$status -eq 0
	$(REVISION_REWIRE) apart 3 $(FINAL_DIR)/esc.def $(REVISION_DIR)/apart.def
	$(REVISION_CHECK) --netlist $(FINAL_DIR)/esc.v --def $(REVISION_DIR)/apart.def > $(REVISION_DIR)/apart.rpt; \
	    status=$$?; tail -2 $(REVISION_DIR)/apart.rpt; echo "revision: bit 3 pair apart exit $$status (must be 1)"; \
	    test $$status -eq 1
	grep -q '^revision: bit 3: pair [0-9.]* um apart in its row' $(REVISION_DIR)/apart.rpt

=============
Design review
=============

This table keeps the faults that review found in the block's plan. Each was
shown with a concrete failing case before the plan was changed, and no
requirement was eased. Rows R1 to R7 come from the first review of the
architecture plan. Rows S1 to S5 come from a second review of the revised
plan, which worked cases through the new slot, deskew and reset rules. Row
R8 was found later, by the bench's stalls run on the RTL, and changed the
plan's read schedule and output stage. Row E1 was found after release 1.0, by
the bench's lane_reset_header run on the RTL, and changed the RTL of release
1.1 (a functional ECO on release 1.0's layout). Rows G1 to G5 come from the
review of the plan for the 1.25 GHz grade (release 1.2), whose layout is closed
at 800 ps and signed off at both clocks; G2 was closed in release 1.2.1 by a
bench that takes each clock from its own period. Rows P1 to P5 come from the review of
the plan for power and area recovery (release 1.3): a clock gate on each SRAM, hold cells
at their cause, and the outline kept. Rows M1 to M5 come from the review of the plan for spare
cells and a metal-programmable revision (release 1.4), where they are numbered S1 to S5; row M6
is the revision field, the one RTL change after the freeze in that release. Rows T1 to T5 come from
the review of the plan for release 1.5, the first metal-only change on release 1.4's layout (the
strobe counted by its rising edge and revision 0x02). Rows U1 to U5 come from the review of the
plan for release 1.6, a new base layout with release 1.5's function, the ``clk_core`` spare flops
behind spare clock gates, every clock-tree pin within 60 ps at SS and the SRAM leads in a window of
45 to 55 ps. Rows W1 to W5 come from the review of the plan for release 1.7, the same netlist in a
second, wide outline beside release 1.6's layout. Rows X1 to X6 are faults of release 1.7's RTL
that bench cases showed after that release, each repaired in release 1.8 with a bench test that
fails on release 1.7. Rows X7 and X8 come from the review of those repairs, which found the RTL
sound in every case it traced or simulated. The last column names the bench run
(by its plusargs) or the Murphi model check that covers the case. The model
checks pass in the last run of the model script (see Protocol models). For
the bench runs the column says what covers a row, not that it passed.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 32 22

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - R1
     - high
     - ``vec_valid`` was gated by the ready flop along with the other output
       bits. With ready low in cycle *t*, the vector loaded at the end of *t*
       stayed on the port with valid high from *t* + 2 until ready returned,
       and the engine took it again every cycle. Under half-duty ready every
       vector arrived twice.
     - ``vec_valid`` is an ungated flop loaded every cycle with (ready flop
       and a vector available). Only the 568 data, probe and tag bits are
       gated.
     - ``read_pipeline.m`` (variant ``valid_gated``); ``+test=stalls``
       (each vector once, in order, none from *t* + 2); ``+test=workload``
       (half-duty ready)
   * - R2
     - high
     - A bank read issued while ready was still high returned its word in
       the first stalled cycle of the staging. The SRAM drives a word for one
       cycle only, so the next group's lines 0 to 7 or 8 to 15 were lost. Two
       of the four stall phases hit this, and every group did under half-duty
       ready.
     - Reads are issued only while the ready flop is high. A staging half,
       and the carry register with it, always captures in the cycle after
       its read. Tones leave the staging whenever the vector and skid
       registers have room, so after a read with the ready flop high the
       tone that its data replaces always leaves in time. A stall stops only
       new reads.
     - ``read_pipeline.m`` (variant ``read_without_ready``; no read data
       captured while the output stage is full, under any ready pattern);
       ``+test=stalls`` (ready dropped at each of the four phases of the read
       schedule)
   * - R3
     - high
     - With no slot reserved, any passing report reset the window. A
       duplicate for an already released count N reserved a new slot N that
       could only time out, and the reports for N + 2 were then dropped. A
       bit error in the sync count of a slot's first report moved the window
       to a wrong count before its CRC failed.
     - Once set (after reset or resync), the base only moves forward. Counts
       up to 2\ :sup:`15` behind it are stale even with no slot reserved. A
       reservation, and a base, set by a report that then fails CRC or length
       are undone.
     - ``slot_tracker.m`` (variants ``window_reset`` and ``no_undo``);
       ``+test=window`` (duplicate after release); ``+test=errors``
       (corrupted count in a slot's first report)
   * - R4
     - medium
     - The timeout counted from the time a slot became the oldest. With one
       dead line and timeout 2, slots N and N + 1 timed out at strobes 2 and
       4, and the reports for N + 3 to N + 5 fell outside the window. Three
       symbols were delivered and three lost.
     - A reserved slot times out ``TIMEOUT`` strobes after its reservation.
       A position with no report is skipped ``TIMEOUT`` strobes after it
       became the base.
     - ``slot_tracker.m`` (variant ``age_from_oldest``); ``+test=timeout``
       (a masked-in line that never reports, ``TIMEOUT`` = 2, every symbol
       delivered with the line flagged missing)
   * - R5
     - medium
     - A reset was released in mid-report. Each lane restarted on its own
       ``lclk`` edge, the lanes aligned on different bytes of one report, and
       every later report kept the offset. ``rst_lane_n`` alone left the
       deskew and parser inside the interrupted report.
     - A report ends on all lanes at the first idle byte on any lane, and
       frame-high bytes left on other lanes count as an alignment error.
       ``rst_lane_n`` clears the deskew and closes the parser's open report as
       a length error. The rule for taking bytes after a reset was first
       "after one idle byte", and S2 replaced it.
     - ``+test=resets`` (each reset alone, released in mid-report at each
       byte phase, then good reports)
   * - R6
     - medium
     - One probe and sync-count register served both slots. When slot *n* +
       1 was complete while slot *n* drained, its probe word was fetched at
       relative cycle 256, and slot *n*'s last two vectors left with slot *n*
       + 1's probe elements and missing-line zeroing.
     - The reader copies a slot's fields (sync count, missing lines, band
       start, decimation) when it takes the slot, and its probe word when
       that arrives. Each tone group takes its own copy and carries it with
       its vectors, which leave the staging with their full tag and probe
       elements.
     - ``read_pipeline.m`` (variants ``shared_tag`` and ``shared_probe``;
       every vector's tag, probe elements and flags against its own slot);
       ``+test=slots`` (back-to-back slots with different probe elements and
       missing lines)
   * - R7
     - medium
     - The kit's 256x128 model ORs each write into the old word, and the
       128x64 has no model. Slot reuse and a rewrite after a CRC error read
       back old OR new.
     - Each SRAM wrapper comes with the project's own model (plain write,
       read data for one cycle, unknown otherwise), which the sign-off
       configuration names.
     - ``+test=slots`` (slot reuse); ``+test=errors`` (rewrite after a CRC
       error); the bench on the netlists in sign-off
   * - R8
     - medium
     - Tones left the staging only while a stall flag, the ready flop one
       cycle late, was low. With ready low for one cycle just after a slot's
       first B read, tone 0 left while the ready flop was low, the stall
       flag then held the staging while the output register took tone 0,
       and tone 1 followed a cycle late. The stream had a gap in a cycle
       whose ready two cycles earlier was high, against the port's rate
       rule. The bench's stalls run stopped on it.
     - The stall flag is gone. A tone leaves whenever the vector and skid
       registers are not both full, judged from their own valid flags,
       whatever ready does. Both fill during a stall, so when ready returns
       a vector is waiting for each of the next two cycles.
     - ``read_pipeline.m`` (rate invariant, variant ``stall_flag``);
       ``+test=stalls`` (no gap inside a slot while ready was high two
       cycles before)
   * - S1
     - high
     - After one line falls silent the base never catches up. With timeout 3
       and base 100, counts 102 and 103 are dropped as early while 100 and
       101 wait. The base then advances one count per three superframes.
     - An early report skips empty oldest window positions at once. The skip
       is tentative and is committed only when that report passes its CRC
       and length checks.
     - ``slot_tracker.m`` (variants ``no_early_skip`` and
       ``skip_at_once``); ``+test=window``; ``+test=timeout``
   * - S2
     - high
     - After a reset in mid-traffic the lanes can align on different
       reports. Lane 1 lags by 4 ns, both lanes leave reset at 3 ns, and
       lane 0 misses the gap. A false idle bit also puts a lane out of step.
     - Every lane discards bytes until all four have seen eight idle bytes
       together. The sender inserts 16 idle bytes once per sync symbol.
     - ``+test=lanes`` (the case above, a false idle bit);
       ``+test=resets``
   * - S3
     - high
     - A late report enters a timed-out slot while it drains, and old samples
       leave under a new count.
     - A timed-out slot is closed and later reports for it are dropped as
       late. A report open in it is aborted, with its writes and its
       completion, before the reader starts.
     - ``slot_tracker.m`` (variants ``late_accepted`` and ``no_abort``);
       ``+test=timeout``
   * - S4
     - medium
     - ``rst_lane_n`` was asserted asynchronously into running core logic.
     - A two-flop synchronizer on both edges brings it into ``clk_core``.
       Its delay is counted in the minimum reset length.
     - ``+test=resets``; ``+test=reset_min +seed=1``
   * - S5
     - medium
     - Changing band start, decimation or tone count while slots are in
       flight mis-tags vectors.
     - The three values are copied into the slot at reservation. Later
       reports are checked against the copy, and tags are formed from it.
     - ``+test=registers``; ``+test=slots``
   * - E1
     - medium
     - A report that ``rst_lane_n`` closed in the cycle right after its
       header word 1 reached the parser was counted nowhere: the slot tracker
       discarded the header that it was comparing, its answer came as a
       refusal, and the parser's end was never armed. The specification
       counts such a report under counter 8.
     - The parser counts it as a fragment on ``end_short``, as it did a reset
       one cycle earlier (commit 5ef762a). No register was added.
     - ``+test=resets,lane_reset_header``
   * - G1
     - high
     - The grade's first limits gave the engine port 65% of 800 ps (520 ps).
       The engine's 612 ps are wire across the vectoring array and the
       engine's own flops, which do not speed up with the clock. At 612 ps
       only 160 ps are left from ``vec_ready`` to the ready flop, where
       release 1.1 needed 239.6 ps (117 ps of it two hold buffers), and
       ``vec_valid`` needed 162.1 ps from clock to pin.
     - Both grades keep 612 ps of input and output delay on ``vec_`` as an
       absolute figure. The ready flop gets its own clock buffer on a
       free-running tree net chosen for setup at SS and hold at FF, so that
       its D path carries no hold cell; the flop and its reset gate are
       SLVT, next to the port buffer. The output flops stay at their pins.
     - sign-off of ``esc_1250``: setup and hold on ``vec_ready`` and on
       every ``vec_`` output at SS, TT and FF
   * - G2
     - medium
     - ``lane_reset_header`` derives the lane half period from the core
       period (17/16 of it). At ``+period_ns=0.8`` it drives the lanes at
       588 MHz, outside the statement, and never reaches the grade's ratio
       of 4 lane bytes to 5 core cycles. The run would still pass, so E1
       would look covered at the grade.
     - Release 1.2.1: the lanes keep 1 ns a byte and are locked to the core
       at the nearest whole ratio (4 bytes to 5 cycles at 800 ps), and the
       sweep is repeated at the four phases that this ratio gives, with
       reset steps of 0.2 ns. Every run of ``esc_1250`` runs at 800 ps. The
       parser without the E1 fix fails the sweep at both clocks
       (``make bench-cases``).
     - ``+test=resets,lane_reset_header`` at 800 ps under ``esc_1250`` and
       at 941.176 ps under ``esc``; passed in run g07
   * - G3
     - medium
     - The constraints derated the SRAMs' delays by 10% but not their setup
       and hold checks. At 800 ps the SRAM inputs are the critical class,
       and ``g_bank[0]`` ``addr_in[3]`` goes from +0.6 ps to -4.4 ps once
       its setup check carries the derate.
     - The 10% for the typical-only views covers the SRAMs' setup (late)
       and hold (early) checks as well, in the constraints of both grades
       and of shift mode.
     - sign-off of ``esc`` and ``esc_1250``, with the derated checks
   * - G4
     - medium
     - The outline is sized from the synthesized netlist at 52%, with 6.1 um2
       of cell area to spare under the die goal of 34,300 um2. A synthesis
       at 800 ps that adds 0.1% of cell area moves the die to 34,337 um2.
     - Synthesis keeps release 1.1's constraints at the statement's clock,
       so the netlist (checked by ``make synth-check``), the outline and the
       52% start stay release 1.1's. The grade is closed in placement, the
       clock tree and repair.
     - sign-off goal ``die_area_um2``; ``make check-layout``
   * - G5
     - low
     - The plan gave 16.6 cycles of latency at 800 ps. With the CRC word on
       a falling edge the lane step takes 3.0 ns, or 3.75 cycles, so the
       total is 16.5 to 17.8 cycles.
     - The plan gives 16.5 to 17.8 cycles.
     - ``+test=workload`` at ``+period_ns=0.8``

   * - P1
     - high
     - The clock gate wrapper is an ICGx1. Put in place of the buffer beside
       an SRAM clock pin, it drives the 25 fF pin with about 141 ps of delay
       and 290 ps of slew at SS, against 60 ps allowed at every clock pin;
       keeping the 50 ps lead would then need a tap near the clock entry
       that the north banks cannot reach.
     - The gate sits on the tap net, beside the pin buffer, which stays
       between gate and pin. The tree stage chooses each gate's tap, with
       an optional delay buffer, by the arrival at the pin through both.
       Release 1.3's layout (run l04): lead 38.2 to 56.0 ps at SS and 24.9
       to 37.7 ps at FF, pin slew 37.1 to 38.1 ps at SS.
     - ``make clock-targets`` (each SRAM pin's lead and slew at SS and FF,
       core skew); sign-off clocks and electrical under both
       configurations (run l04)
   * - P2
     - high
     - The access enable misses the gate's latch at 800 ps, and a registered
       copy made one cycle earlier cannot see ``vec_ready``. Ready low at
       the pin in t-2 and high in t-1: ready_q rises in t and a waiting
       group is read in t, the copy kept the gate shut, ``rd_out`` keeps
       the bank's previous word, and eight lines of the vector carry
       another group's samples; under half-duty ready every read of the
       drain is lost.
     - One enable register per SRAM, loaded with a superset of the next
       cycle's access that leaves out ready and the resets (run l02).
       ``ce_in`` high implies the gate open in the same cycle.
     - read-pipeline model, invariant ``a bank is read or written only with
       its clock gate open`` and variant ``gate_waits_for_ready``; the
       wrapper assertions in every bench run (``+test=stalls``,
       ``+test=workload`` with half-duty ready); the SRAM models' access
       check in gate-level simulation; ``make bench-cases`` with
       ``tests/cases/sram_gate_waits_for_ready.patch``
   * - P3
     - high
     - Spare scan flops with every input tied: the scan swap stops on a cell
       with no twin, or, placed after it, the chain stitcher takes each tie
       cell as a clock root and runs out of chains; skipping them breaks
       the layout check's flop count, the equivalence and the structure
       check.
     - Spare cells are left out of release 1.3. A later release places
       them as clocked, scanned and stitched cells, with their area counted
       apart from the starting utilization.
     - not in this release
   * - P4
     - medium
     - The hold measures as first planned cannot reach 1,000 cells: the scan
       order already follows the tree (94 hop cells in release 1.1), the
       rise to 490 came with the ECO stage's 10 ps margin at 800 ps, the
       SRAM lead is pinned inside the 80 ps skew, and 490 + 582 + 248 =
       1,320 even with no output cell left.
     - A budget and a cause for each class: ``vec_`` outputs at most 100,
       scan hops at most 200, SRAM inputs and register paths no more than
       release 1.2's, 1,200 in all. The repairs before routing mend only
       ends that miss on estimates; the ECO margin is the measured gap
       between the flow's and the sign-off's hold on the sign-off's worst
       paths; the output flops' clock may be delayed within the tree's
       skew. Run l04: 10 on scan hops, 177 between registers, 104 on
       SRAM inputs, none on the outputs and 95 on the register port's
       inputs, 386 in all.
     - ``make cells`` (``flow/report_cells.tcl``) on the final layout; sign-off
       hold at FF under both configurations (run l04)
   * - P5
     - medium
     - The floorplan script sizes the outline from the netlist and steps one
       site and one row above 6.1 um2 more cell area; nine gates and nine
       enable registers add 5.6 um2 before any other logic, and a die of
       34,337 um2 fails the goal of 34,300.
     - The outline is release 1.1's as numbers (die 151.524 x 226.26 um,
       core 149.364 x 224.1 um); the floorplan stops if the starting
       utilization is not 52.0% or the core comes out another size. The
       new netlist starts at 52.009% (5,811.6 um2 of cells with flops at
       scan area).
     - sign-off goal ``die_area_um2``; ``make check-layout`` (utilization and
       aspect)

   * - M1
     - medium
     - One spare flop per lane strip. A metal-only fix that brings a control from ``clk_core`` or
       ``cfg_clk`` into a lane needs a two-flop synchronizer on that lane's clock, whose first
       stage may feed only the second and may not end a chain, and one flop cannot form it.
     - Each lane strip has one cluster with two flops side by side on its lane clock, and the
       register port region one on ``cfg_clk``. No chain ends on a spare pair's first flop.
       Spares are rising-edge flops, and the integration notes say that a falling-edge register
       needs a base change.
     - ``make spares`` (flops per domain, no first flop at a chain's end); ``make scan-shift``;
       ``make check-layout`` (chain ends); run m01
   * - M2
     - medium
     - The plan had the lane spread and insertion count the spare lane flops. The lane trees come
       from the lane clock step, a spare hangs on the FIFO branch, and the clock-target check
       finds the capture flops from the data pins (exactly 18), so it would either leave the
       spare out or compare another branch than the statement's spread across the capture flops.
     - Lane insertion, spread and mismatch stay over the 18 capture flops. Each spare lane flop's
       arrival, slew and hold are reported beside them, and the check cannot pass without a pair
       on every lane.
     - ``make clock-targets`` at SS and FF, and its bad input without lane 0's second spare
       flop; run m01
   * - M3
     - medium
     - Only the revision tie cells were kept. Synthesis can fold the constant ``ID`` bits into
       the register read multiplexer and leave the selected tie driving nothing, and the layout's
       repair merged four tie-lows into one in a first layout. A later metal swap then changes
       nothing, while every equivalence and bench check still passes since the function is the
       same.
     - The selected ties' nets are kept as well as the cells, from the spares stage on. A check
       of the final netlist traces each ``ID`` revision bit of ``cfg_rdata`` back to its tie, and
       a gate-level read of ``ID`` must return the other revision with one pair swapped.
     - ``make revision`` (trace, folded and swapped bad inputs, gate-level reads 0x45534301 and
       0x45534300); ``make revision-pairs``
   * - M4
     - medium
     - Notes for a metal-only change that named only the sign-off's checks. The router also moves
       neighbouring wires and clock trunks, and the sign-off's frozen comparison checks the tree's
       cells, places and sinks, not its wires. A fix in the west strip can reroute lane clock or
       lane data wires, which only the project's clock-target check measures.
     - The integration notes name the project's own checks (``make clock-targets``, scan shift,
       equivalence, four-state layout, ``make spares``) beside the sign-off's, and have a metal
       change routed with the untouched nets held.
     - integration notes, section Metal-only changes; a later metal-only release
   * - M5
     - low
     - The scan ordering step destroys every buffer, delay cell or inverter whose output net has
       no load, and its destroy ignores dont_touch and fixed placement. Spare outputs on nets of
       their own would lose each cluster's strong buffer and inverters before routing.
     - Spare gate outputs get no net. ``make spares`` counts each cell type of each cluster on
       the final layout against the spares stage's manifest.
     - ``make spares`` on the final layout (72 of 72 clusters complete, run m01) and its bad
       input without one gate
   * - M6
     - medium
     - Without a field that metal can change, a release made by a metal-only change reads the same
       ``ID`` as its base, so software and test cannot tell the two apart. This needs an RTL
       change after the freeze.
     - ``ID`` bits 7:0 come from eight tie pairs in ``cell_revision``, 0x01 in this release, so
       ``ID`` stays 0x45534301. Nothing else in the RTL changed. The specification (Registers)
       and the interface specification describe the field.
     - ``make revision``; ``+test=registers`` (``ID`` read); ``make equiv`` on the synthesized
       and final netlists; the sign-off's equiv and rtl checks
   * - T1
     - high
     - The nearest spare cluster whose clock arrival keeps hold, ``spare_04`` at 14.7 um from the
       sampled strobe's register, has its flops on ``cfg_clk``. Hold from ``clk_core`` to
       ``cfg_clk`` is cut, so the hold test passes on nothing, and the delayed strobe would be
       taken on a 10 ns clock: a one-cycle strobe mostly missed, a held level counted up to about
       11 times, and the crossing and clock checks failing.
     - Only spare flops on the free-running ``clk_core`` tree, with the register's own clock root,
       are candidates, nearest by their own place; hold into the chosen flop is still read.
     - patch stage log (``spare_17_flop0``, 13.0 um, 134 candidates on ``clk_core``; hold 62.6 ps
       at FF before routing); sign-off crossings, clocks and equiv under ``esc_eco`` and
       ``esc_eco_1250`` (run n01)
   * - T2
     - medium
     - The flops have only a QN output. The sampled strobe's register drives the inverted strobe to
       an inverter, an OR gate and the next chain flop's scan input. Moving every load of that
       net to the rise breaks shift through the chain, and a spare D taken from it holds the
       complement of the RTL register.
     - The spare's D takes the true strobe at the inverter's output. The true strobe's loads move
       to the rise and the OR gate to its complement; the inverter and the scan input stay.
     - ``make scan-shift`` and ``make xprop-layout`` on the patched layout (ECO=1); sign-off equiv
       and rtl under ``esc_eco``; ``eco/strobe_rise.txt`` (pins moved)
   * - T3
     - medium
     - A mask comparison of shape lists fails every correct change on M1: each signal via to a
       cell pin has an M1 enclosure inside the pin's M1 shape, and the patch adds and removes such
       vias, while the M1 mask does not change. The sign-off's frozen layer comparison counts them
       the same way.
     - Layers are compared by the XOR of their merged geometry, failing on any change outside M2
       to M7 and V1 to V7. The frozen M1 comparison excepts the nine rewired nets, with that
       reason.
     - ``make masks`` (M2 to M6 and V1 to V5 differ; its M1 and moved-cell bad inputs fail); sign-off
       frozen under ``esc_eco``
   * - T4
     - medium
     - The plan kept the new RTL in the tree and edited the bench in place, against the rule for
       an ECO. Release 1.4 could then no longer be signed off from the tree, the synthesis
       checksum check fails, and the project's faults run on the base layout, where one fails for
       the wrong reason.
     - ``rtl/``, ``tb/``, ``model/`` and the base scripts stay at release 1.4; patches in ``eco/``
       go to a copy; configurations ``esc_eco`` and ``esc_eco_1250`` with the same limits, a
       frozen table and the release's goals; faults and own checks run on the patched layout.
     - ``make release-1.4-check`` (netlist and final DEF checksums); sign-off under all four
       configurations (runs n01, n02)
   * - T5
     - low
     - The spares stage sets ``dont_touch`` on every spare gate, tie, tie-low net and revision tie
       and on the selected revision nets. The database refuses to connect or disconnect their pins,
       so the patch stops at its first edit.
     - ``dont_touch`` is cleared on exactly the cells and nets that are rewired and set again
       afterwards.
     - patch stage log; ``make spares`` on the patched layout with the used cells listed
   * - U1
     - high
     - The plan kept the spare clock gates from repair and removal before the tree, as release
       1.4 keeps its spare gates. The tree builder stops at such a sink, so each gate would drive
       its region's 16 to 48 spare clock pins (up to 22 fF and several hundred um of wire) with
       no buffer. An ``ICGx1`` at SS gives 70 ps of output slew at 5.76 fF and 136 ps at 11.5 fF,
       so the 60 ps slew check fails in nearly every region, and the spread along the bare nets
       eats the 80 ps skew. The timer must also still see the gated spares clocked in ``func``.
     - The gates stay free and connected while the tree builder runs, so it builds a buffered
       subtree below each gate, and each gate drives one buffer. The gate's input then moves to
       its tap, counting the gate's and the subtree's delay, with no spare later than the latest
       core register, and only then is the gate ``dont_touch``. The functional constraints hold
       each gate's enable at 1 by case analysis, since with the tie alone release 1.4's tree read
       the flops unclocked.
     - ``make clock-targets`` (slew at every tree pin, skew with the spares) and its bad input;
       run q01's placed layout (no unclocked register, all 138 ``clk_core`` spare flop clock pins
       on ``clk_core``); ``make spares`` (each gate, its tie pair and its flops) and its bad
       inputs; sign-off timing in both modes (runs q01, q03). The shift constraints hold the
       enables at 1 too, since the sign-off's timer otherwise took the gates for stopped there
       and left ``scan_out[15]`` unconstrained, and the sign-off's equivalence compares with
       them held at 1 (run q01)
   * - U2
     - high
     - A far SRAM gate tap was to be mended with a buffer of its own from the tap, beside the
       gate. The buffer's input pin (0.54 fF) then carries the whole 130 um wire (about 2.5 kOhm
       and 19 to 25 fF) and still reads 64 to 66 ps at SS, which both the every-pin check and the
       constraints' clock-path limit judge. The flow's delay buffer 5 um from the SRAM pin fails
       in the same way.
     - A long clock wire is driven from a buffer at its source end, beside the tap's driver, with
       a repeater half way where the estimated slew at the far end is over 45 ps at SS, and the
       tap choice counts their delay. The delay buffer beside the gate is gone. The same rule
       serves the spare gates' taps, lane 0's remote FIFO branch and the scan clock to the core
       clock multiplexer.
     - ``make clock-targets`` at SS in both modes, every pin of the SRAM and spare gate branches;
       its bad input, an SRAM gate's input put back on its far tap's wire (run q01)
   * - U3
     - medium
     - With release 1.5's bench locked at ``tb/esc_tb.sv``, the lock check fails in any checkout
       of release 1.5's or 1.4's commit, where that path still holds release 1.2.1's bench, so
       the promise to sign release 1.5 off from its commit after release 1.6 could not be kept
       from this tree.
     - Older releases are rebuilt from their commits and checked against their final DEF
       checksums, and are not signed off from the release 1.6 tree. A sign-off of an older commit
       runs beside the lock as it stood for that release.
     - ``make release-1.5`` (626bdb5f...) and ``make release-1.4`` (e6f4a89b...) in runs q02 and q03
   * - U4
     - medium
     - A lead window of 45 to 60 ps does not fit the 80 ps skew, which counts the SRAM clock
       pins. With the latest sink 18.6 ps behind the median register (release 1.4), an SRAM may
       lead by at most 61.4 ps, and a lead measured against a bank's own median register moves
       the reference.
     - The lead is measured against the core's median register, as ``make clock-targets`` does,
       within 45 to 55 ps at SS, and the spare subtrees arrive no later than the latest
       functional register.
     - ``make clock-targets``, lead per SRAM and core skew at SS and FF (run q01: 48.9 to 51.3
       ps at the tree stage on estimates, up to 59.4 ps after routing, 46.5 to 52.7 ps once the
       lead step after routing resized four buffers; core skew 69.9 ps)
   * - U5
     - low
     - Moving the model as signed off leaves its ``ID`` at 0x45534302 while the RTL reads
       0x45534303. The locked bench compares every ``ID`` read with the model, so the
       ``registers`` and ``resets`` runs fail.
     - The RTL's and the model's ``ID`` move to 0x45534303 in one commit (e2ad6c3), and the
       locked bench is unchanged.
     - ``+test=registers`` and ``+test=resets``; ``make revision`` at 0x03 with its bad input
   * - W1
     - high
     - The static drop is judged from supply bumps at fixed points on the tall layout's M9 straps
       (135 a rail, x 10.5 to 148.2 um, y 12 to 225 um), which ``esc`` and ``esc_1250`` include.
       On the wide die (226.3 x 151.5 um) 45 a rail fall off the die and none stands over the
       east 77 um, which holds pair 3, half of pair 2 and the output strip, so the distance to a
       rail's nearest bump about doubles. The drop is sensitive to the feed: release 1.0's grid
       read 3.45% with the M8 and M9 straps 21.6 um apart and 1.37% at 5.4 um under the same
       bumps.
     - The wide configurations take their own bump map: the 40 um checkerboard from (20, 20) um
       over the wide core, each point on an M9 strap of its rail, written by
       ``flow/bump_map.py`` from the wide layout. The tall list moved unchanged into a file of
       its own.
     - sign-off ``ir`` under ``esc_wide`` and ``esc_wide_1250`` (run w04: 0.68% and 0.79% on the
       worst rail); ``make bump-check`` on both layouts, and its bad input, a VDD point moved onto
       the VSS strap beside it
   * - W2
     - medium
     - Four pairs take 189.8 um of the 224.1 um core, leaving 34.3 um for both strips, so release
       1.6's 14 um channel between the pair columns no longer fits, and the middle of the row is
       the seam between banks 3 and 4, the place that cost 149 ps on the reader's address path
       in release 1.1. Banks placed one by one on the 0.054 um site grid (16.72 um is 309.6
       sites) overlap by 0.034 um where two backs meet.
     - No channel between the middle pairs. The reader's address and control sit in the north
       band beside the middle of the row, on the banks' address, enable and clock pin side. Each
       macro is placed from the previous one's edge, rounded up to the next site. The first
       routed wide layout (run w02) showed that backs 0.020 um apart break M4's 0.072 um spacing
       between wide shapes (the banks' M1 to M4 obstructions), so backs stand at least 0.072 um
       apart: 0.074 um, a pair every 880 sites. The strips' widths are derived from the rest,
       with the 16 um lane fences in the west strip.
     - placed timing at 800 ps on the reader's address path (``make place``: +88.9 ps in run w01,
       +129.4 ps in run w04);
       ``make check-layout`` (macro overlap, site grid and back spacing) and its bad input, bank 4
       two sites west; the router's spacing check on the routed layout
   * - W3
     - medium
     - At about 0.25 um the 570 east pins span 142.5 um about the edge's middle and reach down
       to y 4.6 um, past the probe SRAM that the floorplan puts flush with the east core edge in
       the south band (y 2.2 to 23.8 um). 81 pins would face a macro that blocks M1 to M4 at the
       edge, and their output flops would sit at least 18 um from them, in the path class that
       kept the least setup slack at 800 ps.
     - The probe SRAM leaves the south-east corner for the north band, 8 um east of the middle
       of the row with its pins facing the reader's probe registers there. No east pin faces a
       macro, and the layout check fails if one does.
     - ``make check-layout`` and its bad input, the probe SRAM flush with the east edge in the
       south band (77 pins face it); setup at 800 ps on the ``vec_`` outputs (+21.5 ps placed in
       run w01, +50.4 ps at sign-off in run w04)
   * - W4
     - medium
     - Comparing only the tall floorplan's DEF with release 1.6's misses a shift in the pin,
       power grid, spare or clock scripts, which shows only in the final DEF after routing,
       extraction and the ECO stage, and never in CI. The spare stage took the spare regions'
       bounds as the nominal strips (34 and 18 um) while the floorplan derives the strips'
       widths (26.47 and 14.01 um) under the same names, so one "strip" figure in an outline file
       would move the tall spare regions and regroup its spare clock gates while its floorplan
       DEF stays the same.
     - ``make stage-table`` builds release 1.6's commit and records its DEF checksum at every
       stage, and ``make stage-compare`` holds each tall stage to it, in CI through scan
       stitching and in the release run through the final DEF. The outline files keep the spare
       regions' bounds (``spare_west_strip`` and the like) apart from the strip shares that the
       floorplan derives its widths from.
     - ``make stage-compare`` (14 stages, final 258d49a1...) and its bad input, bank 0 one site
       east in the floorplan; CI step ``stages``
   * - W5
     - low
     - The interface said that a new base layout, a new mask set, takes a new revision so that
       software can tell releases apart, but the wide layout reads 0x03 like release 1.6, and a
       later metal-only change on each layout would take 0x04 for two different fixes.
     - The revision names the block's function as software sees it. Both layouts read 0x03 since
       they are one netlist, the chip tells them apart by its own identification, and a later
       change on either layout takes the next free value in the revision table. The interface's
       rule and table say so.
     - ``make revision`` at 0x03 on both final netlists; the interface specification, section
       Identification
   * - X1
     - high
     - Lane skew that changes between reports: an early lane's lead stays in its FIFO after the
       report, since the core took at most one byte per lane per cycle, idle bytes included. A
       lane that led one report and lags the next falls behind by both, the others wait, and
       within a few reports a FIFO fills, alignment errors cut reports, the discard state misses
       windows of eight common idle bytes, and latency passes 20 cycles (lanes 2.5 to 3 ns apart
       with the set behind flipping each report).
     - The receivers load whole pairs into a two-byte head register and the deskew drops idle
       bytes two a cycle outside a report; a report never starts in the cycle after the one
       before ended. Deskew derives every budget for a skew that changes between reports and
       says what counts as an alignment error.
     - ``+test=errors,skew_swing``; ``make bench-cases`` with release 1.7's receivers and deskew
   * - X2
     - high
     - A last tone group that ends beyond the payload was completed by a flush of one zero word a
       cycle, so the slot's hand-over waited up to three cycles more and the latency reached 20.1
       cycles at 941.176 ps (20.5 at 800 ps) with 9 tones at widths 13 to 16.
     - The unpacker takes the last word and the missing zero words in one step; where the last
       word completes two groups, the last write follows one cycle later.
     - ``+test=slots,partial_group``; ``make bench-cases`` with release 1.7's unpacker
   * - X3
     - medium
     - A ``SWAP`` arm written in the hand-over's cycle was cleared by the registered swap done
       of the swap that had used the previous arm, so ``SWAP[16]`` read 0 and later slots kept
       the old table.
     - The register file lets the swap clear only an arm not written in that cycle.
     - ``+test=probe,swap_handover``; ``make bench-cases`` with the arm cleared
   * - X4
     - medium
     - The parser judged a report's end a cycle before the tracker saw it, so a timeout or resync
       in that cycle aborted the report and the end still counted: one report under two
       counters, and a good report lost.
     - The parser judges the end in the CRC word's cycle and registers it, and the tracker counts
       an end's error only for an open report.
     - ``+test=timeout,strobe,end_timeout``; ``make bench-cases`` with the end counted after its
       abort
   * - X5
     - medium
     - The tracker closed a strobe's second expired slot a cycle after the first, so a resync,
       a ``STATUS`` read or a counter clear in between saw half a strobe, and a resync lost the
       second slot.
     - Both timeouts of a strobe take effect in one cycle, and counter 11 counts both in one
       step. Same-cycle order says what a resync, read or clear that meets them sees.
     - ``+test=window,strobe_resync``; ``make bench-cases`` with the timeouts a cycle apart
   * - X6
     - high
     - The core reset's asynchronous assertion reached the enables, addresses and write data of
       all nine SRAMs through combinational terms, so a reset that fell during the reader's
       probe fetch could move pins inside the macros' window and corrupt probe words that must
       survive it.
     - The core's reset synchronizer clears only its first flop from the pin, so the core reset
       asserts at a ``clk_core`` edge. Resets states the crossing and its reason.
     - ``+test=reset_min,reset_fetch`` with the SRAM models' check of pin changes between clock
       edges; ``make bench-cases`` with the synchronizer cleared from the pin
   * - X7
     - low
     - Latency named two cases that add a cycle and missed a third: a report of four words
       (width 4, 4 tones) has its end judged only when its length is known, four cycles after
       header word 1, so the slot completes in cycle 4 and ``vec_valid`` rises in cycle 10.
     - Latency lists the three cases and shows that at most two add up (19.2 cycles at worst).
     - none that measures a four-word report's latency alone; ``+test=workload`` and the seed
       sweep (17 and 18 cycles)
   * - X8
     - low
     - Resets said that the core reset synchronizer's second flop, the only one that samples the
       asynchronous assertion, has a whole timed cycle to settle. Its output reaches the probe
       SRAM's enable and write enable through ``cfg_access``, so it has only that path's slack.
     - Resets states the slack as the settling time and the risk, a probe word that software
       writes as the reset falls. No third flop was added.
     - not simulated; listed in the README's open items

The scan ports are not timed in the functional mode from release 1.3 on
(plan item 5), an exception inside ``clk_core`` that rests on a proof: with
``scan_en`` and ``test_mode`` at 0, no register's next state and no output
other than ``scan_out`` depends on ``scan_in``. Two proofs give it. The
project's equivalence check (``make equiv`` on the final stage, part of
``make signoff``) proves the final netlist equal to the RTL under those
values, with registers free: all 603 outputs other than ``scan_out`` and
all 1,186 macro inputs, no compare point open. The sign-off's ``equiv``
check proves each of the final netlist's 11,297 register next states equal
to the synthesized netlist's under the same values, and in the synthesized
netlist ``scan_in`` drives nothing. The sign-off's ``rtl`` check, which
compares the synthesized netlist with the RTL, leaves 25 registers of the
parser's CRC on 64 random runs of 20,000 cycles; the claim about
``scan_in`` does not rest on it, since the ``equiv`` check covers those
registers in full and the project's proof covers every output they reach.
Into the lane and register port clocks, where four chains and the register
port's chain start, ``scan_in`` keeps the scan clock's period as the bound
of its crossing, since the sign-off requires a bound on every crossing.

The first review also recomputed these budgets and found them sound: the
latency (16.2 to 17.2 cycles against 20), the lane FIFO depth against 4 ns of
skew, the bank bandwidth (at most one write in six cycles per bank against
two free cycles in four), the slot capacity at a half-duty drain, the
transpose order and port widths, the outline (154 x 230 um at 52%), the
channel fill (43% at two write-buffer entries, 65% at four), the path from the
SRAM into the staging, and the lane capture window (about 40 ps left at SS
and FF). The east edge needed a denser pin plan than first written: 570 pins
at 0.4 um took 228 of the 230 um, and they now alternate M4 and M6 at 0.288
um, about 165 um.

The review for the 1.25 GHz grade also checked these and found them sound: the
SRAM-to-staging reads (at least 491 ps left with the derate), the SRAMs'
minimum period and pulse widths, the lane FIFO crossing at an 800 ps bound (at
least +495 ps either way), the register handshake and the minimum reset
lengths, ``sf_strobe`` at 45% of 800 ps, the scan ports in functional mode, the
grade's SRAM powers and drop, ingress against capacity (32 against 40 Gb/s),
and one layout signed off under both configurations.

The review for release 1.6 also checked these and found them sound. The plan's base figures
held: the final DEF checksums, 67 ps at the SRAM gate inputs, bank 4's 35.7 ps lead, the 0.2 and
0.4 mW of the spare flops' pins and branches, and the power targets as 1.01 times release 1.3's.
Gating the spare flops' clock pins alone saves about 0.22 mW at 800 ps and 0.18 mW at 941.176 ps
against 0.13 and 0.11 mW needed, and the sign-off sees it, since it counts clock-pin activity from
the gate-level run. The outline and the 52.0% start leave room for a few gates. ``scan_en`` as the
gates' test enable opens them in ``shift``, and leaving the lane and ``cfg_clk`` spares ungated
keeps the lane matching. The sign-off's fault patches still apply once release 1.5's change is in
``rtl/``, and the revision check's bad input derives its value from the revision.

Run l02: a clock gate on each SRAM, on the RTL
==============================================

Cause and fix
-------------

Run l01 put 25.7 of the 35.0 mW that the cells' views give at 941.176 ps in the SRAMs' clock
pins, charged on every edge, while a bank is accessed in about 5% of the cycles. Each of the nine
SRAMs now has a clock gate of its own (``u_sram_clock_gate`` in ``sram_256x128`` and in
``probe_table``, the ICG wrapper ``cell_clock_gate`` with its test enable on ``scan_en``). Its
enable is one register per SRAM, loaded with a superset of the next cycle's access:

* bank *b*: the reader's next read wanted (read active and room for it, or a slot offered by the
  tracker), or a word left in the write buffer next cycle, or the unpacker's next write for bank
  *b*;
* probe SRAM: the next read wanted of group 0's low half (or a slot offered), or a register
  request that will not be busy next cycle.

The terms come from the next-state logic of the reader, the write buffers, the unpacker, the
tracker and the register file, which now drive their registers through explicit next-state wires
with the same function. The enable leaves out ``vec_ready`` and the resets (design review row
P2): the ready flop's next value arrives too late for a register one cycle ahead, and a gate that
waited for ready would stay shut for the first read after a stall. ``ce_in``, the bank schedule,
the slot latency, the ports and the registers are unchanged. Synthesis at the statement's clock
adds 9 registers and 14.7 um2 (16,326.4 to 16,341.1 um2 with the macros, from the synthesis
report); the floorplan counts 5,811.6 um2 of cells with flops at scan area, a start of 52.009%.

Checks
------

* Each wrapper asserts, at the falling clock edge out of reset, that ``ce`` high finds the gate's
  enable or ``scan_en`` high. It runs in every RTL bench run.
* The SRAM simulation models (``sim/``) sample ``ce_in`` in the middle of each cycle in which it
  is high and report an access that meets no clock edge within one core period (from
  ``+period_ns``); read data turns unknown 1.5 periods after its edge unless another edge came.
  These run in the gate-level simulations too, where no RTL wrapper is left. Both are armed at
  the macro's first clock edge, so random start states do not fire them.
* The read-pipeline model has a registered write per bank, a gate register per bank and one for
  the probe SRAM, and the invariants that a bank (and the probe SRAM) is read or written only with
  its gate open, over every ready pattern. ``make model``: 25 passed, 0 failed; ``read_pipeline``
  explores 380,240 states in about 12 s. Its new variant ``NAIVE_GATE_WAITS_FOR_READY`` fails with
  ``invariant "a bank is read or written only with its clock gate open" failed``, after a slot is
  offered while ready is low and ready then rises.
* Bad input: ``tests/cases/sram_gate_waits_for_ready.patch`` (the banks' read term waits for the
  ready flop). ``make bench-cases`` runs ``+test=stalls`` on the RTL and on the patched copy at
  0.94118 and 0.8 ns; the clean run passes and the patched one fails with
  ``ce_in high at 3806.400 ns met no clock edge within one period (0.800 ns)`` (710 assertion
  failures and 248 bench errors at 0.8 ns, the vectors' data unknown).

Bench results
-------------

All twelve runs of ``design.json`` at 0.94118 ns and of ``design_1250.json`` at 0.8 ns pass in
the simulator and in Verilator, on release 1.2.1's RTL and on the new RTL, with the same
``FIGURE slot_latency_cycles`` of 17 at both periods; the logs match line for line apart from
timing lines. The twelve runs take 30.4 s of CPU at 941.176 ps against 26.5 s before, for the
models' checks.

Duty in the workload run, counted in cycles out of reset by a monitor bound beside the bench
(not committed):

.. list-table::
   :header-rows: 1

   * - SRAM
     - 941.176 ps: ``ce`` / gate open
     - 800 ps: ``ce`` / gate open
   * - each bank
     - 5.16% / 6.40 to 6.41%
     - 4.40% / 5.45 to 5.50%
   * - probe
     - 8 / 8 cycles
     - 8 / 9 cycles

Every cycle in which a bank's gate opens without an access is one in which a read was wanted
while the ready flop was low, in the half-duty drains: the price of leaving ready out.

What was not checked, and weaknesses
------------------------------------

* The model proves the rule for an enable computed from the model's own next state; that the
  RTL's next-state wires match is left to the wrapper assertions in the bench runs.
* An offered slot opens the gates without the room check (one logic stage less on the
  tracker's hand-over); it costs at most one open cycle a slot and none in the workload.
* Built with ``--x-initial unique`` and run with a random reset value, Verilator can fire the
  wrapper assertion at time 0, before any rising edge (one of three seeds), because it turns
  the bench's initial ``clk_core = 0`` into a falling edge. The sign-off runs the RTL bench from
  zeros, and its gate-level runs have no wrapper; the simulator's random, all-ones and all-zeros
  starts never fire it.
* Without ``+period_ns`` (the four-state and scan shift runs) the models take the 10 ns scan
  clock, so their access check is looser there.

Runs l03 (t1 to t4): the layout with SRAM clock gates, and hold cells at their cause
====================================================================================

Cause
-----

Release 1.2 had 1,919 hold cells (release 1.1: 951). ``flow/report_cells.tcl`` on release
1.2's final layout, with the port class now split, gives 490 on scan hops, 248 between
registers, 582 on SRAM inputs, 504 on the ``vec_`` outputs and 95 on the register port's inputs.
By stage of that run: the repair after the tree put in 1,232 (137 scan hops, 205 register
paths, 475 SRAM inputs, 415 on ports), global routing about 470 more after its setup repair at
800 ps resized 1,385 cells, and the ECO 220 (214 ends under 10 ps on the sign-off's SPEF).

The repairs after the tree and at global routing padded every end under 10 ps of hold at FF on
estimated wires. The ``vec_`` outputs have about 10 ps there (the tree stage's estimate gave a
median of 9.3 ps over the 569 outputs): a zero minimum output delay against the port reference,
the 8 ps hold uncertainty and the on-chip variation on a 170 ps insertion use up the flop's
clock-to-pin, so half the outputs took a cell at the first repair and most of the rest after
the setup repair at global routing. The same margin on estimates padded the scan hops, whose
Q-to-SI wires are short.

Fix
---

* The repairs after the tree and at global routing mend only ends that miss hold on their
  estimates (margin 0). The ECO stage repairs on the sign-off's extraction of the routed layout
  and takes its margin from the measured gap: it times the sign-off's worst hold paths of that
  layout (30 in ``func``, 5 in ``shift``, at FF and SS) again and rounds the largest gap between
  its slack and the sign-off's up to 0.5 ps (``eco/hold_gap.rpt``). Tried first on release 1.2's
  routed database: the gap was 4.2 ps (an SI pin at SS), the margin 4.5 ps, and the ECO put in 7
  hold cells for 4 ends instead of 220; its own timing then read +5.4 ps of hold.
* The output flops' clock: each of the nine ``vec_`` output gates may get a delay buffer on its
  clock input, of the size that gives the best of setup at SS and hold at FF over its outputs, as
  long as no flop is clocked later than the latest register (the core skew stays as the tree
  built it). ``cts/output_clocks.rpt`` lists each try.
* The hold uncertainty stays 8 ps; the SRAM lead stays about 50 ps inside the 80 ps core skew.

The SRAM clock gates of run l02 enter the tree stage as planned (design review P1): each gate
comes off the core clock while the tree is built, is then placed beside its macro's clock pin
with the pin buffer (BUFx6f) between gate and pin, and is hung on the free-running tree net below
the core clock multiplexer whose arrival, through gate and buffer, puts the pin about 50 ps ahead
of the median register. The first try (tree nets within 80 um only) left banks 4, 5 and 7 and
the probe SRAM 18 to 30 ps ahead and banks 0 to 3 58 to 66 ps ahead, because the gate and buffer
add about 62 ps and no net within reach arrives between 138 and 163 ps. Tree nets within 100 um
with an optional delay buffer (BUFx2 or BUFx4, SLVT or LVT) beside the gate, twelve candidates
tried with the estimated parasitics, brought them to 45 to 53 ps, but for one bank at 35 ps in
the run kept.

Runs
----

All at 8 threads, the flow from synthesis to the final layout in about 5 minutes.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL, tree
     - scan hop
     - register
     - SRAM inputs
     - ``vec_``
     - other ports
     - hold cells
     - placed cells
     - sign-off at 800 ps (slack)
   * - release 1.2 (g07)
     - 1.2.1
     - 490
     - 248
     - 582
     - 504
     - 95
     - 1,919
     - 33,256
     - +6.4 / +9.1 ps
   * - t1
     - first gate RTL, taps with delay buffers (3 sizes)
     - 13
     - 134
     - 610
     - 0
     - 94
     - 851
     - 32,355
     - +18.2 / +0.6 ps
   * - t2
     - same RTL, 5 sizes, 12 tries
     - 15
     - 132
     - 245
     - 0
     - 94
     - 486
     - 32,032
     - +19.8 / +1.6 ps
   * - t3
     - committed RTL (aac2d40), flow of a0fe33d
     - 12
     - 175
     - 122
     - 0
     - 95
     - 404
     - 31,895
     - +15.6 / +1.0 ps
   * - t4
     - t3 with scan_in's crossings bounded (3b44ee7)
     - 13
     - 181
     - 171
     - 0
     - 96
     - 461
     - 31,943
     - +16.3 / +3.6 ps
   * - l04
     - t4 with a buffer after the timeout clock gate (d3a025d)
     - 10
     - 177
     - 104
     - 0
     - 95
     - 386
     - 31,876
     - see run l04

Setup and hold are the sign-off's worst over SS, TT and FF and both modes (``--only
slack,clocks,electrical`` for t1 and t2, which also passed the clock and electrical checks; the
whole sign-off under both configurations for t3). The hold cells of t3 by stage: 194 after the
tree, 138 at global routing, 72 in the ECO (78 ends, margin 3.5 ps from a gap of 3.3 ps on an SI
pin in ``shift`` at FF). Those of t4: 194, 178 and 89 (margin 4.5 ps from a gap of 4.4 ps); of
l04: 193, 149 and 44 (margin 2.5 ps from a gap of 2.2 ps).

t3's whole sign-off passed every check under both configurations but ``constrained``: the false
path from ``scan_in`` also took away the bound of its crossings into ``lclk0`` to ``lclk3`` and
``cfg_clk``, where chains 0 to 3 and the register port's chain start (``clk_core to lclk0: no
bound on the paths to g_lane[0].u_lane_rx.fall_q[0]$_DFF_N_/SI``). In l04 ``scan_in`` is false
only into ``clk_core`` registers, and its crossings keep the scan clock's 10 ns as their bound.
The tree stage is unchanged by it; the repairs after it differ a little. t4's whole sign-off
passed under both configurations (30 and 28 checks), but ``make clock-targets`` read 62.1 ps of
clock pin slew at SS on ``u_reg_file.timeout[0]`` to ``[7]``, over the 60 ps that the tree must
meet at the slow corner (the sign-off holds it at TT, where it read 40.0 ps; release 1.2 had
57.1 ps at SS). Their clock gate, an ICGx1 with eight flops, drives them with no buffer. In l04 the
tree stage puts a BUFx4 after any clock gate whose loads are all registers and whose edge is slower
than 45 ps at SS on estimated wires; one gate qualified.

The SRAM input class moves most between runs (610, 245, 122, 171, 104): with margin 0 before routing, the
cells there follow how far each SRAM's lead lands from 50 ps at FF, and small changes of the
tree move it. The ``vec_`` outputs took no hold cell in any run. The output clock step delayed
5 of 9 gates in t1 and t2 and none in t3, t4 and l04, where every gate's worst output missed setup at SS on
estimated wires before repair (-7.0 ps) and a later clock would have been later than the latest
register (315.8 ps).

``make gds views`` in the working checkout rebuilt t3 to the same final DEF as the trial folder
(md5 ef217b97...), and l04 to that of a trial in a separate worktree (md5 4284d48d...). l04 is
the release layout (run l04).

Clock targets of l04
--------------------

``make clock-targets`` on the final layout with the views' SPEF:

.. code-block:: text

   core insertion (late)                  305.3     350.0  pass
   core skew (late, slow)                  70.9      80.0  pass
   core skew, registers alone              68.2         -  for information
   clock pin slew (worst)                  53.6      60.0  for information
       at scan_lockup_0/CLK                  (t4: 62.1 ps at u_reg_file.timeout[0]$_DFF_P_/CLK)

   SRAM clock pins at SS, lead on the median register (290.5 ps), pin slew
     g_bank[0..6]      lead 50.3 to 52.5 ps, slew 37.3 to 38.1 ps
     g_bank[7]         lead 38.2 ps, slew 37.2 ps
     u_probe_table     lead 56.0 ps, slew 37.1 ps
   SRAM clock pins at FF, lead on the median register (184.7 ps)
     g_bank[0..3] 36.9 to 37.7 ps, g_bank[4..6] 29.7 to 30.0 ps, g_bank[7] 24.9 ps, probe 34.6 ps;
     slew 19.7 to 20.6 ps

What failed or went unchecked
-----------------------------

* Bank 7's lead is 38.2 ps at SS (24.9 ps at FF), short of 50: the best of the twelve
  candidates tried for it left it 34.8 ps ahead on the tree stage's estimates. More tap and
  delay combinations were not tried. Its inputs took more hold cells; the class stays under
  release 1.2's count.
* The ECO's margin rests on the sign-off's 35 worst hold paths a corner; ends outside them are
  assumed to show no larger gap.
* The output clock step judges setup before the setup repair; it is kept, since it is what the
  plan asks, but it decided nothing in t3, t4 or l04.

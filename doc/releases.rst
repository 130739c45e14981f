========================
Cherrystone-ESC releases
========================

A release is one final layout, built by make from its commit and known by the md5 checksum of its
final DEF, or from release 1.7 on a pair of layouts of one netlist, one for each outline. From release 1.2 on, a new base layout is closed at 800 ps and signed off under ``esc``
(941.176 ps) and ``esc_1250`` (800 ps). A change on a released layout is signed off under
configurations of its own, with the same limits and a frozen comparison against the layout that
it started from. Each release has a release run, ``make signoff`` in a fresh clone of the release
commit with an empty build folder. Run names are those of the runs table.

.. list-table::
   :header-rows: 1
   :widths: 8 10 30 12 40

   * - Release
     - Commit
     - Final DEF md5
     - Runs
     - Change
   * - 1.8
     - 6f1434c
     - tall 74120796a1c86ed5ea45e193197dbafb, wide c6aa5010e05709e70b87bea4a30e1a34
     - x01 to x07
     - six repairs of the RTL, both layouts laid out again, revision 0x04
   * - 1.7
     - ddd0def
     - tall 258d49a158672a77917ab4bb23419288, wide e0d6219f041e5bca44d2d5d04aff92c2
     - w01 to w05
     - the same netlist in a second, wide outline (``esc_wide``, ``esc_wide_1250``) beside release
       1.6's tall layout, which is rebuilt exactly
   * - 1.6
     - 014bfa1
     - 258d49a158672a77917ab4bb23419288
     - q01 to q03
     - new base layout with release 1.5's function, spare clock gates, every clock-tree pin
       within 60 ps, SRAM leads of 45 to 55 ps, revision 0x03
   * - 1.5
     - 954c794
     - 626bdb5f1ae179a5c7e28ababd6a535c
     - n01, n02
     - strobe counted by its rising edge and revision 0x02, in metal on release 1.4
   * - 1.4
     - 83a0313
     - e6f4a89b62c413e1bc0dfd13be41f186
     - m01, m02
     - spare cells and a metal-programmable revision field
   * - 1.3
     - ccecf11
     - 841d51d4bd82735ecacdc6e172bedc7e
     - l01 to l05
     - a clock gate on each SRAM, hold cells at their cause
   * - 1.2.1
     - aa01f87
     - 4457a40e8fa6f49fdea712c143939fa7
     - g06, g07
     - release 1.2's layout with a bench that takes every clock from its own period
   * - 1.2
     - 6e5fd1a
     - 4457a40e8fa6f49fdea712c143939fa7
     - g01 to g05
     - the 1.25 GHz grade, one layout closed at 800 ps
   * - 1.1
     - d29b0dc
     - 04d0389aafbf94b83255f2d839d09143
     - e01 to e03
     - functional ECO on release 1.0's layout, the lane-reset counting fix
   * - 1.0
     - da8029e
     - d45c3d1bdabd4fb397d8d93d759a308d
     - p01 to s06
     - first layout

The older releases rebuild from their commits, each in a tree of its own under
``build/releases``, and each target checks the final DEF against the checksum above and fails on
a DEF with one component moved. ``make release-1.1`` builds releases 1.0 and 1.1,
``make release-1.2`` release 1.2.1 (whose DEF is release 1.2's), ``make release-1.3`` and
``make release-1.4`` one release each, and ``make release-1.5`` release 1.5 with release 1.4's DEF
checked on the way. None of them is part of ``make signoff``. A clone needs the release commits in
its history.

Release 1.8
-----------

Release 1.8 repairs six faults of release 1.7's RTL and lays the new netlist (md5 cbc4cd94...)
out again in both outlines, with the same floorplan, pin, grid, clock and spare scripts. Both
layouts are new mask sets with release 1.7's ports, outlines and supply grids, and ``ID`` reads
0x45534304 on both.

* The lane receivers drop idle bytes two a cycle outside a report, so that no lane FIFO backlog
  outlives the gap and every report may have its own skew within 4 ns.
* The unpacker completes a partial last tone group in one step, without a zero-word flush.
* A ``SWAP`` arm written in the cycle of the swap before it stays set.
* The parser judges a report's end in the cycle of its CRC word, and the tracker counts an end's
  error only for an open report, so an end and its slot's timeout count once.
* Both timeouts of one strobe take effect in one cycle.
* The core reset's assertion reaches the core at a ``clk_core`` edge, so that no SRAM pin moves
  between edges.
* Each repair has a test in the bench and a bad input that brings its fault back in ``make
  bench-cases``.
* The starting utilization is 52.14% (tall) and 52.16% (wide), held to the statement's whole
  percent, and the tall power goals are 45.12 and 52.04 mW, 2% over release 1.3's.
* Each layout's stages are held to a table of its own (``tests/stages_tall.md5``,
  ``tests/stages_wide.md5``).

Release 1.8 is commit 6f1434c, whose build inputs are those of fe86a36. Runs x01 to x06 built and
checked the repairs and the layouts in the working tree. Run x07 is
``make signoff`` with ``--record`` in a fresh clone of fe86a36 with an empty build folder,
which built and signed off both layouts and wrote the figures that ``record`` compares with.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Result in run x07
     - ``esc``
     - ``esc_1250``
     - ``esc_wide``
     - ``esc_wide_1250``
   * - sign-off with ``--record``
     - ``SIGNOFF PASS``, 30 passed (views 4 of 4, faults 8 of 8)
     - ``SIGNOFF PASS``, 28 passed
     - ``SIGNOFF PASS``, 30 passed (views 4 of 4, faults 8 of 8)
     - ``SIGNOFF PASS``, 28 passed
   * - power at TT on the workload (goal)
     - 45.05 mW (45.12)
     - 51.92 mW (52.04)
     - 44.64 mW (45.52)
     - 51.44 mW (52.51)
   * - setup / hold (ps)
     - +80.7 / +1.0
     - +22.2 / +1.0
     - +86.1 / +2.1
     - +10.5 / +2.1
   * - final DEF
     - 74120796..., all 14 stages equal to the table
     -
     - c6aa5010..., all 14 stages equal to the table
     -

Our own checks passed on both layouts with each bad input failing, the six new bench cases
included. ``record`` was not compared in run x07, which wrote the figures. On 05c8c2d, the
sign-off of ``esc`` with the release bars on the working tree's tall layout (the same final DEF)
gave ``SIGNOFF PASS``, 31 passed, with ``record`` 18 of 18; the other three
configurations were not run with the release bars. CI (``.ci/run``) passed 10 of 10 steps in a
fresh clone of 05c8c2d with an empty HOME in 26 minutes (27 minutes on 6e5cb84).

Release 1.7
-----------

Release 1.7 adds a derivative for a second chip floorplan: the same synthesized netlist (md5
a9d43a33...) laid out in a wide outline, 1.5:1 wider than tall, with every interface on the same
edge, closed at 800 ps and signed off under ``esc_wide`` (941.176 ps) and ``esc_wide_1250`` (800
ps). Release 1.6's tall layout stays exactly as it was and is signed off again under ``esc`` and
``esc_1250``. Function, registers and ``ID`` (0x45534303) do not change, and the lock keeps
release 1.5's bench.

* The figures that the floorplan, pin, lane fence and spare scripts take from the outline are in
  ``flow/outline/tall.tcl`` and ``flow/outline/wide.tcl``. ``make stage-table`` records release
  1.6's DEF checksum at every stage from its commit, and ``make stage-compare`` holds the tall
  build to it (CI through scan stitching, the release run through the final DEF).
* The wide floorplan has the eight banks in one row of four facing pairs, the reader's address and
  control in the north band above the middle seam, the probe SRAM beside it, and the 570 engine
  pins at 0.25 um on the 151.5 um east edge.
* The wide configurations take their own supply bump map (``signoff/bumps_wide.toml``, from
  ``flow/bump_map.py``), and the tall list moved unchanged into ``signoff/bumps_tall.toml``.
* Both layouts read revision 0x03. A later change on either takes the next free value.

Runs w01 to w04 made the wide layout in the working tree, and run w04 was signed off with
``--record``. Run w05 is the release run, ``make signoff`` in a fresh clone of ddd0def with an empty
build folder, which builds and signs off both layouts, with ``make release-1.5`` and ``make
release-1.4`` in the same clone.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Result in run w05
     - ``esc``
     - ``esc_1250``
     - ``esc_wide``
     - ``esc_wide_1250``
   * - sign-off with the release bars
     - ``SIGNOFF PASS``, 31 passed (views 4 of 4, faults 8 of 8, record 18 of 18)
     - ``SIGNOFF PASS``, 29 passed
     - ``SIGNOFF PASS``, 31 passed (views 4 of 4, faults 8 of 8, record 18 of 18)
     - ``SIGNOFF PASS``, 29 passed
   * - power at TT on the workload (goal)
     - 44.63 mW (44.68)
     - 51.48 mW (51.53)
     - 44.54 mW (45.52)
     - 51.35 mW (52.51)
   * - final DEF
     - 258d49a1..., all 14 stages equal to release 1.6's
     -
     - e0d6219f..., all 14 stages equal to run w04's
     -

Our own checks passed on both layouts with each bad input failing, and the whole ``make
signoff`` took 105 minutes. ``make release-1.5`` and ``make release-1.4`` in the same clone
rebuilt both older releases (626bdb5f... with release 1.5's patch record, e6f4a89b...) in 18
minutes. CI (``.ci/run``, with the new steps ``stages`` and ``wide-flow``) passed 10 of 10 steps
in 32 minutes in a fresh clone of d173288 with an empty HOME, and 10 of 10 in 22 minutes on
b0aab5b, which adds the wide views, stage table, sign-off record and documents.

Release 1.6
-----------

Release 1.6 is a new base layout, the start of later metal-only changes in place of release 1.4.
It is closed at 800 ps and signed off under ``esc`` and ``esc_1250``.

* The sources carry release 1.5's function. The slot tracker counts ``sf_strobe`` once per rising
  edge of its sampled level, the model and the bench are release 1.5's (the lock holds that
  bench), and ``ID`` reads 0x45534303 (revision 0x03), a new mask set.
* The 138 ``clk_core`` spare flops hang by region behind six spare clock gates, whose functional
  enables are tied low, so that their clock pins, buffers and wires stop toggling. The lane and
  ``cfg_clk`` spare pairs stay on their free-running trees.
* Every clock-tree pin is held within 60 ps of slew at SS in both modes, and long clock wires
  are driven from their source end with a repeater where needed.
* Each SRAM clock leads the core's median register by 45 to 55 ps at SS, bank 4 included.
* The power targets are the ones release 1.4 missed: 44.68 mW at 941.176 ps and 51.53 mW at
  800 ps.

Run q01 is the layout in the working tree and its sign-off with ``--record``. Run q02, the first
release run, rebuilt the same final DEF and both older releases, but the sign-off's faults under
``esc`` could not run, since their copies lacked the typical corner's SPEF that ``make
clock-targets`` now reads. Run q03 is the release run, in a fresh clone of 014bfa1, whose
faults copy that SPEF too.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Result
     - ``esc`` (941.176 ps)
     - ``esc_1250`` (800 ps)
   * - sign-off in run q03, with the release bars
     - ``SIGNOFF PASS``, 31 passed (views rebuilt 4 of 4, faults 8 of 8, record 18 of 18)
     - ``SIGNOFF PASS``, 29 passed (record 18 of 18)
   * - power at TT on the workload
     - 44.63 mW
     - 51.48 mW
   * - our own checks in run q03
     - all 13 passed, each bad input failing (49 minutes for ``make signoff``)
     -
   * - ``make release-1.5``, ``make release-1.4`` in runs q02 and q03
     - both final DEFs (e6f4a89b..., 626bdb5f...) and release 1.5's patch record equal the releases', in 15 and 16 minutes
     -
   * - CI (``.ci/run``) in a fresh clone
     - 8 of 8 steps passed in 15 minutes (fresh clone of 879d23f, empty HOME), and in 20 minutes on 2ef8c9d
     -

Release 1.4's two power rows leave ``signoff/pending`` once a release 1.6 sign-off meets the
targets (44.63 and 51.48 mW in run q01; the rows left the list with the record of run q01). The section on release 1.4 below keeps their text.

Release 1.5
-----------

Release 1.5 is a metal-only change on release 1.4's layout. ``sf_strobe`` counts once per rising
edge of its sampled level instead of once per high cycle, so the chip may hold the level for
several core cycles, and ``ID`` reads 0x45534302 (revision 0x02). The cells, their places, the
fill, the supply grid, M1 and V0 are release 1.4's. One spare flop, one NAND2 and one inverter
form the rise, the revision ties of bits 0 and 1 swap their nets, two nets are added and seven
rerouted, and no cell is added, removed or moved. Only M2 to M6 and vias V1 to V5 differ from
release 1.4's GDS, compared by the XOR of each layer's merged geometry.

The change was made as an ECO. Release 1.4's RTL, testbench, model and layout scripts stayed as
they were, the changes were patches in ``eco/`` applied to a copy, and the patched copy was
signed off under ``esc_eco`` and ``esc_eco_1250`` with the same limits as ``esc`` and
``esc_1250``, a frozen comparison against release 1.4's final DEF and a power goal of 0.1% over
release 1.4. The patch stages and the record of the change (``eco/strobe_rise.txt``) are at the
release commit. From release 1.6 on, the sources carry this function, and ``eco/`` keeps the
patches and the record as its history.

Run n01 made the release in the working tree. Run n02, ``make signoff`` in a fresh clone of
954c794 (53 minutes), rebuilt release 1.4 to its checksums, ran the patch to the final DEF of run
n01 and gave ``SIGNOFF PASS`` with the release bars under ``esc_eco`` (32 passed: faults 8 of 8,
frozen 11 of 11, record 18 of 18) and ``esc_eco_1250`` (30 passed). Every own check passed with
each bad input failing, the mask comparison and the record of the patch among them. In the same
clone ``make signoff-1.4`` signed release 1.4 off again under ``esc`` (31 passed) and
``esc_1250`` (29 passed), with ``ID`` 0x45534301. CI passed 9 of 9 steps in 22 minutes in a fresh
clone of 2e67e60, whose later commits change runs and documents only.

Notes of release 1.5:

* The sign-off's frozen comparison of M1 counts the VIA12 enclosures of the nine rewired nets as
  changes, though each lies inside a cell's M1 pin. Those nets stand under its ``except`` with
  that reason, and the mask comparison shows M1 unchanged.
* The same comparison reported 2 cells added and 2 removed, while its item on the base layers
  found no change. Its own netlists of run n02 (``start.v`` and ``final.v`` in its frozen folder)
  hold the same 115,046 instances, and 13 instances differ in their connections: the four
  revision ties of bits 0 and 1 (``u_bit0_high`` and ``u_bit1_low`` lost their output net,
  ``u_bit0_low`` and ``u_bit1_high`` gained one), the three spare cells rewired
  (``spare_17_flop0``, ``spare_05_nand2_0``, ``spare_05_inv``) and six functional cells whose
  inputs moved from the true strobe to the rise or from the inverted strobe to its complement. No
  instance was added or removed, so the 2 added and 2 removed fit the two ties that gained and the
  two that lost an output connection. The tool's counting rule itself was not read. This closes
  the item.
* The equivalence check of the patched layout names the spare flop after the RTL register that it
  implements in the netlist that the checker reads. Without the name the proof ended with no
  answer, and a wrong name would fail it.
* The setup slack of ``vec_ready`` at 800 ps was 11.1 ps against release 1.4's 12.3 ps, on a
  path whose cells and wires the patch did not touch.
* ``views/esc.lef`` of release 1.5 (now in ``views/release-1.5/``) holds release 1.4's lines in
  another order of pins, since the database that writes it is read from the spliced DEF.
* Revision bit 0 stuck at 0 survived the mutants, since bit 0 is 0 at revision 0x02.

Release 1.5 is signed off only in a checkout of its commit, beside the lock as it stood for that
release. Its configurations stay in ``signoff/`` for that use.

Release 1.4
-----------

Release 1.4 is a new base layout that carries 72 spare clusters (936 cells, 122.8 um2) for later
metal-only changes and a revision field in ``ID`` bits 7:0 (0x01) that metal can set. Each
cluster holds two scan flops, two NAND2, two NOR2, two inverters, an AO22, an XOR2, a strong
buffer and a tie pair. Every functional cell has every spare type within 24.9 um. Run m02,
``make signoff`` in a fresh clone of 83a0313 (44 minutes), rebuilt the final DEF of run m01 and
gave ``SIGNOFF PASS`` with the release bars under ``esc`` (31 passed) and ``esc_1250`` (29
passed), and every own check passed.

Its power at TT on the workload, 44.79 mW at 941.176 ps and 51.66 mW at 800 ps, missed this
release's target of 1% over release 1.3. Hanging the spare pairs on existing leaves met it but
spread the core skew past 80 ps, so the release kept the tree built to every spare, and two rows
went to ``signoff/pending``:

.. code-block:: text

   release-1.4:power-941   44.79 mW at TT on the workload at 941.176 ps against this release's target of 44.68 (1% above release 1.3); the 144 spare flops' clock pins take 0.19 mW and the tree to them most of the rest; hanging them on existing leaves met it (44.60) but spread the core skew past 80 ps (run m01)
   release-1.4:power-800   51.66 mW at TT on the workload at 800 ps against this release's target of 51.53 (1% above release 1.3); the same cause, 51.44 with the spares hung on leaves and the core skew broken (run m01)

Bank 4's SRAM clock led the median register by 35.7 ps at SS, since no tree net within 130 um was
early enough, and the SRAM clock gate inputs read up to 67 ps of slew at SS from taps up to
130 um away. Release 1.6 addresses both. Release 1.4 is not signed off again from the release 1.6
tree, since the lock now holds release 1.5's bench, which its commit does not carry.

Release 1.3
-----------

Release 1.3 gates each SRAM's clock, puts the hold cells at their cause and no longer times the
scan ports in the functional mode, on release 1.2's outline. Power at TT on the workload fell
from 68.49 to 44.24 mW at 941.176 ps and from 79.80 to 51.02 mW at 800 ps, and the hold cells
from 1,919 to 386. Run l05, ``make signoff`` in a fresh clone of ccecf11 (43 minutes), rebuilt the
final DEF of run l04 and gave ``SIGNOFF PASS`` under ``esc`` (31 passed) and ``esc_1250`` (29
passed), and every own check passed.

Releases 1.2 and 1.2.1
----------------------

Release 1.2 adds the 1.25 GHz grade. One layout, built from release 1.1's netlist, is closed at
800 ps and signed off under ``esc`` and ``esc_1250``. The ready flop gets a clock buffer of its
own, every stage repairs at 800 ps, and the ECO stage repairs on the sign-off's extraction. Run
g05, ``make signoff`` in a fresh clone of 6e5fd1a (43 minutes), gave ``SIGNOFF PASS`` under
``esc`` (31 passed) and ``esc_1250`` (29 passed).

Release 1.2.1 keeps that layout and changes the bench, which drives every clock from its own
period and sweeps the lane reset at the grade's clock ratio. Run g07 in a fresh clone of aa01f87
(42 minutes) rebuilt release 1.2's final DEF and gave ``SIGNOFF PASS`` under ``esc`` (31 passed)
and ``esc_1250`` (29 passed).

Release 1.1
-----------

Release 1.1 is a functional ECO on release 1.0's layout. A report that ``rst_lane_n`` closed in
the cycle right after its header reached the parser was counted nowhere, and now counts as a
length error. The patch adds 7 cells, removes 4 and swaps one hold buffer to SLVT, and the scan
chains and clock trees are release 1.0's. Run e03, ``make signoff`` in a fresh clone of d29b0dc
(30 minutes), rebuilt both releases' final DEFs and gave ``SIGNOFF PASS`` under ``esc`` (32
passed: lock, frozen 7 of 7, faults 9 of 9, record 18 of 18).

Release 1.0
-----------

Release 1.0 is the first layout, 32,180 placed cells at 941.176 ps, with the scan chains in the
clock tree's order. Run s06, ``make signoff`` in a fresh clone of da8029e, gave ``SIGNOFF PASS``
under ``esc`` (31 passed).

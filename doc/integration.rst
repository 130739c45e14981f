Integration notes
=================

The block is one hard macro, ``esc``, of 151.5 x 226.3 um (core 149.4 x
224.1 um). It holds nine SRAM macros, has signal pins on three edges and its
supply on M9 straps, and routes its signals on M1 to M7. One layout serves
two core clocks, the statement's 941.176 ps (1.0625 GHz) and 800 ps (1.25
GHz). Release 1.7 added a second layout of the same netlist, 226.3 x 151.5 um,
for a slot that is wider than tall, and release 1.8 lays both out again from
a repaired netlist (next section). This note gives what the chip needs to
place it, feed it, time it and test it. The ports and registers themselves
are in the interface specification. The section on release 1.6 gives the
base layout's spare clusters and clock gates, and how a later metal-only
change uses them (runs q01 to q03). The sections on releases 1.5 and 1.4 give what they
changed. The sections after them keep the figures of run l04, the layout of
release 1.3 and its sign-off runs at both clocks, which later releases moved
only by the amounts that their sections list.

Release 1.8: six repairs in both layouts
----------------------------------------

Release 1.8 repairs six faults of the RTL (interface specification, section
Identification) and lays out the new netlist in both outlines with the same
floorplan, pin, grid, clock and spare scripts. For the chip:

* Both layouts are new mask sets. Every layer is new, so a chip that holds
  release 1.6's or 1.7's base layers cannot take release 1.8 as a metal
  re-spin. The outlines, the pins with their order and places, and the supply
  grids do not change, and the abstracts (``views/esc.lef``,
  ``views/wide/esc.lef``) equal release 1.7's.
* ``ID`` reads 0x45534304 on both layouts.
* ``vec_valid`` falls one ``clk_core`` edge later after ``rst_core_n`` is
  asserted (see Resets), and the slot latency stays within its 20 cycles (see Engine
  port). No other port timing rule changes.
* The timing models are rebuilt from the new layouts (``views/``,
  ``views/wide/``), and ``make view-check`` holds each within 0.4 ps of its
  layout's own timing at SS and FF.
* Release 1.8's layouts are the bases of later metal-only changes. The
  procedures of the sections on releases 1.6 and 1.7 apply with release 1.8's
  final DEFs in place of theirs: tall 74120796a1c86ed5ea45e193197dbafb and
  wide c6aa5010e05709e70b87bea4a30e1a34, which ``make
  final`` and ``make final OUTLINE=wide`` rebuild. A change on one layout
  takes the next free revision, 0x05.

The clock figures that the chip's tree balances against, from run x07 (our
own ``make clock-targets`` on each layout):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure, SS / FF (ps)
     - tall
     - wide
   * - core insertion
     - 294.7 / 193.3
     - 298.3 / 190.1
   * - core skew with the spares
     - 62.4 / 48.9
     - 71.9 / 53.1
   * - lane insertion
     - 77.4 to 82.3 / 42.4 to 45.4
     - 78.7 to 83.9 / 43.6 to 46.0
   * - SRAM clock lead on the median register
     - 47.1 to 53.1 / 34.2 to 40.1
     - 48.4 to 50.3 / 33.3 to 42.3
   * - worst clock-tree pin slew
     - 57.3 / 43.7
     - 57.9 / 40.5

Release 1.7: the wide layout
----------------------------

Release 1.7 adds a derivative, the same netlist laid out a second time in a wide outline for a
second chip floorplan, and keeps release 1.6's layout (the tall one) exactly as it was. Both are
closed at 800 ps and signed off at both grades, the tall one under ``esc`` and ``esc_1250``, the
wide one under ``esc_wide`` and ``esc_wide_1250``. Function, ports, registers and port timing
rules are the same, and both read ``ID`` 0x45534303 (revision 0x03). The chip tells the two
layouts apart by its own identification. A later change on either layout takes the next free
revision (interface specification, section Identification). The wide layout's views are in
``views/wide/`` (``make views OUTLINE=wide`` builds all of them in ``build/wide/views/``). The
figures below come from run w04, the layout that the release run rebuilt.

.. figure:: layout_wide.png

   The wide layout's final layout (run w04, ``make picture OUTLINE=wide``): lanes on the west
   edge, the engine port on the east, the bank row with its two strips outlined, spare clusters
   outlined and the six spare clock gates boxed.

Outline and pins
^^^^^^^^^^^^^^^^

The die is 226.26 x 151.47 um (34,271.6 um2) with the core 1.08 um inside it, 224.1 x 149.31 um.
The eight banks stand in one row of four facing pairs from x 21.1 to 211.1 um and y 30.24 to
114.24 um, with the probe SRAM in the north band at (124.1, 127.4) um. Every interface keeps its
edge:

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - Edge
     - Layers
     - Pins
   * - west
     - M4
     - four lane groups of ten at 1.152 um, lane 0 north, each centred on its quarter of the
       edge: ``lclk0`` to ``lclk3`` at y 131.72, 94.38, 57.08 and 19.74 um, ``lane0_frame`` at
       the top (137.48 um) and ``lane3_data[0]`` at the bottom (15.13 um)
   * - east
     - M4 and M6, alternating
     - the 570 engine port pins in release 1.6's order at 0.25 um (0.5 um on each layer), y
       146.84 um (``vec_data[0]``) down to 4.62 um (``vec_data[511]``), with ``vec_valid`` (M4,
       75.85 um) and ``vec_ready`` (M6, 75.60 um) at the middle. Each pin stands on its own
       layer's nearest track, and no macro faces them.
   * - south
     - M5
     - 125 pins in release 1.6's order and pitches from x 89.15 to 182.84 um, ``clk_core`` at
       the middle (113.15 um) between ``cfg_clk`` (110.75 um) and ``scan_clk`` (115.55 um)
   * - north
     - none
     - no signal pins

The supply mesh is release 1.6's (M8 and M9 straps 1.6 um wide at 5.4 um), with the block's
supply pins on M9. The sign-off takes the wide layout's own bump map,
``signoff/bumps_wide.toml`` (12 bumps a rail, the 40 um checkerboard from (20, 20) um), since
release 1.6's fixed points do not fit the wide die. A chip that bumps the block differently
should check the drop with its own map.

Lane clocks at SS and FF
^^^^^^^^^^^^^^^^^^^^^^^^

Each lane's insertion from its ``lclk`` pin, the spread over its 18 capture flops and the worst
data-to-clock mismatch of its bits, on the final layout's extracted parasitics (``make
clock-targets OUTLINE=wide``, run w04), against 120, 15 and 60 ps:

.. list-table::
   :header-rows: 1
   :widths: 10 15 15 15 15 15 15

   * - Lane
     - Insertion SS
     - Insertion FF
     - Spread SS
     - Spread FF
     - Mismatch SS
     - Mismatch FF
   * - 0
     - 82.7
     - 44.9
     - 3.1
     - 1.7
     - -18.8
     - -9.6
   * - 1
     - 82.0
     - 45.4
     - 3.7
     - 2.6
     - -16.0
     - -9.0
   * - 2
     - 79.3
     - 43.9
     - 3.5
     - 2.8
     - 15.8
     - -8.5
   * - 3
     - 71.6
     - 40.6
     - 2.2
     - 2.6
     - 17.7
     - 7.1

The core tree's insertion is 307.6 ps at SS and 198.6 ps at FF, its skew with the spares 61.1
and 45.8 ps. Every clock-tree pin is within 58.2 ps of slew at SS in both modes, and the SRAM
clocks lead the core's median register by 47.6 to 53.3 ps at SS (34.1 to 37.5 ps at FF).

Spare clusters and gates
^^^^^^^^^^^^^^^^^^^^^^^^

The spares stage placed 86 clusters of release 1.4's 13 cells (148.8 um2 with the gates and their
ties), within 21.5 um of every functional cell of the final layout. Its cover reach is 18 um in
the wide outline, and it also covers the straight ways of every net to its loads more than 20 um
away, since repair puts buffers along them in bands where no cell stood at placement. The lane and
``cfg_clk`` pairs are ``spare_00`` to ``spare_04`` as in release 1.6. The 162 ``clk_core`` spare
flops hang behind six spare clock gates, closed by their tie-low enables as in release 1.6:

.. list-table::
   :header-rows: 1
   :widths: 22 14 36 16 12

   * - Gate
     - Group
     - Clusters
     - Lower left (um)
     - Flops
   * - ``spare_clock_gate_0``
     - ``core_east``
     - channels and north band east of x 113.1 um
     - 142.506, 99.090
     - 44
   * - ``spare_clock_gate_1``
     - ``core_west``
     - channels and north band west of x 113.1 um
     - 88.452, 97.470
     - 34
   * - ``spare_clock_gate_2``
     - ``east``
     - east strip
     - 218.754, 90.450
     - 16
   * - ``spare_clock_gate_3``
     - ``south``
     - south band
     - 133.920, 14.850
     - 48
   * - ``spare_clock_gate_4``
     - ``west_north``
     - west strip, north half
     - 9.396, 106.380
     - 10
   * - ``spare_clock_gate_5``
     - ``west_south``
     - west strip, south half
     - 8.532, 39.150
     - 10

At SS the spares arrive at 278.6 to 304.0 ps, against the core registers' latest of 307.6 ps.
The spares manifest (``build/wide/flow/spares/spares.json``) lists every cluster and gate with
its place and cells, and ``make spares OUTLINE=wide`` checks them.

Metal-only changes on the wide layout
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A metal-only change on the wide layout follows release 1.6's procedure below, with the wide
layout in every place of the tall one: it starts from the wide final DEF of release 1.7 (md5
e0d6219f041e5bca44d2d5d04aff92c2), which ``make OUTLINE=wide final`` rebuilds, the
``[frozen]`` comparison is against that DEF, the change is signed off under configurations of
its own with the limits of ``esc_wide`` and ``esc_wide_1250``, and our own checks run with
``OUTLINE=wide``. It takes the next free revision value, and the tall layout keeps 0x03 unless
the same fix is made there too, under the same value.

Release 1.6: a new base with gated spare clocks
-----------------------------------------------

Release 1.6 is a new base layout, closed at 800 ps and signed off under
``esc`` and ``esc_1250``, from sources that carry release 1.5's function. It
takes the place of release 1.4 as the start of later metal-only changes. For
the chip:

* The function is release 1.5's. ``sf_strobe`` counts once per rising edge of
  its sampled level, and ``ID`` reads 0x45534303 (revision 0x03), which
  software treats as 0x02 (interface specification, section Identification).
* It is a new mask set. Every layer is new, so a chip that holds release
  1.4's or 1.5's base layers cannot take release 1.6 as a metal re-spin.
* The outline, the pins and their order and places, and the supply grid are
  built by the same floorplan, pin and grid scripts from release 1.1's
  outline, so no port changes. The views are rebuilt from the new layout
  (``views/``, with release 1.5's in ``views/release-1.5/`` and release 1.4's
  in ``views/release-1.4/``). The abstract differs from release 1.5's by
  nothing but the order of its lines, and the timing models by at most 24 ps at SS
  (each within 0.4 ps of the layout's own timing in ``make view-check``). No other change of port timing
  is expected beyond the new layout's own figures.
* Every clock-tree pin is within 60 ps of slew at SS in both modes
  (58.7 ps at worst), and each SRAM clock leads the core's
  median register by 46.5 to 52.7 ps at SS.
* Power at TT on the workload is 44.63 mW at 941.176 ps and
  51.48 mW at 800 ps (release 1.5: 44.79 and 51.66 mW), and the
  static drop 0.55% and 0.64% on the worst rail.
* The 16 chains hold 714 flops each. In shift mode ``scan_en``
  opens the spare clock gates, so the chains reach every spare flop as
  before.

Spare clusters and gates by place and domain
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The spares stage of run q01 placed 74 clusters of the 13 cells that release
1.4 defined, two flops in each:

.. list-table::
   :header-rows: 1
   :widths: 30 10 36 24

   * - Region
     - Clusters
     - Flops clocked by
     - Spare clock gate group
   * - west lane strip
     - 20
     - ``lclk0`` (``spare_00``), ``lclk1`` (``spare_01``), ``lclk2``
       (``spare_02``), ``lclk3`` (``spare_03``), gated ``clk_core`` (16 more)
     - ``west_north``, ``west_south``
   * - channels between the bank columns
     - 26
     - gated ``clk_core``
     - ``core_north``, ``core_south``
   * - central row channel
     - 7
     - gated ``clk_core``
     - ``core_north``
   * - east output strip
     - 8
     - gated ``clk_core``
     - ``east``
   * - south register-port region
     - 11
     - ``cfg_clk`` (``spare_04``), gated ``clk_core`` (10 more)
     - ``south``
   * - edge above the banks
     - 2
     - gated ``clk_core``
     - ``core_north``

The 138 ``clk_core`` spare flops of the 69 other clusters hang behind six
spare clock gates (``ICGx1``), each the root of a buffered subtree of spare
flops alone. The lane and ``cfg_clk`` pairs stay on their free-running trees.
Each gate's tie-high and tie-low (``spare_clock_gate_<k>_tiehi`` and
``_tielo``) stand beside it in the same row, and its functional enable is
the net ``spare_clock_gate_<k>_enable`` from the tie-low, so every gate is
closed in the functional mode:

.. list-table::
   :header-rows: 1
   :widths: 22 14 30 16 9 9

   * - Gate
     - Group
     - Regions
     - Lower left (um)
     - Clusters
     - Flops
   * - ``spare_clock_gate_0``
     - ``core_north``
     - bank channels, central row channel, edge above the banks
     - 82.620, 162.540
     - 21
     - 42
   * - ``spare_clock_gate_1``
     - ``core_south``
     - bank channels
     - 81.324, 73.710
     - 14
     - 28
   * - ``spare_clock_gate_2``
     - ``east``
     - east output strip
     - 144.882, 115.290
     - 8
     - 16
   * - ``spare_clock_gate_3``
     - ``south``
     - south register-port region
     - 93.420, 14.040
     - 10
     - 20
   * - ``spare_clock_gate_4``
     - ``west_north``
     - west lane strip
     - 17.172, 166.050
     - 7
     - 14
   * - ``spare_clock_gate_5``
     - ``west_south``
     - west lane strip
     - 15.012, 49.680
     - 9
     - 18

The spares stage writes every cluster and gate with its place, cells, ties
and clusters to ``spares.json`` beside its checkpoint, and ``make spares``
checks them on the final layout: each gate, its tie pair and the flops behind
it, besides the clusters' cells, ties, clocks, chains and reach. Cluster
cells are named as in release 1.4 (``spare_<NN>_flop0`` and so on, tie-low
net ``spare_<NN>_tie_low``), and the revision's pairs are
``u_reg_file.u_revision.u_bit<n>_high`` and ``_low``.

Metal-only changes
^^^^^^^^^^^^^^^^^^

Release 1.6's layout is the base of later metal-only releases. Its final DEF
rebuilds exactly from its commit (md5 258d49a158672a77917ab4bb23419288), and a change
starts from it. Release 1.5's change was made by flow scripts that live at
its commit (``flow/patch.tcl``, ``flow/patch_route.tcl``,
``flow/patch_splice.py``, ``flow/patch_final.tcl``, ``flow/patch_record.py``
and ``tests/check_masks.py``), and a later change starts from them.

* Cells. Only the spare cells and the revision ties may be used. A gate input
  leaves its cluster's tie-low net for the fix's net, and a gate output gets a
  new net. A spare flop keeps its clock, scan enable and place in its chain.
  Its data input leaves the tie-low, and its output drives the chain's next
  scan input besides the fix's load. A synchronizer takes a lane's or
  ``cfg_clk``'s pair in order, ``_flop0`` first. Spares are rising-edge
  flops, so a fix that needs a falling-edge register in a lane needs a base
  change. A new revision swaps the pairs of the bits that change. The
  ``dont_touch`` of exactly the rewired cells and nets is cleared for the
  edit and set again after it.
* Layers. The cells, their places and orientations, the fill and the supply
  grid stay, and with them every layer up to M1 and V0 of the cells. Only the
  signal routing (M2 to M7 and vias V1 to V7) may change.
* Routing. The changed nets are routed with every other net held as special
  wiring in a scratch copy of the DEF, and their wiring is spliced into the
  patched DEF. The router otherwise moves neighbouring wires and the clock
  trunks, which no tree check sees.

A ``clk_core`` spare flop behind a gate needs its gate opened first:

1. Move the gate's enable net (``spare_clock_gate_<k>_enable``) from the
   tie-low to the tie-high beside it. Both ties are placed, so only M2 to M7
   and V1 to V7 change.
2. Rewire the flop as for any spare.
3. Check the new path's hold at FF. The spares' clock arrives within the core
   registers' spread and no later than the latest, so the path is an ordinary
   core path, but it is new.
4. Check the block's power. The opened gate's whole subtree toggles again,
   and the change's record reports its share.
5. Run the sign-off with a ``[frozen]`` comparison against release 1.6's
   final DEF, keeping the base layers, the pins, the outline and the clock
   tree. Its M1 comparison counts the VIA12 enclosures of rewired nets, which
   lie inside the cells' M1 pins, so those nets are listed under its
   ``except`` with that reason.
6. Run our own checks on the changed layout: ``make clock-targets`` (the
   router can move lane clock and lane data wires, and the opened branch must
   keep every pin within 60 ps), ``make scan-shift``, ``make equiv`` against
   the changed RTL, ``make xprop-layout``, ``make spares`` with the list of
   used cells, which requires each used flop's gate to be open, and ``make
   masks`` against release 1.6's GDS.

A lane or ``cfg_clk`` spare pair, on its free-running tree, needs no gate.

Release 1.5: the strobe by its rising edge, in metal
----------------------------------------------------

Release 1.5 is a metal-only change on release 1.4's layout. Its cells, their
places and orientations, the fill, the supply grid, M1 and V0 are release
1.4's; only signal routing on M2 to M7 and its vias changed. For the chip:

* ``sf_strobe`` counts once per rising edge of its sampled level. The source
  may hold the level for several ``clk_core`` cycles, and needs at least one
  low cycle between two strobes. It stays synchronous to ``clk_core`` with
  its budget of 45% of the period. A chip that drives one-cycle pulses sees
  no change.
* ``ID`` reads 0x45534302 (revision 0x02). Software that must know whether a
  held strobe level is counted once reads it.
* The ports, their places and order, the outline, the supply grid and the
  abstract are release 1.4's. Release 1.5's abstract
  (``views/release-1.5/esc.lef``) holds the same lines in another order of
  pins (the database that writes it is read from the DEF). Its timing models
  differ from release 1.4's (``views/release-1.4/``) by at most 0.39 ps at
  SS.
* Masks: only M2, M3, M4, M5, M6 and vias V1 to V5 differ from release 1.4
  (``make masks``, by the XOR of each layer's merged geometry). A chip that
  takes release 1.4's base layers can take release 1.5 as a metal re-spin.

The change as carried out:

* Cells used: ``spare_17_flop0`` (``SDFHx1``, on the free-running
  ``clk_core`` tree, 13.0 um from the sampled strobe's register) holds the
  sampled strobe of the cycle before; ``spare_05_nand2_0`` and
  ``spare_05_inv`` form the rise and its complement; the revision ties of bits
  0 and 1 swap their nets. No cell was added, removed, resized or moved.
* Nets: two added (``eco_strobe_rise`` and ``eco_strobe_rise_n``) and seven
  rerouted with other pins (the true and inverted strobe, the spare flop's
  scan output net, the two clusters' tie-low nets and the two revision bits).
  ``eco/strobe_rise.txt`` lists every pin that moved.
* Every other net kept its wires: the nine nets were routed with the rest
  held as special wiring, and their wiring was spliced into the patched DEF.
* The scan chains and their order are unchanged. The spare flop was already
  in its chain, and its scan output still feeds the next scan input.
* Spares left: 933 cells. 70 clusters are complete, ``spare_05`` keeps one
  NAND2 and its strong inverter, and ``spare_17`` one flop. Every functional
  cell still has every spare type within 24.89 um (``make spares``, 25 um
  allowed).

Release 1.4: spare cells and the revision field
-----------------------------------------------

Release 1.4 is one new base layout that carries spare cells for later
metal-only changes and a revision field that metal can set. It is closed at
800 ps and signed off under ``esc`` and ``esc_1250`` like release 1.3. The
ports, their order and places, the outline, the power grid and the abstract
(``views/esc.lef``) are release 1.3's, and nothing changes in the register
map but the meaning of ``ID`` bits 7:0. For the chip:

* ``ID`` bits 7:0 are the revision, 0x01 in this release (``ID`` reads
  0x45534301 as before). A later metal-only release sets a new value there by
  swapping tie cells, so software can tell the two apart.
* 72 spare clusters (936 cells, 122.8 um2) stand in every standard-cell
  region: the west lane strip, the channels between the bank columns, the
  central row channel, the east output strip, the south register-port region
  and the edge above the banks. Each holds two scan flops, two NAND2, two
  NOR2, two inverters (one strong), an AO22, an XOR2, a strong buffer and a
  tie-high and a tie-low. Every functional cell has every spare type within
  24.9 um (``make spares``; 25 um allowed).
* 144 spare flops are on the clock trees and the scan chains: two on each lane
  clock, two on ``cfg_clk`` and 134 on ``clk_core``. The chains hold 713 or
  714 flops each, against 704 or 705 before.
* Power at TT on the workload is 44.79 mW at 941.176 ps and 51.66 mW at
  800 ps (release 1.3: 44.24 and 51.02 mW), over this release's targets of
  44.68 and 51.53 mW: the spare flops' clock pins and the tree branches to
  them take about 0.6 mW. Hold at FF is +2.1 ps, and the core skew at SS
  72.4 ps against 80 ps.

The tree stage now hangs each SRAM clock gate on a tree net within 130 um
and tries an SLVT and an LVT pin buffer, which brought bank 7's lead from
38.2 ps into line with the others. On this layout's tree bank 4 found no
tree net early enough within reach, and leads by 35.7 ps; its inputs take a
few more hold cells (118 on all SRAM inputs, against 582 allowed).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - SRAM clock pin (m01)
     - Lead at SS (ps)
     - Slew at SS (ps)
     - Lead at FF (ps)
     - Slew at FF (ps)
   * - ``g_bank[0].u_sram``
     - 53.8
     - 38.7
     - 37.6
     - 21.2
   * - ``g_bank[1].u_sram``
     - 48.7
     - 37.5
     - 33.2
     - 20.0
   * - ``g_bank[2].u_sram``
     - 50.1
     - 37.8
     - 35.8
     - 20.3
   * - ``g_bank[3].u_sram``
     - 53.0
     - 38.3
     - 36.9
     - 20.7
   * - ``g_bank[4].u_sram``
     - 35.7
     - 37.3
     - 17.6
     - 19.8
   * - ``g_bank[5].u_sram``
     - 49.6
     - 37.4
     - 30.0
     - 19.9
   * - ``g_bank[6].u_sram``
     - 48.6
     - 37.5
     - 32.7
     - 20.0
   * - ``g_bank[7].u_sram``
     - 50.8
     - 37.0
     - 33.7
     - 19.6
   * - ``u_probe_table``
     - 50.6
     - 37.3
     - 34.3
     - 19.8

The lead is counted from the median register's arrival, 291.9 ps after the
pin at SS and 190.2 ps at FF. The worst clock pin slew at SS is 57.3 ps, on a
lane 0 FIFO pointer flop, in both modes.

Spare clusters of release 1.4
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 36 14 50

   * - Region
     - Clusters
     - Flops clocked by
   * - west lane strip
     - 17
     - ``lclk0`` (``spare_00``), ``lclk1`` (``spare_01``), ``lclk2``
       (``spare_02``), ``lclk3`` (``spare_03``), ``clk_core`` (13 more)
   * - channels between the bank columns
     - 24
     - ``clk_core``
   * - central row channel
     - 7
     - ``clk_core``
   * - east output strip
     - 8
     - ``clk_core``
   * - south register-port region
     - 13
     - ``cfg_clk`` (``spare_04``), ``clk_core`` (12 more)
   * - edge above the banks
     - 3
     - ``clk_core``

The spares stage writes every cluster with its place and cells to
``spares.json`` beside its checkpoint, and ``make spares`` lists them on the
final layout. A cluster's cells are ``spare_<NN>_flop0`` and ``_flop1``,
``_nand2_0`` and ``_1``, ``_nor2_0`` and ``_1``, ``_inv``, ``_inv_strong``,
``_ao22``, ``_xor2``, ``_buf_strong``, ``_tiehi`` and ``_tielo``, and its
tie-low net is ``spare_<NN>_tie_low``. The revision's pairs are
``u_reg_file.u_revision.u_bit<n>_high`` and ``_low``, side by side in the
south region.

Metal-only changes on release 1.4
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 1.4's layout was the base of release 1.5, made by the rules that the
section on release 1.6 now gives for its own layout. Release 1.4 remains
rebuildable from its commit (``make release-1.4``), but later changes start
from release 1.6.

Release 1.3: SRAM clock gates
-----------------------------

Release 1.3 is one new layout, closed at 800 ps and signed off under ``esc``
and ``esc_1250`` like release 1.2, from an RTL that gates each SRAM's clock.
Nothing changes at the ports or in the register map, and the outline, the pins
and their order, the power grid and the abstract (``views/esc.lef``) are
release 1.2's. For the chip:

* Each of the nine SRAMs is clocked through a clock gate of its own
  (``u_sram_clock_gate``), open only in the cycles around the macro's
  accesses and opened by ``scan_en`` in shift mode. The block's power on the
  workload run falls by about a third at both grades (see Power).
* Each gate stands beside its SRAM's clock pin, with the pin's own clock buffer
  between gate and pin, on the core tree net that keeps the SRAM about 50 ps
  ahead of the median register at SS. The table gives each SRAM clock pin from
  the final layout's parasitics (``make clock-targets``, run l04).
* ``scan_in`` and ``scan_out`` are not timed in the functional mode, and
  ``scan_out`` is not captured there, because with ``scan_en`` and
  ``test_mode`` at 0 no register and no other output depends on ``scan_in``
  (design review, the paragraph on the scan ports). Only ``scan_in``'s
  crossings into the lane and register port flops keep a bound there, the
  scan clock's 10 ns. The chip need not time them in that mode. In shift
  mode they keep their budgets (see Test).
* The hold cells went from 1,919 to 386, none of them now on the ``vec_``
  outputs.

The lead is counted from the median register's clock arrival (290.5 ps after
the pin at SS, 184.7 ps at FF). The clock pins' slew limit is 60 ps. Bank 7's
lead came out shorter than the others', since none of the tree nets and delay
buffers tried for it came nearer the target. Its inputs carry a few more hold
cells for it.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - SRAM clock pin (l04)
     - Lead at SS (ps)
     - Slew at SS (ps)
     - Lead at FF (ps)
     - Slew at FF (ps)
   * - ``g_bank[0].u_sram``
     - 52.5
     - 38.1
     - 37.7
     - 20.6
   * - ``g_bank[1].u_sram``
     - 50.3
     - 37.4
     - 36.9
     - 19.9
   * - ``g_bank[2].u_sram``
     - 50.9
     - 37.6
     - 37.3
     - 20.1
   * - ``g_bank[3].u_sram``
     - 51.8
     - 37.5
     - 37.7
     - 20.0
   * - ``g_bank[4].u_sram``
     - 51.4
     - 37.4
     - 29.7
     - 19.9
   * - ``g_bank[5].u_sram``
     - 51.7
     - 37.3
     - 30.0
     - 19.8
   * - ``g_bank[6].u_sram``
     - 50.6
     - 37.5
     - 29.9
     - 20.0
   * - ``g_bank[7].u_sram``
     - 38.2
     - 37.2
     - 24.9
     - 19.7
   * - ``u_probe_table``
     - 56.0
     - 37.1
     - 34.6
     - 19.7

Release 1.2 and the two grades
------------------------------

Release 1.2 added the 800 ps grade. It was one new layout, closed at 800 ps
and signed off under two configurations (run g05): ``esc`` at 941.176 ps, the
statement's grade, and ``esc_1250`` at 800 ps. Release 1.3 keeps both grades
and all that release 1.2 changed. A chip takes the figures of the grade at
which it runs ``clk_core``. Most figures belong to the layout alone and are
the same at both grades, so they are given once. Port timing and power
differ, and both grades are given there. For the chip, release 1.2 brought
these changes:

* The outline, the pins and their order, the power grid and the clock
  structure (but for the ready flop's buffer below) were release 1.1's, built
  by the same floorplan scripts, and the abstract was byte for byte release
  1.1's. The netlist was release 1.1's synthesis. The ports and the register
  map were unchanged. Placement, the clock trees, repair and routing were done
  again at 800 ps.
* The engine port keeps 612 ps of input and output delay at both grades. This
  is an absolute figure now, no longer 65% of the period (see Engine port).
  ``sf_strobe`` keeps 45% of the core period, and the register port 45% of
  ``cfg_clk``.
* The ready flop hangs on a clock buffer of its own (``ready_clock``), which
  puts its clock ahead of the core registers, so that ``vec_ready`` meets hold
  at FF with no delay cell on its D path. The flop and its reset gate are
  SLVT, and the port buffer ``port_buffer_vec_ready`` sits at the pin. The
  sign-off lists the flop under ``[[timing.offset]]`` as a register clocked
  apart for pin timing.
* The SRAMs' setup and hold checks now carry the 10% derate as well as their
  delays.
* The timing views were written from the new layout, and the hand-off SDC has
  one functional file for each grade (see Views).
* The grade's limits scale the SRAM powers by 1.25/1.0625, to 4.71 mW for each
  256x128 and 1.77 mW for the 128x64.

Placement and pins
------------------

The lanes enter on the west edge, the engine port leaves on the east edge,
and the register port, ``sf_strobe``, clocks, resets and scan ports are on the
south edge. The north edge has no signal pins. The abstract obstructs M1 to M9
over the whole outline, so the chip routes nothing across the block.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Edge
     - Layer
     - Pins (s06, unchanged in g03 and l04)
   * - west
     - M4
     - one group of ten pins per lane at 1.152 um pitch, lane 0 to the
       north. From north to south a group is ``frame``, ``data[7:4]``,
       ``lclk``, ``data[3:0]``, so the clock sits in the middle of its bits.
       ``lclk0`` to ``lclk3`` are at y = 200.9, 152.4, 103.9 and 55.4 um.
   * - east
     - M4 and M6, alternating
     - the 570 engine pins at 0.288 um (0.576 um on each layer) from y = 31.2
       to 195.1 um. From north to south: lines 0 to 7 (each
       ``vec_data[32L+31:32L]`` from bit 0, then ``vec_probe[2L+1:2L]``),
       ``vec_tag[11:0]``, ``vec_valid``, ``vec_ready``, ``vec_tag[23:12]``,
       lines 8 to 15. ``vec_valid`` and ``vec_ready`` are at y = 113.3 and
       113.0 um.
   * - south
     - M5
     - 125 pins from x = 51.8 to 145.5 um. From west to east: ``scan_in``
       and ``scan_out`` of chains 0 to 7, ``scan_en``, ``test_mode``,
       ``rst_lane_n``, ``rst_core_n`` (0.96 um pitch), then ``cfg_clk``,
       ``clk_core`` at the middle (x = 75.8 um) and ``scan_clk``, 2.4 um
       apart, then ``rst_cfg_n``, ``cfg_req``, ``cfg_write``, ``cfg_addr``,
       ``cfg_wdata`` and ``cfg_rdata`` bit by bit, ``cfg_ack``, ``irq`` and
       ``sf_strobe`` (0.576 um pitch), and last the scan ports of chains 8 to
       15 (0.96 um).
   * - north
     - none
     - no signal pins

The engine port gives the chip 612 ps at both grades for the path between the
east edge and the engine's flops in each direction (see Engine port), so the
engine should sit close to the east edge. Each lane's capture flops sit
within a few um of their pins, and the chip's wiring from the bumps to the
west edge is budgeted under Clocks.

Power
-----

VDD and VSS are M9 straps, 1.6 um wide at 5.4 um pitch for each rail, over an
M8 mesh of the same pitch, M7, M6 and M5 straps and M1 and M2 rails.

The static drop was judged with the supply bumps of a die-to-die package, the
block sitting beside the modem die. Over the core, 40 um microbumps alternate
VDD and VSS in a checkerboard starting at (20, 20) um, which gives each rail a
bump every 80 um along a row and 57 um on the diagonal. Each bump is 20 um
across and lands on the M9 straps of its rail beneath it, feeding each strap
at its centre and 8 um either side. The supply at these points is taken as
ideal.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 14 30

   * - Rail
     - Static drop at 941.176 ps (l04)
     - Static drop at 800 ps (l04)
     - Limit
     - Worst point, both grades
   * - VDD
     - 0.63%, 4.41 mV
     - 0.74%, 5.16 mV
     - 2%, 14 mV
     - clock buffer ``clkbuf_leaf_10__12395_``, (139.8, 102.3) um
   * - VSS
     - 0.72%, 5.02 mV
     - 0.84%, 5.88 mV
     - 2%, 14 mV
     - clock buffer ``clkbuf_leaf_14__12395_``, (139.8, 145.8) um

The block draws 44.24 mW at TT on the bench's workload run at 941.176 ps,
36.16 mW of it in the SRAMs, and 51.02 mW at 800 ps, 42.12 mW of it in the
SRAMs (l04). Release 1.2 drew 68.43 mW and 79.74 mW (g03), most of the
difference in the SRAMs' clock pins, whose clock the gates now stop while a
macro is not accessed. ``make power-groups`` splits the power by group:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Group (l04)
     - 941.176 ps (mW)
     - 800 ps (mW)
   * - SRAMs, the specification's estimates
     - 33.50
     - 39.45
   * - SRAM clock pins, from the kit's views
     - 1.46
     - 1.47
   * - SRAMs, the rest of the kit's views
     - 1.20
     - 1.20
   * - registers
     - 3.82
     - 4.23
   * - clock tree buffers and clock gates
     - 2.28
     - 2.61
   * - hold cells
     - 0.04
     - 0.04
   * - other logic
     - 1.94
     - 2.02
   * - total
     - 44.24
     - 51.02

The SRAM power rests on the kit's typical-only views and on the
specification's estimates, 4 mW for each 256x128 and 1.5 mW for the 128x64 at
941.176 ps, scaled with the clock at 800 ps. The drop is therefore an
estimate too.

The 2% holds from the supply to the cells, and the chip's drop up to the bumps
adds to the block's. The chip therefore shares the 2% with its own grid and
package. With the bump pattern above it has 9.6 mV left on VDD and 9.0 mV on
VSS at 941.176 ps, and 8.8 mV and 8.1 mV at 800 ps. A chip with sparser bumps
raises the block's part as well and must judge the drop again with its own
bump map.

Clocks
------

The trees belong to the layout, so their figures are the same at both grades.

.. list-table::
   :header-rows: 1
   :widths: 14 14 36 36

   * - Clock
     - Period
     - Tree
     - Insertion (l04)
   * - ``clk_core``
     - 941.176 ps or 800 ps, by grade
     - 946 buffers from the pin through the clock multiplexer, a clock gate
       and a buffer at each SRAM clock pin (with a delay buffer ahead of the
       gates of banks 0 to 3), one buffer for the ready flop and one after
       the register file's timeout gate
     - 305.3 ps at SS, 199.8 ps at FF (latest)
   * - ``lclk0`` to ``lclk3``
     - 2 ns, both edges
     - ten buffers per lane beside its pins, no tree builder
     - 76.7 to 81.9 ps at SS, 42.8 to 45.1 ps at FF
   * - ``cfg_clk``
     - 10 ns
     - 18 buffers, after seven delay buffers at the clock multiplexer
     - 267 ps at SS, 168 ps at FF (mean)
   * - ``scan_clk``
     - 10 ns
     - seven buffers along the south and west edges to the six clock
       multiplexers
     - 301 ps at SS in shift mode (mean)

The SRAM clocks run about 50 ps ahead of the median register on purpose,
because the SRAM inputs need 50 ps of hold at every corner and would otherwise
take several hold cells each. Most of the core skew with the SRAM clock pins
is that lead. The ready flop's clock is early on purpose too (see Engine
port). At SS it arrives 28.5 ps ahead of the next register, which accounts
for most of the rise in the skew among the registers in the table below from
release 1.1's 32.6 ps at SS (e01).

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Core tree (l04)
     - SS (ps)
     - FF (ps)
     - Limit (ps)
   * - insertion
     - 305.3
     - 199.8
     - 350
   * - skew, SRAM clock pins included
     - 70.9
     - 53.9
     - 80
   * - skew, registers alone
     - 68.2
     - 53.9
     - 
   * - skew, late to early with OCV
     - 103.6
     - 72.4
     - 

A clock gate of the RTL that drives only a few registers gets no tree of its
own, and the ICGx1 cell can then give them a slower edge at SS than the
clock pin limit allows. The tree stage therefore puts a buffer after any
clock gate that drives only registers and whose edge at SS is slower than
45 ps on estimated wires. In l04 this is one gate, the register file's
timeout gate (``u_reg_file.u_timeout_gate``), and the buffer sits between it
and its eight flops. The slowest clock pin is then ``scan_lockup_0``, with
53.6 ps at SS and 34.0 ps at FF.

Each lane's data and frame bits carry three delay buffers that track their
clock's insertion. The table gives each lane at SS and FF from the final
layout's parasitics (``make clock-targets``, l04). The mismatch is the data
delay less the clock delay at the capture flop, worst over both flops, both
transitions and both late and early arrivals, so a negative figure is a bit
that arrives ahead of its clock.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - Lane
     - Insertion SS / FF (ps)
     - Spread SS / FF (ps)
     - Worst mismatch SS / FF (ps)
   * - 0
     - 81.9 / 45.1
     - 4.4 / 3.2
     - -15.2 / -7.9
   * - 1
     - 81.1 / 44.3
     - 3.8 / 2.6
     - -15.7 / -8.0
   * - 2
     - 81.1 / 44.4
     - 4.1 / 2.9
     - -15.5 / -8.1
   * - 3
     - 76.7 / 42.8
     - 3.7 / 3.4
     - +15.0 / -7.2
   * - limit
     - 120
     - 15
     - 60

Against the lanes' window of 150 ps on each side of the edge, the worst lane
in the timing model leaves 100.7 ps of setup and 110.6 ps of hold at SS (see
Timing models) before the 20 ps and 8 ps of uncertainty. The chip's wiring
from the bumps to the west edge must keep each lane's data and clock within
what is left, and the lane clocks must keep a 50% duty cycle.

The chip must hold the following itself, because the timing models cannot
show it:

* ``clk_core`` runs at one of the two periods that the sign-off covers,
  941.176 ps or 800 ps, and is never faster than its grade's period at the
  block's pin, because every crossing bound inside the block is one such
  period.
* ``clk_core``, ``lclk0`` to ``lclk3`` and ``cfg_clk`` stay asynchronous to
  each other, and the chip's constraints declare them as asynchronous clock
  groups rather than time paths between them.
* The chip is timed with propagated clocks, since the models carry the
  block's insertion as clock tree arcs.

Engine port
-----------

A vector is transferred in every cycle in which ``vec_valid`` is high, and
the engine must take it. ``vec_ready`` does not qualify the transfer. It passes
a port buffer and the flop's reset gate into one flop beside its pin, and the
block answers it two cycles later: if ``vec_ready`` is first low in cycle *t*,
the block may still present vectors in *t* and *t* + 1 and presents none from
*t* + 2 until two cycles after ``vec_ready`` is high again. The engine must
therefore drop ready while it still has room for two vectors. While ready
stays high a slot drains at one vector per cycle, and the first vector leaves
17 to 19 core cycles after the last report word at the pins (limit 20),
depending on where that word falls against the core edge, on whether the
report's last word completes two tone groups and on the lanes' skew in the
report before (specification, section Latency). In run x01 the bench
measured 17 cycles in the workload run at each grade, and at most 18.10
cycles with skews that change between reports.

The port is timed against the clock at the block's flops (the core tree's
mean arrival, 269.2 ps after the pin at SS in l04), not against the pin. The
chip has 612 ps in each direction, counted from that clock: an output must
reach the engine's flop within 612 ps of the next edge, and ``vec_ready`` may
reach its pin up to 612 ps after the edge. The 612 ps are wire across the
vectoring array and the engine's own flops, which do not get faster with the
clock, so they are the same at both grades (65% of 941.176 ps, 76.5% of 800
ps). The block keeps the rest for its own flop, wire and setup, which is 941 -
612 - 28 = 301 ps at the statement's grade and 800 - 612 - 28 = 160 ps at 800
ps. The minimum delays are zero, so ``vec_ready`` must not change before that clock,
and the outputs may change right after it. ``sf_strobe`` is timed in the same
way with 45% of the period for the chip, 424 ps at 941.176 ps and 360 ps at
800 ps.

At 800 ps there is no room for hold cells on the ``vec_ready`` path, so the
ready flop's clock is moved instead. The flop hangs on a clock buffer of its
own, tapped from a free-running net of the core tree, and its clock arrives
222.0 ps after the pin at SS, 47.1 ps ahead of the mean (36.1 ps ahead at FF).
That lead gives the path its hold at FF with nothing but the port buffer and
the SLVT reset gate between the pin and the SLVT flop. Every other port
register is within 6.6 ps of the mean.

.. list-table::
   :header-rows: 1
   :widths: 28 16 16 16 24

   * - Path (l04)
     - Setup at SS, 941.176 ps (ps)
     - Setup at SS, 800 ps (ps)
     - Hold at FF, both grades (ps)
     - Seen from the pin at SS, both grades (ps)
   * - ``vec_ready`` to the ready flop
     - +159.2
     - +18.1
     - +18.8
     - setup -144.4, hold 201.9
   * - output register to ``vec_data``, ``vec_probe``, ``vec_tag``,
       ``vec_valid``
     - +182.3
     - +41.1
     - +26.6
     - clock to output 297.2 to 396.5
   * - ``sf_strobe`` to its flop
     - +247.0
     - +169.3
     - +33.0
     - setup -40.1, hold 133.5

At 800 ps the ``vec_ready`` path is the block's worst functional setup path
(+18.1 ps at SS). The scan ports are no longer timed in the functional mode,
so nothing lies below it. At 941.176 ps the worst setup path is a lane input
(``lane3_data[3]``, +81.0 ps). The last column comes from the timing
model (see Timing models) and is what a chip-level timer sees at the pins.
One model serves both grades (see Views).

Register port
-------------

The register port is a four-phase handshake on ``cfg_clk`` (100 MHz),
asynchronous to the core. ``cfg_addr``, ``cfg_write`` and ``cfg_wdata`` must
be stable while ``cfg_req`` is high, ``cfg_rdata`` is valid while ``cfg_ack``
is high after a read, and ``irq`` is a level on ``cfg_clk``. While the core is
in reset a request gets no acknowledge. It is served once the core leaves
reset. The register map and the handshake are in the interface specification.

The inputs and outputs have 4.5 ns (45% of the period) from ``cfg_clk`` at the
block's flops, with zero minimum delays, at both grades. The register port
tree carries seven delay buffers after its clock multiplexer for the shift
mode, where it shares ``scan_clk`` with the core tree (see Test). In the flow
they moved its mean arrival at SS from 147 ps to 289 ps, against the core's
299 ps, and at sign-off it is 267 ps against the core's 269 ps. In the
functional mode the delay costs nothing inside the block, but a timer at the
pins sees it: at SS the inputs need 207.0 ps of hold after ``cfg_clk`` at the
pin (140.3 ps at FF), and the outputs change 319.8 to 421.1 ps after it.
Inside the block every setup path of the port has more than 5.2 ns of slack,
and hold is +4.4 ps on the inputs and +34.6 ps on the outputs at FF. These
figures (l04) are the same at both grades.

Resets
------

The three resets are active low, asserted asynchronously and released through
reset synchronizers inside the block, and may be asserted and released in any
order. Inside the block the core reset also takes effect at a ``clk_core``
edge, so that no SRAM pin moves between edges and the probe tables survive
it. ``vec_valid`` is therefore low from the second ``clk_core`` edge after
``rst_core_n`` falls (the third when it falls within the first edge's setup
window). Each must stay low for its minimum length with the clocks that the
length counts running, because the flops behind the synchronizers have
synchronous resets. The lengths are derived in the specification (section
Resets).

.. list-table::
   :header-rows: 1
   :widths: 16 22 30 32

   * - Reset
     - Minimum low time
     - Clocks running
     - Out of reset
   * - ``rst_core_n``
     - 60 ns
     - ``clk_core``, ``lclk0`` to ``lclk3``, ``cfg_clk``
     - two ``clk_core`` edges after the release
   * - ``rst_lane_n``
     - 6 ns
     - ``lclk0`` to ``lclk3``, ``clk_core``
     - two rising ``lclk`` edges after the release
   * - ``rst_cfg_n``
     - 60 ns
     - ``cfg_clk``, ``clk_core``
     - two ``cfg_clk`` edges after the release

Asserting all three together also needs 60 ns. After any reset that reaches
the lanes the block discards lane bytes until the four lanes show eight common
idle bytes, so the first report taken is in practice the first after the next
16-byte gap. Inside the block the reset wires are bounded by one core period
instead of recovery checks, so the chip times the resets as asynchronous
inputs and holds only the lengths above.

Test
----

Shift mode is ``test_mode`` = 1 and ``scan_en`` = 1 with ``scan_clk`` at up to
100 MHz and the three resets released. The clock multiplexers put
``scan_clk`` on every tree and shut out the functional clocks. The 16 chains
run from ``scan_in[i]`` to ``scan_out[i]`` and hold 11,275 flops. The twelve
flops of the reset synchronizers are on no chain. Each chain's last flop drives
its ``scan_out`` through a buffer beside it.

.. list-table::
   :header-rows: 1
   :widths: 22 12 38 28

   * - Chains (l04)
     - Flops
     - Start
     - At ``scan_out``
   * - 0, 2, 3
     - 705
     - lane *i*'s 178 flops, falling edge first, then a lockup latch
     - inverted
   * - 1
     - 704
     - lane 1's 178 flops, falling edge first, then a lockup latch
     - as shifted in
   * - 10
     - 705
     - the register port's 88 ``cfg_clk`` flops, then a lockup latch
     - inverted
   * - 5, 6, 7, 9, 12, 13, 15
     - 705
     - core flops only
     - inverted
   * - 4, 8, 11, 14
     - 704
     - core flops only
     - as shifted in

Every scan flop has only an inverting output, so a chain passes its bits with
alternating polarity and the lockup latches do not invert. A chain of an odd
length, eleven of the sixteen here, returns its pattern inverted. The chains
are stitched again on each new layout, so their lengths can change between
releases. The register port's flops are on chain 10, as in release 1.1 (chain
11 in release 1.2). A full load takes 705 shifts, 7.05 us at 100 MHz.

In shift mode every data port is timed at 45% of the scan period, counted from
the scan clock at the flops. ``scan_in`` may change from the scan clock edge
up to that point, and the functional inputs must be held or changed only at
it. The tester samples ``scan_out``, and the functional outputs if it wants
them, 45% of the period ahead of the next edge, and every output holds its
value until that sampling point. ``scan_out`` is defined in shift mode only. In
the timing model each ``scan_out`` pin carries the block's wire from the buffer
to the pin, up to 33.8 fF on ``scan_out[1]``.

Only the functional and shift modes are timed. Other settings of
``test_mode`` and ``scan_en``, a capture on ``scan_clk`` among them, are not
signed off.

Views
-----

``make views`` writes the hand-off views of the final layout (l04) into
``build/views/``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``esc.gds``
     - the layout with the standard cells merged; the SRAMs are the kit's
       abstract macros
   * - ``esc.lef``
     - abstract with signal pins on M4 to M6, obstructions on M1 to M9 and
       supply pins on M9, byte for byte release 1.1's
   * - ``esc_ss.lib``, ``esc_tt.lib``, ``esc_ff.lib``
     - timing models at SS (0.63 V, 100 C), TT and FF, each written in a
       session of its own from the functional constraints at 941.176 ps
       without driving cells, for both grades
   * - ``esc_ss.spef`` and the others
     - parasitics of the final layout; the kit has one extraction rule set,
       so the three files hold the same wires
   * - ``esc.v``
     - the final netlist without fill and taps
   * - ``esc_func.sdc``, ``esc_func_1250.sdc``
     - the block's functional constraints as read by the router, at 941.176
       ps and at 800 ps
   * - ``esc_shift.sdc``
     - the block's shift mode constraints as read by the router

The two functional files differ only in the core period and in what follows
from it: the 45% budgets of ``sf_strobe`` and the scan ports, and the
crossings' maximum delays. The engine port's 612 ps are in both. The timing
models leave out exceptions given with ``-through`` or ``-to`` (the crossings'
maximum delays), so the crossings are closed inside the block and the models
carry only the port budgets. The core period enters none of their arcs, so
one set of models serves both grades.

Timing models
-------------

The abstract and the three timing models are also committed in ``views/``,
and the sign-off checks that they equal the ones that ``make views`` builds.
``make view-check`` holds the SS and FF models against the block's own
timing of the final layout with its extracted parasitics, each corner in a
session of its own. Both sides are taken against the clock at the block's
pin, with no slew on the data and clock pins and the 4 fF of the functional
constraints outside each output. The table gives the worst pin of each group
in ps, from run l04. A setup or hold figure is the time that data must be
stable at the pin before or after the clock edge at its clock pin, and a
lane's figures cover both edges of its clock.

.. list-table::
   :header-rows: 1
   :widths: 30 18 13 13 13 13

   * - Port group
     - Figure
     - Model SS
     - Layout SS
     - Model FF
     - Layout FF
   * - lane 0 data and frame
     - setup
     - 42.6
     - 42.6
     - 20.9
     - 20.9
   * - lane 0 data and frame
     - hold
     - 39.1
     - 39.1
     - 23.3
     - 23.3
   * - lane 1 data and frame
     - setup
     - 44.9
     - 44.9
     - 22.4
     - 22.4
   * - lane 1 data and frame
     - hold
     - 39.4
     - 39.4
     - 22.8
     - 22.8
   * - lane 2 data and frame
     - setup
     - 44.7
     - 44.7
     - 22.5
     - 22.5
   * - lane 2 data and frame
     - hold
     - 38.0
     - 38.0
     - 22.4
     - 22.4
   * - lane 3 data and frame
     - setup
     - 49.3
     - 49.3
     - 24.4
     - 24.4
   * - lane 3 data and frame
     - hold
     - 36.1
     - 36.1
     - 21.4
     - 21.4
   * - vec_ready
     - setup
     - -144.4
     - -144.4
     - -91.4
     - -91.4
   * - vec_ready
     - hold
     - 201.9
     - 201.9
     - 128.9
     - 128.9
   * - vec_data, vec_probe, vec_tag, vec_valid
     - clock to output, max
     - 377.7 (396.6)
     - 396.5
     - 232.2 (243.8)
     - 243.5
   * - vec_data, vec_probe, vec_tag, vec_valid
     - clock to output, min
     - 312.8 (297.2)
     - 297.2
     - 199.6 (189.6)
     - 189.8
   * - cfg_req, cfg_write, cfg_addr, cfg_wdata
     - setup
     - -57.5
     - -57.5
     - -50.5
     - -50.5
   * - cfg_req, cfg_write, cfg_addr, cfg_wdata
     - hold
     - 207.0
     - 207.0
     - 140.3
     - 140.3
   * - cfg_rdata, cfg_ack, irq
     - clock to output, max
     - 401.1 (421.2)
     - 421.1
     - 234.1 (245.8)
     - 245.4
   * - cfg_rdata, cfg_ack, irq
     - clock to output, min
     - 336.5 (319.6)
     - 319.8
     - 205.3 (195.1)
     - 195.1
   * - sf_strobe
     - setup
     - -40.1
     - -40.1
     - -59.4
     - -59.4
   * - sf_strobe
     - hold
     - 133.5
     - 133.5
     - 112.0
     - 112.0

The setup and hold figures agree exactly, because the models hold the
block's 5% OCV derate in their checks. The clock-to-output arcs are written
without it, so on their own they read 5% early at the maximum and 5% late at
the minimum (19 ps and 16 ps on the engine port at SS), which is optimistic
for both setup and hold at the receiver. The chip's cell derate puts it
back, as the figures in parentheses show. The chip must therefore derate the
``esc`` instance with ``-cell_delay`` (0.95 early, 1.05 late) as it does its
own cells, and must not add a ``-cell_check`` derate, which would count the
block's derate twice on the checks. ``make view-check`` compares the outputs
in that way and fails on any pin more than 2 ps from the block's timing. In
l04 no pin was more than 0.4 ps apart.

Each output pin's capacitance in the model stands for the block's wire to
the pin, and the timer adds it to the chip's load. The engine outputs are
driven from beside their pins and show at most 0.35 fF (``vec_data[179]``),
while ``irq`` shows 1.49 fF. The clock pins carry the block's insertion delay
as clock tree arcs, so the chip must be timed with propagated clocks. With
ideal clocks a timer takes that insertion out of the output arcs, and every
engine output then reads about 280 ps early in the SS model (the clock tree
arc of ``clk_core`` at zero slew). The TT model is built and compared by the
sign-off like the others, but it is not held against the layout.

The models leave out the crossings' maximum delays. These are the
``set_max_delay`` of one core period (941.176 ps or 800 ps, by grade),
without clock latency, between each lane clock and ``clk_core`` in both
directions and between ``cfg_clk`` and ``clk_core``, and the same bound on the
reset wires. A model keeps no path between two of the block's clocks, so a
chip-level run cannot check these paths. They are closed inside the block and
timed by the sign-off on its final layout under both configurations. Any
change to the layout must be signed off again at the block level, at both
grades, and written out with ``make views``.

Known limits
------------

* The SRAM views are typical only. Paths through the SRAMs are timed with a
  10% derate instead of 5%, on the SRAMs' delays and on their setup and
  hold checks, and the SRAM power, and with it the IR drop, rests on the
  specification's estimates.
* The last stage of the flow repairs hold in both modes, at SS and FF, on the
  sign-off's own extraction of the routed layout. Its margin is the largest
  gap that it measures between its own hold timing and the sign-off's,
  rounded up to 0.5 ps (a gap of 2.2 ps and a margin of 2.5 ps in l04). The
  sign-off reads +2.1 ps at FF in both modes and at both grades, on the
  register file's holding register into the probe SRAM. The closest scan
  input is ``scan_in[7]`` into its chain's first flop, +3.0 ps at FF in shift
  mode.
* The core skew at SS is 70.9 ps against the 80 ps limit (l04), most of it the
  early clocks of the SRAMs and the ready flop. The ready flop's tap was
  chosen within the same limit, so there is little room for a change to the
  core tree.
* Every bench run uses its grade's core period with the lanes at 500 MHz and
  the register and scan clocks at 100 MHz (release 1.2.1). A lane reset
  right after a report's header is simulated at both grades' ratios of lane
  to core clock, at four phases of the lane words against the core edges
  (design review, row G2).
* The IR drop holds only for the bump pattern above, with ideal supplies at
  the bumps.

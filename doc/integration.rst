Integration notes
=================

The block is one hard macro, ``esc``, of 151.5 x 226.3 um (core 149.4 x
224.1 um). It holds nine SRAM macros, has signal pins on three edges and its
supply on M9 straps, and routes its signals on M1 to M7. This note gives what
the chip needs to place it, feed it, time it and test it. The ports and
registers themselves are in the interface specification, and the figures
below come from sign-off run s02 unless another run is named (see the runs
table).

Views
-----

``make views`` writes the hand-off views into ``build/views/``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``esc.gds``
     - the layout with the standard cells merged; the SRAMs are the kit's
       abstract macros
   * - ``esc.lef``
     - abstract with pins and obstructions on M1 to M7, supply pins on M9
   * - ``esc_ss.lib``, ``esc_tt.lib``, ``esc_ff.lib``
     - timing models at SS (0.63 V, 100 C), TT and FF, each written in a
       session of its own from the functional constraints without driving
       cells
   * - ``esc_ss.spef`` and the others
     - parasitics of the final layout; the kit has one extraction rule set,
       so the three files hold the same wires
   * - ``esc.v``
     - the final netlist without fill and taps
   * - ``esc_func.sdc``, ``esc_shift.sdc``
     - the block's constraints for both modes as read by the router

The timing models leave out exceptions given with ``-through`` or ``-to``
(the crossings' maximum delays), so the crossings are closed inside the
block and the models carry only the port budgets.

Timing models
-------------

The abstract and the three timing models are also committed in ``views/``,
and the sign-off checks that they equal the ones that ``make views`` builds.
``make view-check`` holds the SS and FF models against the block's own
timing of the final layout with its extracted parasitics, each corner in a
session of its own. Both sides are taken against the clock at the block's
pin, with no slew on the data and clock pins and the 4 fF of the functional
constraints outside each output. The table gives the worst pin of each group
in ps, from run RUN. A setup or hold figure is the time that data must be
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
     - 42.7
     - 42.7
     - 21.4
     - 21.4
   * - lane 0 data and frame
     - hold
     - 35.1
     - 35.1
     - 21.1
     - 21.1
   * - lane 1 data and frame
     - setup
     - 42.5
     - 42.5
     - 21.2
     - 21.2
   * - lane 1 data and frame
     - hold
     - 36.1
     - 36.1
     - 21.6
     - 21.6
   * - lane 2 data and frame
     - setup
     - 42.1
     - 42.1
     - 21.1
     - 21.1
   * - lane 2 data and frame
     - hold
     - 38.2
     - 38.2
     - 22.3
     - 22.3
   * - lane 3 data and frame
     - setup
     - 41.6
     - 41.6
     - 21.5
     - 21.5
   * - lane 3 data and frame
     - hold
     - 36.8
     - 36.8
     - 21.2
     - 21.2
   * - ``vec_ready``
     - setup
     - -37.4
     - -37.4
     - -55.6
     - -55.6
   * - ``vec_ready``
     - hold
     - 125.7
     - 125.7
     - 103.7
     - 103.7
   * - ``vec_data``, ``vec_probe``, ``vec_tag``, ``vec_valid``
     - clock to output, max
     - 366.3 (384.6)
     - 384.6
     - 224.3 (235.6)
     - 235.3
   * - ``vec_data``, ``vec_probe``, ``vec_tag``, ``vec_valid``
     - clock to output, min
     - 311.5 (295.9)
     - 296.1
     - 194.7 (185.0)
     - 185.0
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - setup
     - 77.6
     - 77.6
     - 36.5
     - 36.5
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - hold
     - 59.7
     - 59.7
     - 43.9
     - 43.9
   * - ``cfg_rdata``, ``cfg_ack``, ``irq``
     - clock to output, max
     - 494.8 (519.5)
     - 519.3
     - 266.4 (279.7)
     - 279.4
   * - ``cfg_rdata``, ``cfg_ack``, ``irq``
     - clock to output, min
     - 401.6 (381.5)
     - 381.6
     - 225.7 (214.4)
     - 214.4
   * - ``sf_strobe``
     - setup
     - -48.8
     - -48.8
     - -58.0
     - -58.0
   * - ``sf_strobe``
     - hold
     - 124.7
     - 124.7
     - 103.8
     - 103.8

The setup and hold figures agree exactly, because the models hold the
block's 5% OCV derate in their checks. The clock-to-output arcs are written
without it, so on their own they read 5% early at the maximum and 5% late at
the minimum (18 ps and 15 ps on the engine port at SS), which is optimistic
for both setup and hold at the receiver. The chip's cell derate puts it
back, as the figures in parentheses show. The chip must therefore derate the
``esc`` instance with ``-cell_delay`` (0.95 early, 1.05 late) as it does its
own cells, and must not add a ``-cell_check`` derate, which would count the
block's derate twice on the checks. ``make view-check`` compares the outputs
in that way and fails on any pin more than 2 ps from the block's timing. In
the run above no pin was more than 0.4 ps apart.

Each output pin's capacitance in the model stands for the block's wire to
the pin (3.96 fF on ``vec_probe[0]``, whose driver sits 37 um from the pin),
and the timer adds it to the chip's load. The clock pins carry the block's
insertion delay as clock tree arcs, so the chip must be timed with
propagated clocks. With ideal clocks a timer takes that insertion out of the
output arcs, and ``vec_probe[0]`` then reads 83 ps instead of 346 ps. The TT
model is built and compared by the sign-off like the others, but it is not
held against the layout.

Against the lanes' window of 150 ps on each side of the edge, the worst lane
leaves 107 ps of setup and 112 ps of hold at SS before the 20 ps and 8 ps of
uncertainty. The chip's routing from the bumps to the west edge must keep
each lane's data and clock within what is left.

The models leave out the crossings' maximum delays. These are the
``set_max_delay`` of one core period, without clock latency, between each
lane clock and ``clk_core`` in both directions and between ``cfg_clk`` and
``clk_core``, and the same bound on the reset wires. A model keeps no path
between two of the block's clocks, so a chip-level run cannot check these
paths. They are closed inside the block and signed off on its final layout.
Integration must hold the following itself:

* ``clk_core`` is never faster than 941.176 ps at the block's pin, because
  every crossing bound is one such period.
* ``clk_core``, ``lclk0`` to ``lclk3`` and ``cfg_clk`` stay asynchronous
  to each other, and the chip's constraints declare them as asynchronous
  clock groups rather than time paths between them.
* The resets are asynchronous. Their setup arcs against ``clk_core``,
  ``cfg_clk`` and the lane clocks are the recovery checks of the reset
  synchronizers, which the block itself replaces by the bound above. The
  chip times them as asynchronous inputs and holds only the minimum
  lengths in the section on clocks and resets.
* Any change to the layout is signed off again at the block level and
  written out with ``make views``, since only that run sees the crossings.

Placement and pins
------------------

The lanes enter on the west edge (M4, one group of ten pins per lane, lane 0
to the north), the engine port leaves on the east edge (570 pins alternating
M4 and M6 at 0.288 um, ``vec_valid`` and ``vec_ready`` at the middle), and the
register port, ``sf_strobe``, ``irq``, clocks, resets and scan ports are on the
south edge (M5). The north edge has no signal pins. The engine's budgets assume
that the engine sits across the vectoring array, so the wire from the east
edge may take up to 35% of the core period in each direction.

Power
-----

VDD and VSS are M9 straps, 1.6 um wide at 5.4 um pitch, over an M8 mesh of the
same pitch, M7 and M5/M6 straps and M1/M2 rails. The static drop was judged
with a supply bump of 20 um on its rail's strap every 80 um along a row, VDD
and VSS in a checkerboard (a 40 um micro-bump array, as a package with the
modem die beside it suggests). With that feed it is 1.37% on VDD and 1.00% on
VSS at 68.7 mW, against 2% for each rail. The SRAM powers are the
specification's estimates (4 mW for each 256x128, 1.5 mW for the 128x64), so
the drop is an estimate too. A chip with sparser bumps must share the 2% with
its own grid, because the drops add.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Clock
     - Insertion at SS
     - Notes
   * - ``clk_core``
     - 284 ps
     - skew 76.6 ps, of which about 40 ps is the deliberate lead of the SRAM
       clocks; 34.5 ps among registers
   * - ``lclk0`` to ``lclk3``
     - 80 to 83 ps
     - spread under 4 ps over the capture flops; every data bit carries three
       delay buffers that track its clock
   * - ``cfg_clk``
     - small tree, 17 buffers
     - asynchronous to the core
   * - ``scan_clk``
     - buffer chain along the south and west edges
     - shift mode only; the clock multiplexers put it on every tree

The per-lane table at SS and FF, from the final layout's parasitics, is
written by ``make clock-targets`` into ``build/clock_targets/``. The worst bits
of the run for s02 were:

.. list-table::
   :header-rows: 1

   * - Lane
     - Insertion SS / FF (ps)
     - Spread SS / FF (ps)
     - Worst mismatch SS / FF (ps)
   * - 0
     - 80.2 / 44.0
     - 3.5 / 2.5
     - -12.4 / -6.6
   * - 1
     - 81.2 / 44.4
     - 3.6 / 2.5
     - -13.1 / -6.9
   * - 2
     - 82.9 / 45.1
     - 4.0 / 2.7
     - -15.1 / -7.7
   * - 3
     - 83.0 / 44.9
     - 3.3 / 1.9
     - -14.6 / -7.2

The budgets are 120 ps of insertion, 15 ps of spread and 60 ps of mismatch.
The three resets are asserted asynchronously and may come in any order. They
must be held for the minimum lengths in the specification (60 ns for
``rst_core_n`` and ``rst_cfg_n``, 6 ns for ``rst_lane_n``), with the clocks
that they clear running.

Test
----

Shift mode is ``test_mode`` = 1 and ``scan_en`` = 1 with ``scan_clk`` at up
to 100 MHz. There are 16 chains, ``scan_in[i]`` to ``scan_out[i]``, of 705
flops each but the last (691). Every scan flop has only an inverting output, so
a chain passes its bits with alternating polarity; the lockup latches between
trees do not invert. The twelve flops of the reset synchronizers are not on a
chain. In shift mode the functional inputs must be held, or changed only with
the scan inputs at 45% of the scan period after the scan clock, and the
resets must stay released. ``scan_out`` is defined in shift mode only.

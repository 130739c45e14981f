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

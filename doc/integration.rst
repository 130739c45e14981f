Integration notes
=================

The block is one hard macro, ``esc``, of 151.5 x 226.3 um (core 149.4 x
224.1 um). It holds nine SRAM macros, has signal pins on three edges and its
supply on M9 straps, and routes its signals on M1 to M7. This note gives what
the chip needs to place it, feed it, time it and test it. The ports and
registers themselves are in the interface specification. Every figure below
is from run s06, the sign-off of release 1.0 (see the runs table), unless the
section Release 1.1 says otherwise.

Release 1.1
-----------

Release 1.1 is release 1.0's layout with one functional ECO: the parser now
counts a report that ``rst_lane_n`` closes in the cycle after its header word 1
under counter 8, as the specification states (``eco/README.rst``). For the
chip:

* Outline, pins and their order, the clock trees and every placed cell but the
  ECO's are those of release 1.0; the sign-off's frozen check compares them with
  release 1.0's final layout. The register map and the ports are unchanged.
* The timing views were written again from the patched layout. They differ
  from release 1.0's only at ``vec_ready``: its setup requirement at
  ``clk_core`` is up to 4.2 ps smaller and its hold requirement up to 3.6 ps
  larger at SS (1.4 and 1.2 ps at FF), because one buffer of its path went to
  SLVT. Every other arc is within 0.4 ps of release 1.0's. The port budgets
  count from the register nearest the mean clock arrival, and that register
  changed with the ECO, so a figure counted from it can move by about 1 ps
  without any path changing.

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
     - Pins (run s06)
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

The engine port gives the chip 65% of the core period for the path between
the east edge and the engine's flops in each direction (see Engine port), so
the engine should sit close to the east edge. Each lane's capture flops sit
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
   :widths: 16 22 22 40

   * - Rail
     - Static drop (s06)
     - Limit
     - Worst point
   * - VDD
     - 1.33%, 9.31 mV
     - 2%, 14 mV
     - probe SRAM, (142.1, 13.0) um
   * - VSS
     - 0.93%, 6.49 mV
     - 2%, 14 mV
     - probe SRAM, (142.1, 12.6) um

The block draws 68.65 mW at TT on the bench's workload run (s06), 60.4 mW of
it in the SRAMs. The SRAM power rests on the kit's typical-only views and on
the specification's estimates (4 mW for each 256x128, 1.5 mW for the
128x64), so the drop is an estimate too.

The 2% holds from the supply to the cells, and the chip's drop up to the bumps
adds to the block's. The chip therefore shares the 2% with its own grid and
package. With the bump pattern above it has 4.7 mV left on VDD and 7.5 mV on
VSS. A chip with sparser bumps raises the block's part as well and must judge
the drop again with its own bump map.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 36 36

   * - Clock
     - Period
     - Tree
     - Insertion (s06)
   * - ``clk_core``
     - 941.176 ps
     - 983 buffers from the clock multiplexer beside the pin, and one buffer
       at each SRAM clock pin
     - 283.9 ps at SS, 188.9 ps at FF (latest)
   * - ``lclk0`` to ``lclk3``
     - 2 ns, both edges
     - ten buffers per lane beside its pins, no tree builder
     - 81.0 to 83.4 ps at SS, 44.6 to 45.0 ps at FF
   * - ``cfg_clk``
     - 10 ns
     - 15 buffers, after six delay buffers at the clock multiplexer
     - 244 ps at SS, 153 ps at FF (mean)
   * - ``scan_clk``
     - 10 ns
     - seven buffers along the south and west edges to the six clock
       multiplexers
     - 290 ps at SS in shift mode (mean)

The SRAM clocks run about 50 ps ahead of the median register on purpose,
because the SRAM inputs need 50 ps of hold at every corner and would otherwise
take several hold cells each. Most of the core skew with the SRAM clock pins
is that lead.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Core tree (s06)
     - SS (ps)
     - FF (ps)
     - Limit (ps)
   * - insertion
     - 283.9
     - 188.9
     - 350
   * - skew, SRAM clock pins included
     - 75.1
     - 50.2
     - 80
   * - skew, registers alone
     - 32.6
     - 24.4
     - 
   * - skew, late to early with OCV
     - 105.0
     - 69.4
     - 

Each lane's data and frame bits carry three delay buffers that track their
clock's insertion. The table gives each lane at SS and FF from the final
layout's parasitics (``make clock-targets``). The mismatch is the data delay
less the clock delay at the capture flop, worst over both flops, both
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
     - 81.7 / 44.8
     - 3.8 / 2.7
     - -17.0 / -8.9
   * - 1
     - 81.0 / 44.8
     - 4.4 / 3.4
     - -15.6 / -8.6
   * - 2
     - 82.4 / 44.6
     - 3.1 / 1.8
     - -17.5 / -8.5
   * - 3
     - 83.4 / 45.0
     - 3.3 / 1.9
     - -19.1 / -9.4
   * - limit
     - 120
     - 15
     - 60

Against the lanes' window of 150 ps on each side of the edge, the worst lane
in the timing model leaves 105.5 ps of setup and 108.5 ps of hold at SS (see
Timing models) before the 20 ps and 8 ps of uncertainty. The chip's wiring
from the bumps to the west edge must keep each lane's data and clock within
what is left, and the lane clocks must keep a 50% duty cycle.

The chip must hold the following itself, because the timing models cannot
show it:

* ``clk_core`` is never faster than 941.176 ps at the block's pin, because
  every crossing bound inside the block is one such period.
* ``clk_core``, ``lclk0`` to ``lclk3`` and ``cfg_clk`` stay asynchronous to
  each other, and the chip's constraints declare them as asynchronous clock
  groups rather than time paths between them.
* The chip is timed with propagated clocks, since the models carry the
  block's insertion as clock tree arcs.

Engine port
-----------

A vector is transferred in every cycle in which ``vec_valid`` is high, and
the engine must take it. ``vec_ready`` does not qualify the transfer. It goes
straight into one flop beside its pin, and the block answers it two cycles
later: if ``vec_ready`` is first low in cycle *t*, the block may still present
vectors in *t* and *t* + 1 and presents none from *t* + 2 until two cycles
after ``vec_ready`` is high again. The engine must therefore drop ready while
it still has room for two vectors. While ready stays high a slot drains at one
vector per cycle, and the first vector leaves 17 core cycles after the last
report word at the pins (limit 20), both measured by the bench in run s06.

The port is timed against the clock at the block's flops (the core tree's
mean arrival, 250 ps after the pin at SS in s06), not against the pin. The
chip has 612 ps (65% of the period) in each direction, counted from that
clock: an output must reach the engine's flop within 612 ps of the next edge,
and ``vec_ready`` may reach its pin up to 612 ps after the edge. The block
keeps 941 - 612 - 28 = 301 ps for its own flop, wire and setup. The minimum
delays are zero, so ``vec_ready`` must not change before that clock, and the
outputs may change right after it. ``sf_strobe`` is timed in the same way with
424 ps (45% of the period) for the chip.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Path (s06)
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Seen from the pin at SS (ps)
   * - ``vec_ready`` to the ready flop
     - +58.5
     - +39.9
     - setup -26.2, hold 120.0
   * - output register to ``vec_data``, ``vec_probe``, ``vec_tag``,
       ``vec_valid``
     - +138.5
     - +25.6
     - clock to output 288.0 to 430.0
   * - ``sf_strobe`` to its flop
     - +286.0
     - +27.3
     - setup -65.6, hold 141.8

The ``vec_ready`` path is the block's worst setup path. The last column comes
from the timing model (see Timing models) and is what a chip-level timer sees
at the pins.

Register port
-------------

The register port is a four-phase handshake on ``cfg_clk`` (100 MHz),
asynchronous to the core. ``cfg_addr``, ``cfg_write`` and ``cfg_wdata`` must
be stable while ``cfg_req`` is high, ``cfg_rdata`` is valid while ``cfg_ack``
is high after a read, and ``irq`` is a level on ``cfg_clk``. While the core is
in reset a request gets no acknowledge. It is served once the core leaves
reset. The register map and the handshake are in the interface specification.

The inputs and outputs have 4.5 ns (45% of the period) from ``cfg_clk`` at the
block's flops, with zero minimum delays. The register port tree carries six
delay buffers after its clock multiplexer for the shift mode, where it shares
``scan_clk`` with the core tree (see Test). In the flow they moved its mean
arrival at SS from 145 ps to 266 ps, against the core's 274 ps, and at
sign-off it is 244 ps against the core's 250 ps. In the functional mode the
delay costs nothing inside the block, but a timer at the pins sees it: at SS
in s06 the inputs need 170.8 ps of hold after ``cfg_clk`` at the pin (117.0 ps
at FF), and the outputs change 300.6 to 402.2 ps after it. Inside the block
every setup path of the port has more than 5.2 ns of slack, and hold is +14.8
ps on the inputs and +35.1 ps on the outputs at FF.

Resets
------

The three resets are active low, asserted asynchronously and released through
reset synchronizers inside the block. They may be asserted and released in
any order. Each must stay low for its minimum length with the clocks that the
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
run from ``scan_in[i]`` to ``scan_out[i]`` and hold 11,266 flops. The twelve
flops of the reset synchronizers are on no chain. Each chain's last flop drives
its ``scan_out`` through a buffer beside it.

.. list-table::
   :header-rows: 1
   :widths: 22 12 38 28

   * - Chains (s06)
     - Flops
     - Start
     - At ``scan_out``
   * - 0, 1, 2
     - 704
     - lane *i*'s 178 flops, falling edge first, then a lockup latch
     - as shifted in
   * - 3
     - 705
     - lane 3's 178 flops, then a lockup latch
     - inverted
   * - 10
     - 704
     - the register port's 88 ``cfg_clk`` flops, then a lockup latch
     - as shifted in
   * - 11
     - 705
     - core flops only
     - inverted
   * - 4 to 9, 12 to 15
     - 704
     - core flops only
     - as shifted in

Every scan flop has only an inverting output, so a chain passes its bits with
alternating polarity and the lockup latches do not invert. A chain of an odd
length, 3 and 11 here, returns its pattern inverted. A full load takes 705
shifts, 7.05 us at 100 MHz.

In shift mode every data port is timed at 45% of the scan period, counted from
the scan clock at the flops. ``scan_in`` may change from the scan clock edge
up to that point, and the functional inputs must be held or changed only at
it. The tester samples ``scan_out``, and the functional outputs if it wants
them, 45% of the period ahead of the next edge, and every output holds its
value until that sampling point. ``scan_out`` is defined in shift mode only. In
the timing model each ``scan_out`` pin carries the block's wire from the buffer
to the pin, up to 29.8 fF on ``scan_out[0]``.

Only the functional and shift modes are timed. Other settings of
``test_mode`` and ``scan_en``, a capture on ``scan_clk`` among them, are not
signed off.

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
     - abstract with signal pins on M4 to M6, obstructions on M1 to M9 and
       supply pins on M9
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
in ps, from run s06. A setup or hold figure is the time that data must be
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
     - 42.8
     - 42.8
     - 21.1
     - 21.1
   * - lane 0 data and frame
     - hold
     - 40.3
     - 40.3
     - 23.6
     - 23.6
   * - lane 1 data and frame
     - setup
     - 43.0
     - 43.0
     - 20.7
     - 20.7
   * - lane 1 data and frame
     - hold
     - 39.5
     - 39.5
     - 23.6
     - 23.6
   * - lane 2 data and frame
     - setup
     - 44.5
     - 44.5
     - 22.9
     - 22.9
   * - lane 2 data and frame
     - hold
     - 40.2
     - 40.2
     - 22.6
     - 22.6
   * - lane 3 data and frame
     - setup
     - 42.2
     - 42.2
     - 21.5
     - 21.5
   * - lane 3 data and frame
     - hold
     - 41.5
     - 41.5
     - 23.2
     - 23.2
   * - vec_ready
     - setup
     - -26.2
     - -26.2
     - -50.1
     - -50.1
   * - vec_ready
     - hold
     - 120.0
     - 120.0
     - 99.1
     - 99.1
   * - vec_data, vec_probe, vec_tag, vec_valid
     - clock to output, max
     - 409.5 (430.0)
     - 430.0
     - 246.3 (258.6)
     - 258.4
   * - vec_data, vec_probe, vec_tag, vec_valid
     - clock to output, min
     - 303.0 (287.9)
     - 288.0
     - 190.1 (180.6)
     - 180.6
   * - cfg_req, cfg_write, cfg_addr, cfg_wdata
     - setup
     - -23.8
     - -23.8
     - -30.1
     - -30.1
   * - cfg_req, cfg_write, cfg_addr, cfg_wdata
     - hold
     - 170.8
     - 170.8
     - 117.0
     - 117.0
   * - cfg_rdata, cfg_ack, irq
     - clock to output, max
     - 383.1 (402.3)
     - 402.2
     - 222.4 (233.5)
     - 233.1
   * - cfg_rdata, cfg_ack, irq
     - clock to output, min
     - 316.3 (300.5)
     - 300.6
     - 192.0 (182.4)
     - 182.5
   * - sf_strobe
     - setup
     - -65.6
     - -65.6
     - -67.0
     - -67.0
   * - sf_strobe
     - hold
     - 141.8
     - 141.8
     - 111.5
     - 111.5

The setup and hold figures agree exactly, because the models hold the
block's 5% OCV derate in their checks. The clock-to-output arcs are written
without it, so on their own they read 5% early at the maximum and 5% late at
the minimum (20 ps and 15 ps on the engine port at SS), which is optimistic
for both setup and hold at the receiver. The chip's cell derate puts it
back, as the figures in parentheses show. The chip must therefore derate the
``esc`` instance with ``-cell_delay`` (0.95 early, 1.05 late) as it does its
own cells, and must not add a ``-cell_check`` derate, which would count the
block's derate twice on the checks. ``make view-check`` compares the outputs
in that way and fails on any pin more than 2 ps from the block's timing. In
the run above no pin was more than 0.4 ps apart.

Each output pin's capacitance in the model stands for the block's wire to
the pin (3.96 fF on ``vec_probe[0]``, whose driver sits about 33 um from the
pin), and the timer adds it to the chip's load. The clock pins carry the
block's insertion delay as clock tree arcs, so the chip must be timed with
propagated clocks. With ideal clocks a timer takes that insertion out of the
output arcs, and ``vec_probe[0]`` then reads 90 ps instead of 352 ps in the
SS model. The TT model is built and compared by the sign-off like the others,
but it is not held against the layout.

The models leave out the crossings' maximum delays. These are the
``set_max_delay`` of one core period, without clock latency, between each
lane clock and ``clk_core`` in both directions and between ``cfg_clk`` and
``clk_core``, and the same bound on the reset wires. A model keeps no path
between two of the block's clocks, so a chip-level run cannot check these
paths. They are closed inside the block and signed off on its final layout,
and any change to the layout must be signed off again at the block level and
written out with ``make views``.

Known limits
------------

* The SRAM views are typical only. Paths through the SRAMs are signed off
  with a 10% derate instead of 5%, and the SRAM power, and with it the IR
  drop, rests on the specification's estimates.
* The flow repairs hold with 10 ps in hand at FF in both modes, but the
  sign-off reads +8.5 ps in the functional mode and +5.2 ps in shift mode on
  the same layout (s06). The layout tool times the core clock multiplexer
  about 3 ps faster at FF than the sign-off does. The worst hold path is the
  register port's write data into the probe SRAM in shift mode.
* The core skew at SS is 75.1 ps against the 80 ps limit (s06), most of it the
  SRAM clocks' lead, which leaves little room for a change to the core tree.
* The IR drop holds only for the bump pattern above, with ideal supplies at
  the bumps.

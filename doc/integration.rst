Integration notes
=================

The block is one hard macro, ``esc``, of 151.5 x 226.3 um (core 149.4 x
224.1 um). It holds nine SRAM macros, has signal pins on three edges and its
supply on M9 straps, and routes its signals on M1 to M7. One layout serves
two core clocks, the statement's 941.176 ps (1.0625 GHz) and 800 ps (1.25
GHz). This note gives what the chip needs to place it, feed it, time it and
test it. The ports and registers themselves are in the interface
specification. Every figure below is from run g03, the layout of release 1.2
and its sign-off runs at both clocks (see the runs table and
``runs/g01_speed_grade.rst``), unless a section says otherwise.

Release 1.2 and the two grades
------------------------------

Release 1.2 is one new layout, closed at 800 ps and signed off under two
configurations (run g05): ``esc`` at 941.176 ps, the statement's grade, and
``esc_1250`` at 800 ps. A chip takes the figures of the grade at which it runs
``clk_core``. Most figures belong to the layout alone and are the same at both
grades, so they are given once. Port timing and power differ, and both grades
are given there. For the chip:

* The outline, the pins and their order, the power grid and the clock
  structure (but for the ready flop's buffer below) are release 1.1's, built
  by the same floorplan scripts, and the abstract is byte for byte release
  1.1's. The netlist is release 1.1's
  synthesis. The ports and the register map are unchanged. Placement, the
  clock trees, repair and routing were done again at 800 ps.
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
     - Pins (s06, unchanged in g03)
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
     - Static drop at 941.176 ps (g03)
     - Static drop at 800 ps (g03)
     - Limit
     - Worst point, both grades
   * - VDD
     - 1.33%, 9.30 mV
     - 1.56%, 10.91 mV
     - 2%, 14 mV
     - probe SRAM, (142.1, 13.0) um
   * - VSS
     - 0.93%, 6.48 mV
     - 1.09%, 7.60 mV
     - 2%, 14 mV
     - probe SRAM, (142.1, 12.6) um

The block draws 68.43 mW at TT on the bench's workload run at 941.176 ps,
60.42 mW of it in the SRAMs, and 79.74 mW at 800 ps, 70.91 mW of it in the
SRAMs (g03). The SRAM power rests on the kit's typical-only views and on the
specification's estimates, 4 mW for each 256x128 and 1.5 mW for the 128x64 at
941.176 ps, scaled with the clock at 800 ps. The drop is therefore an
estimate too.

The 2% holds from the supply to the cells, and the chip's drop up to the bumps
adds to the block's. The chip therefore shares the 2% with its own grid and
package. With the bump pattern above it has 4.7 mV left on VDD and 7.5 mV on
VSS at 941.176 ps, and 3.1 mV and 6.4 mV at 800 ps. A chip with sparser bumps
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
     - Insertion (g03)
   * - ``clk_core``
     - 941.176 ps or 800 ps, by grade
     - 921 buffers from the pin through the clock multiplexer, one buffer at
       each SRAM clock pin and one for the ready flop
     - 288.2 ps at SS, 189.0 ps at FF (latest)
   * - ``lclk0`` to ``lclk3``
     - 2 ns, both edges
     - ten buffers per lane beside its pins, no tree builder
     - 79.6 to 84.9 ps at SS, 44.0 to 46.4 ps at FF
   * - ``cfg_clk``
     - 10 ns
     - 15 buffers, after seven delay buffers at the clock multiplexer
     - 265 ps at SS, 167 ps at FF (mean)
   * - ``scan_clk``
     - 10 ns
     - seven buffers along the south and west edges to the six clock
       multiplexers
     - 295 ps at SS in shift mode (mean)

The SRAM clocks run about 50 ps ahead of the median register on purpose,
because the SRAM inputs need 50 ps of hold at every corner and would otherwise
take several hold cells each. Most of the core skew with the SRAM clock pins
is that lead. The ready flop's clock is early on purpose too (see Engine
port). At SS it arrives 30.4 ps ahead of the next register, and it sets most
of the skew among the registers in the table below, which was 32.6 ps at SS in
release 1.1 (e01).

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Core tree (g03)
     - SS (ps)
     - FF (ps)
     - Limit (ps)
   * - insertion
     - 288.2
     - 189.0
     - 350
   * - skew, SRAM clock pins included
     - 75.5
     - 50.2
     - 80
   * - skew, registers alone
     - 63.8
     - 50.2
     - 
   * - skew, late to early with OCV
     - 105.4
     - 68.6
     - 

Each lane's data and frame bits carry three delay buffers that track their
clock's insertion. The table gives each lane at SS and FF from the final
layout's parasitics (``make clock-targets``, g03). The mismatch is the data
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
     - 83.1 / 45.6
     - 3.6 / 2.4
     - -18.6 / -9.9
   * - 1
     - 79.9 / 44.0
     - 3.5 / 2.6
     - -14.6 / -7.9
   * - 2
     - 79.6 / 44.2
     - 3.4 / 2.6
     - -15.3 / -8.6
   * - 3
     - 84.9 / 46.4
     - 3.8 / 2.3
     - -20.7 / -10.8
   * - limit
     - 120
     - 15
     - 60

Against the lanes' window of 150 ps on each side of the edge, the worst lane
in the timing model leaves 102.9 ps of setup and 107.0 ps of hold at SS (see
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
17 or 18 core cycles after the last report word at the pins (limit 20),
depending on where that word falls against the core edge. The bench's
workload run measured one vector per cycle and 17 cycles in run g03 at each
grade; over twelve seeds it gave 18 at seven of them at 800 ps and at one
at 941.176 ps (run g06).

The port is timed against the clock at the block's flops (the core tree's
mean arrival, 254.6 ps after the pin at SS in g03), not against the pin. The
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
208.2 ps after the pin at SS, 46.4 ps ahead of the mean (35.0 ps ahead at FF).
That lead gives the path its hold at FF with nothing but the port buffer and
the SLVT reset gate between the pin and the SLVT flop. Every other port
register is within 16 ps of the mean.

.. list-table::
   :header-rows: 1
   :widths: 28 16 16 16 24

   * - Path (g03)
     - Setup at SS, 941.176 ps (ps)
     - Setup at SS, 800 ps (ps)
     - Hold at FF, both grades (ps)
     - Seen from the pin at SS, both grades (ps)
   * - ``vec_ready`` to the ready flop
     - +159.5
     - +18.3
     - +19.1
     - setup -135.1, hold 191.3
   * - output register to ``vec_data``, ``vec_probe``, ``vec_tag``,
       ``vec_valid``
     - +177.0
     - +35.8
     - +25.7
     - clock to output 286.5 to 391.6
   * - ``sf_strobe`` to its flop
     - +252.1
     - +174.5
     - +29.9
     - setup -38.1, hold 127.7

At 800 ps the ``vec_ready`` path is the block's worst functional setup path.
Only ``scan_in[11]``, a scan port that carries no data in the functional
mode, is lower there (+6.4 ps). At 941.176 ps the worst setup path is a lane
input (``lane1_data[3]``, +83.3 ps). The last column comes from the timing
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
they moved its mean arrival at SS from 146 ps to 288 ps, against the core's
282 ps, and at sign-off it is 265 ps against the core's 255 ps. In the
functional mode the delay costs nothing inside the block, but a timer at the
pins sees it: at SS the inputs need 191.7 ps of hold after ``cfg_clk`` at the
pin (130.4 ps at FF), and the outputs change 319.6 to 406.0 ps after it.
Inside the block every setup path of the port has more than 5.2 ns of slack,
and hold is +13.7 ps on the inputs and +35.0 ps on the outputs at FF. These
figures (g03) are the same at both grades.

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

   * - Chains (g03)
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
   * - 11
     - 705
     - the register port's 88 ``cfg_clk`` flops, then a lockup latch
     - inverted
   * - 4 to 10, 12 to 15
     - 704
     - core flops only
     - as shifted in

Every scan flop has only an inverting output, so a chain passes its bits with
alternating polarity and the lockup latches do not invert. A chain of an odd
length, 3 and 11 here, returns its pattern inverted. The chains were stitched
again on the new layout, and the register port's flops moved from chain 10 in
release 1.1 to chain 11. A full load takes 705 shifts, 7.05 us at 100 MHz.

In shift mode every data port is timed at 45% of the scan period, counted from
the scan clock at the flops. ``scan_in`` may change from the scan clock edge
up to that point, and the functional inputs must be held or changed only at
it. The tester samples ``scan_out``, and the functional outputs if it wants
them, 45% of the period ahead of the next edge, and every output holds its
value until that sampling point. ``scan_out`` is defined in shift mode only. In
the timing model each ``scan_out`` pin carries the block's wire from the buffer
to the pin, up to 34.8 fF on ``scan_out[10]``.

Only the functional and shift modes are timed. Other settings of
``test_mode`` and ``scan_en``, a capture on ``scan_clk`` among them, are not
signed off.

Views
-----

``make views`` writes the hand-off views of the final layout (g03) into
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
in ps, from run g03. A setup or hold figure is the time that data must be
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
     - 41.2
     - 41.2
     - 19.9
     - 19.9
   * - lane 0 data and frame
     - hold
     - 42.5
     - 42.5
     - 24.9
     - 24.9
   * - lane 1 data and frame
     - setup
     - 45.3
     - 45.3
     - 22.4
     - 22.4
   * - lane 1 data and frame
     - hold
     - 39.4
     - 39.4
     - 22.9
     - 22.9
   * - lane 2 data and frame
     - setup
     - 47.1
     - 47.1
     - 23.1
     - 23.1
   * - lane 2 data and frame
     - hold
     - 39.5
     - 39.5
     - 23.4
     - 23.4
   * - lane 3 data and frame
     - setup
     - 38.5
     - 38.5
     - 18.8
     - 18.8
   * - lane 3 data and frame
     - hold
     - 43.0
     - 43.0
     - 25.2
     - 25.2
   * - vec_ready
     - setup
     - -135.1
     - -135.1
     - -85.9
     - -85.9
   * - vec_ready
     - hold
     - 191.3
     - 191.3
     - 122.3
     - 122.3
   * - vec_data, vec_probe, vec_tag, vec_valid
     - clock to output, max
     - 373.0 (391.7)
     - 391.6
     - 220.2 (231.2)
     - 231.0
   * - vec_data, vec_probe, vec_tag, vec_valid
     - clock to output, min
     - 301.5 (286.4)
     - 286.5
     - 191.4 (181.8)
     - 181.9
   * - cfg_req, cfg_write, cfg_addr, cfg_wdata
     - setup
     - -42.5
     - -42.5
     - -41.9
     - -41.9
   * - cfg_req, cfg_write, cfg_addr, cfg_wdata
     - hold
     - 191.7
     - 191.7
     - 130.4
     - 130.4
   * - cfg_rdata, cfg_ack, irq
     - clock to output, max
     - 386.9 (406.2)
     - 406.0
     - 227.6 (238.9)
     - 238.6
   * - cfg_rdata, cfg_ack, irq
     - clock to output, min
     - 336.3 (319.5)
     - 319.6
     - 205.3 (195.0)
     - 195.1
   * - sf_strobe
     - setup
     - -38.1
     - -38.1
     - -57.7
     - -57.7
   * - sf_strobe
     - hold
     - 127.7
     - 127.7
     - 110.4
     - 110.4

The setup and hold figures agree exactly, because the models hold the
block's 5% OCV derate in their checks. The clock-to-output arcs are written
without it, so on their own they read 5% early at the maximum and 5% late at
the minimum (19 ps and 15 ps on the engine port at SS), which is optimistic
for both setup and hold at the receiver. The chip's cell derate puts it
back, as the figures in parentheses show. The chip must therefore derate the
``esc`` instance with ``-cell_delay`` (0.95 early, 1.05 late) as it does its
own cells, and must not add a ``-cell_check`` derate, which would count the
block's derate twice on the checks. ``make view-check`` compares the outputs
in that way and fails on any pin more than 2 ps from the block's timing. In
g03 no pin was more than 0.4 ps apart.

Each output pin's capacitance in the model stands for the block's wire to
the pin, and the timer adds it to the chip's load. The engine outputs are
driven from beside their pins and show at most 0.25 fF (``vec_probe[15]``),
while ``irq`` shows 1.85 fF. The clock pins carry the block's insertion delay
as clock tree arcs, so the chip must be timed with propagated clocks. With
ideal clocks a timer takes that insertion out of the output arcs, and every
engine output then reads about 267 ps early in the SS model (the clock tree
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
* The last stage of the flow repairs hold with 10 ps in hand at FF in both
  modes, on the sign-off's own extraction of the routed layout. The sign-off
  reads +9.9 ps in the functional mode and +9.1 ps in shift mode (g03, both
  grades). The worst hold path is still the register port's write data into
  the probe SRAM in shift mode.
* The core skew at SS is 75.5 ps against the 80 ps limit (g03), most of it the
  SRAM clocks' lead. The ready flop's tap was chosen within the same limit, so
  there is little room for a change to the core tree.
* Every bench run uses its grade's core period with the lanes at 500 MHz and
  the register and scan clocks at 100 MHz (release 1.2.1). A lane reset
  right after a report's header is simulated at both grades' ratios of lane
  to core clock, at four phases of the lane words against the core edges
  (design review, row G2).
* The IR drop holds only for the bump pattern above, with ideal supplies at
  the bumps.

c02: hold at its cause
======================

Run c01 left 5,105 hold cells after the clock tree, and the final layout of s02
had 7,770, a fifth of its placed cells. The chains were stitched by location
after global placement, before any tree existed, so two neighbours on a chain
usually sat on different branches of the core tree. A hop between branches
that diverge near the root carries the on-chip variation of about 100 ps of
unshared clock path at the fast corner, and a hop onto a later branch its skew
too. ``flow/report_cells.tcl`` sorts the hold cells by the endpoint that they
serve. On s02's layout 5,759 were on scan inputs, 858 on SRAM inputs, 790 on
ports (325 of them on ``cfg_rdata`` in shift mode) and 363 between registers.

Changes
-------

The core part of each chain is now stitched again once the trees are built
(``flow/scan_order.tcl``), in the tree's own depth-first order: at each net
the later branches first and the flops on the net last. Neighbours then share
the deepest branch the tree has for them, and most hops between leaves go from
a later arrival to an earlier one. The sequence is cut into 16 chains of 704 or
705 flops. The lane and register port leads are put in their own tree's order
in the same way, falling-edge flops first, and keep their lockup latches. The
last flop of each chain drives its scan output through a buffer beside it.

In shift mode every tree hangs on ``scan_clk``. The register port tree's mean
arrival was 145 ps against the core's 274 ps at SS, so every path between the
two was a hold path there. Six buffers after its multiplexer now bring it to
266 ps. In the functional mode ``cfg_clk`` is asynchronous and its port budgets
count from its own mean arrival, so the delay costs nothing there. The
functional outputs in shift mode now hold until the tester's sampling point at
45% of the period, as the functional inputs already did.

Timing repair after the tree is a stage of its own (``flow/repair.tcl``) with
both modes loaded, and every hold repair keeps 10 ps in hand at FF in both
modes. The repair pads ends that meet the margin narrowly as well: on the
routed layout it put 945 cells on a dozen ends under the margin. It now mends
only the ends under the margin.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - Trial
     - Hold cells
     - Result
   * - chains by location (s02)
     - 7,770
     - 5,759 on scan hops
   * - leaves of a strip visited nearest first, with a penalty for a later leaf
     - 1,141 after the tree
     - setup -63.6 ps at SS: a chain's last flop drove the long wire to its pin
   * - chains in the tree's depth-first order, 10 ps margin
     - 1,225 after the tree
     - 175 on scan hops, 676 on SRAM inputs
   * - leads in their own tree's order
     - 1,102 after the tree
     - 45 on scan hops
   * - write registers of the SRAMs delayed by three buffers after their
       clock gates
     - 487 after the tree
     - 38 on SRAM inputs, but core skew 125.9 ps at SS (registers alone 83.1);
       rejected
   * - hold repair mends only ends under the margin (kept)
     - 951 on the final layout
     - hold +10.0 ps in the flow's timing in both modes

Before and after
----------------

Sign-off figures of s02 and s04, hold cells from ``flow/report_cells.tcl`` on
the final layouts.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - Figure
     - s02
     - s04
   * - hold cells on scan hops
     - 5,759
     - 94
   * - hold cells between registers
     - 363
     - 141
   * - hold cells on SRAM inputs
     - 858
     - 619
   * - hold cells on ports
     - 790
     - 97
   * - hold cells in all
     - 7,770
     - 951
   * - hold WNS, func, FF / SS (ps)
     - +5.6 / +20.4
     - +8.5 / +25.3
   * - hold WNS, shift, FF / SS (ps)
     - +5.6 / +20.4
     - +5.2 / +22.9
   * - setup WNS, func, SS (ps)
     - +70.9
     - +58.5
   * - placed cells
     - 38,995
     - 32,180
   * - cell area (um2)
     - 6,734.6
     - 6,270.1
   * - power (mW)
     - 68.69
     - 68.65
   * - wire length (um)
     - 367,597
     - 382,700
   * - core skew at SS, with / without the SRAM clock pins (ps)
     - 76.6 / 34.5
     - 75.1 / 32.6

The aim of at most 1,000 hold cells is met. The hold margin is 10 ps at FF in
both modes in the flow's own timing, but the sign-off reads 8.5 ps (func) and
5.2 ps (shift) on the same layout, with 50 and 59 ends under 10 ps. The layout
tool times the core clock multiplexer 3 ps faster at FF than the sign-off does
(28.95 against 31.9 ps in shift mode), and most of those ends are captured
behind it. Raising the routed repair's margin to 15 ps to cover the gap took
2,172 hold cells, 1,010 of them on scan hops, so it was not kept.

Wire length grew by 4%: the chains in tree order leave the strips, and the
scan wire from a chain's pins to its first and last flop is longer.

What remains
------------

SRAM inputs hold most of the cells (619). Each SRAM input needs 50 ps of hold
at every corner (a typical-only view). The SRAM clocks run about 50 ps ahead of
the median register, and that lead is what the 80 ps skew limit leaves: the
skew is 75.1 ps at SS with the SRAM clock pins and 32.6 ps among the registers
alone. The write registers sit near the median, so their inputs still need a
cell each at FF. Delaying the write registers instead (the trial above) moved
the cells onto the SRAMs' skew.

Between registers (141) the largest groups are the lane FIFO entries, written
from the capture flops two levels higher in the short lane tree, and the
lane pointer synchronizers in shift mode. The ports (97) are the register
port's address and data flops behind their clock gate, later than the register
port tree's mean arrival. The report counts a cell under a port only where
buffers alone stand between them, so the three cells behind ``vec_ready``'s
gate count between registers.

Worst paths at sign-off
-----------------------

From s04's extracted timing. Setup at SS, func mode:

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Path
     - Slack (ps)
     - Class and limit
   * - ``vec_ready`` to ``ready_q``
     - +58.5
     - engine port input: 35% of the period for the pin-to-flop path, of which
       142 ps are the hold cells that the zero minimum delay asks for
   * - ``lane3_data[3]`` to ``fall_q[3]`` (lanes 1, 2, 0 next, +87.3 to +87.7)
     - +87.0
     - lane capture: the 150 ps window less the delay cells that match the
       clock, at the bit with the longest wire
   * - ``u_report_parser.hdr_count[0]`` to ``u_slot_tracker.compare_one``
     - +138.6
     - parser to tracker: the 16-bit serial window compare in one cycle
   * - ``vec_valid`` output
     - +138.5
     - engine port output: 35% of the period from the output register
   * - ``u_transpose_reader.skid_valid`` to bank 0 ``addr_in[3]``
     - +141.8
     - bank read: the reader's address across the pair columns to the SRAM

Hold at FF:

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Path
     - Slack (ps)
     - Class and limit
   * - ``u_reg_port.wdata_q[1]`` to probe table ``wd_in[33]``, shift
     - +5.2
     - register port to SRAM in shift mode: 50 ps SRAM hold across the
       register port and core trees
   * - ``u_reg_port.wdata_q[0]`` to probe table ``wd_in[32]``, shift
     - +5.4
     - as above
   * - ``u_reg_port.wdata_q[2]`` to probe table ``wd_in[34]``, shift
     - +7.6
     - as above
   * - ``write_gray_q[0]`` to the write pointer synchronizer, lane 1, shift
     - +8.3
     - lane tree to core tree in shift mode
   * - lane 3 ``rise_q[1]`` to FIFO entry 7 ``data_q[1]``, func
     - +8.5
     - lane capture to FIFO entry, two tree levels apart

Not checked here: hold at TT in shift mode on its own (the sign-off's TT figure
is +15.3 ps in both modes).

Runs
====

One row for each run that decided something. Timing is setup and hold WNS in
``func`` at SS (hold at SS before the clock tree), with 5% OCV, 10% on the
SRAMs and the limits' uncertainty. Area is the standard-cell area without
taps. A dash means the stage was not reached.

.. list-table::
   :header-rows: 1
   :widths: 8 22 12 10 10 10 10 8 10

   * - Run
     - Change
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - p01
     - real RTL, pair columns touching (``WBUF_DEPTH`` = 2)
     - placed
     - -149.3
     - -2,496
     - -8.1
     - -
     - -
     - 5,060
   * - p02
     - 14 um channel between the pair columns
     - placed
     - +98.0
     - 0
     - -8.1
     - -
     - -
     - 5,060
   * - p03
     - ``WBUF_DEPTH`` = 4
     - placed
     - +98.1
     - 0
     - -8.1
     - -
     - -
     - 6,082

   * - c01
     - clock trees, post-tree repair (estimated parasitics)
     - clock tree
     - +69.4
     - 0
     - +5.8 (FF)
     - -
     - -
     - 7,300
   * - r01
     - routing, ECO in func mode only
     - GDS
     - +83.5
     - 0
     - shift -88
     - 0
     - 0
     - 6,836
   * - r02
     - M8 and M9 straps at 5.4 um pitch
     - GDS
     - +83.3
     - 0
     - shift -88
     - 0
     - 0
     - 6,836
   * - s01
     - shift-mode input budget, first whole sign-off
     - sign-off, FAIL
     - +70.9
     - 0
     - +5.6
     - 0
     - 0
     - 6,735
   * - s02
     - ECO port buffers keep the port's net
     - sign-off, PASS
     - +70.9
     - 0
     - +5.6
     - 0
     - 0
     - 6,735

   * - s03
     - ``make signoff`` from a fresh clone
     - sign-off, PASS
     - +70.9
     - 0
     - +5.6
     - 0
     - 0
     - 6,735
   * - c02
     - chains in the clock tree's order, repair in both modes with 10 ps of hold
     - GDS
     - +58.9
     - 0
     - +10.0
     - 0
     - 0
     - 6,270
   * - s04
     - sign-off of c02's layout, figures recorded
     - sign-off, PASS
     - +58.5
     - 0
     - +5.2
     - 0
     - 0
     - 6,270
   * - s05
     - release candidate: ``make signoff`` from a fresh clone, with the release bars
     - sign-off, PASS
     - +58.5
     - 0
     - +5.2
     - 0
     - 0
     - 6,270
   * - s06
     - release 1.0: ``make signoff`` from a fresh clone of the release commit
     - sign-off, PASS
     - +58.5
     - 0
     - +5.2
     - 0
     - 0
     - 6,270

   * - e01
     - release 1.1: functional ECO of the lane-reset counting fix on release 1.0's final layout,
       one buffer to SLVT; figures recorded
     - sign-off, PASS
     - +61.8
     - 0
     - +5.2
     - 0
     - 0
     - 6,270

   * - e02
     - release 1.1: ``make signoff`` from a fresh clone of the release commit
     - sign-off, PASS
     - +61.8
     - 0
     - +5.2
     - 0
     - 0
     - 6,270

   * - e03
     - release 1.1: ``make signoff`` from a fresh clone of the release commit, beside the lock,
       after the equivalence bad input was mended
     - sign-off, PASS
     - +61.8
     - 0
     - +5.2
     - 0
     - 0
     - 6,270

   * - g01
     - release 1.1's layout timed at 800 ps under the grade's constraints (612 ps engine port,
       derated SRAM checks)
     - sign-off, slack
     - -79.6
     - -178 (flow's timer)
     - +0.2
     - -
     - -
     - 6,270

   * - g02
     - release 1.1's flow unchanged at 800 ps, from release 1.1's netlist
     - routed, sign-off slack
     - -31.5
     - -31.5
     - -43.5 (before ECO)
     - -
     - 0
     - -

   * - g03
     - release 1.2: ready flop on its own clock buffer, repair at 800 ps, ECO on the sign-off's
       SPEF; signed off under ``esc`` and ``esc_1250``, figures recorded
     - sign-off, PASS
     - +6.4 (800 ps), +83.3 (941 ps)
     - 0
     - +9.1
     - 0
     - 0
     - 6,334

   * - g04
     - trial: g03 with the SRAM clock lead at 30 ps
     - routed, sign-off slack
     - +14.2
     - 0
     - -49.6 (before ECO)
     - 0
     - 0
     - -

   * - g05
     - release 1.2: ``make signoff`` from a fresh clone of 6e5fd1a, both configurations with the
       release bars, and the project's own checks
     - sign-off, PASS
     - +6.4 (800 ps), +83.3 (941 ps)
     - 0
     - +9.1
     - 0
     - 0
     - 6,334

   * - g06
     - release 1.2.1 bench: every clock from its own period, E1's sweep at 800 ps at the four
       phases of the 4:5 ratio; function checks and gate simulation under ``esc_1250``
     - sign-off function checks, PASS
     - -
     - -
     - -
     - -
     - -
     - -

   * - g07
     - release 1.2.1: ``make signoff`` from a fresh clone, both configurations with the release
       bars, and the project's own checks
     - sign-off, PASS
     - +6.4 (800 ps), +83.3 (941 ps)
     - 0
     - +9.1
     - 0
     - 0
     - 6,334

   * - l01
     - release 1.2.1's sign-off power by group and the SRAMs' access duty (no new run)
     - sign-off reports of g07
     - -
     - -
     - -
     - -
     - -
     - 6,334
   * - l02
     - a clock gate on each SRAM, enable register from the next cycle's access; bench at both
       periods, read-pipeline model
     - RTL
     - -
     - -
     - -
     - -
     - -
     - -
   * - l03
     - trials t1 to t4: gates in the tree stage, hold mended before routing only where it
       misses, ECO margin from the measured gap; t3 failed ``constrained`` (``scan_in``'s
       crossings), t4 passed both sign-offs with 62.1 ps of clock pin slew at SS
     - sign-off, PASS (t4)
     - +16.3 (800 ps), +81.3 (941 ps)
     - 0
     - +3.6
     - 0
     - 0
     - 6,255
   * - l04
     - release 1.3 layout: t4 with a buffer after the timeout clock gate; sign-off under both
       configurations with ``--record``; 386 hold cells; power 44.24 / 51.02 mW
     - sign-off, PASS
     - +18.1 (800 ps), +81.0 (941 ps)
     - 0
     - +2.1
     - 0
     - 0
     - 6,250
   * - l05
     - release 1.3: ``make signoff`` from a fresh clone, both configurations with the release
       bars, and the project's own checks
     - sign-off, PASS
     - +18.1 (800 ps), +81.0 (941 ps)
     - 0
     - +2.1
     - 0
     - 0
     - 6,250
   * - m01 t9
     - spare clusters over the whole free core (85), tree built to every spare, lane branches
       for distant sinks; ``esc_1250`` sign-off all but the record passed, power 51.74 mW
     - sign-off, FAIL (record)
     - +9.7 (800 ps)
     - 0
     - +1.0
     - 0
     - 0
     - 6,399
   * - m01 t14
     - core spare pairs hung on tree nets after the tree by timed arrival; power 51.44 mW at
       t11, core skew 102.3 ps at SS
     - clock targets, FAIL
     - +3.0 (flow, 800 ps)
     - 0
     - +0.9 (flow)
     - 0
     - 0
     - -
   * - m01 t15
     - release 1.4 layout: 72 clusters covering the placed cells, pins and scan clock path;
       sign-off under both configurations with ``--record``; power 44.79 / 51.66 mW (pending)
     - sign-off, PASS
     - +12.3 (800 ps), +80.9 (941 ps)
     - 0
     - +2.1
     - 0
     - 0
     - 6,378
   * - m02
     - release 1.4: ``make signoff`` from a fresh clone, both configurations with the release
       bars, and the project's own checks
     - sign-off, PASS
     - +12.3 (800 ps), +80.9 (941 ps)
     - 0
     - +2.1
     - 0
     - 0
     - 6,378
   * - n01
     - release 1.5: patch stage on release 1.4's final layout (spare flop, NAND2 and inverter;
       revision ties), nine nets routed with the rest held, sign-off under ``esc_eco`` and
       ``esc_eco_1250``
     - sign-off, PASS
     - +11.1 (800 ps), +80.9 (941 ps)
     - 0
     - +2.1
     - 0
     - 0
     - 6,378
   * - n02
     - release 1.5: ``make signoff`` from a fresh clone (release 1.4 rebuilt and checked, the
       patch, both ECO configurations with the release bars, own checks with ``ECO=1``), then
       ``make signoff-1.4``
     - sign-off, PASS
     - +11.1 (800 ps), +80.9 (941 ps)
     - 0
     - +2.1
     - 0
     - 0
     - 6,378
   * - q01
     - release 1.6: release 1.5's function in the sources, six spare clock gates, far clock
       taps driven from their source end, SRAM leads set after routing; three layouts, the last
       signed off with ``--record``
     - sign-off, PASS
     - +7.4 (800 ps), +80.4 (941 ps)
     - 0
     - +2.0
     - 0
     - 0
     - 6,392
   * - q02
     - release 1.6: ``make signoff`` from a fresh clone of 8075aaa, ``make release-1.5`` and
       ``make release-1.4``; the same final DEF, both older releases rebuilt, but the faults
       under ``esc`` could not run (their copies lacked the TT SPEF)
     - sign-off, FAIL (faults)
     - +7.4 (800 ps), +80.4 (941 ps)
     - 0
     - +2.0
     - 0
     - 0
     - 6,392
   * - q03
     - release 1.6: ``make signoff`` from a fresh clone of 014bfa1, ``make release-1.5`` and
       ``make release-1.4``
     - sign-off, PASS
     - +7.4 (800 ps), +80.4 (941 ps)
     - 0
     - +2.0
     - 0
     - 0
     - 6,392
   * - w01
     - release 1.7: the wide outline, one row of four pairs, reader's control above the middle
       seam, probe SRAM in the north band, east pins at 0.25 um
     - global route
     - +7.6 (800 ps)
     - 0
     - +0.6
     - 1
     - -
     - 6,178
   * - w02
     - wide: spare places counted by row, spare gates listed first, spare subtree target, port
       buffers on ``dont_touch`` loads
     - routed, own checks
     - -
     - -
     - -
     - 0
     - 3
     - 6,418
   * - w03
     - wide: bank backs 0.074 um apart, spare reach 18 um, tap list without destroyed leaves
     - sign-off, FAIL (record); own checks, FAIL (SRAM lead 44.8 ps, spare reach 26.4 um)
     - +1.7 (800 ps)
     - 0
     - +1.9
     - 0
     - 0
     - 6,421
   * - w04
     - wide: spare cover of long nets' ways, wider SRAM lead step; signed off with ``--record``
     - sign-off, PASS
     - +3.8 (800 ps), +80.3 (941 ps)
     - 0
     - +4.3
     - 0
     - 0
     - 6,419
   * - w05
     - release 1.7: ``make signoff`` from a fresh clone of ddd0def (both layouts, all four
       configurations), ``make release-1.5`` and ``make release-1.4``
     - sign-off, PASS (all four)
     - +3.8 (800 ps), +80.3 (941 ps) wide; +7.4, +80.4 tall
     - 0
     - +4.3 wide, +2.0 tall
     - 0
     - 0
     - 6,419 wide, 6,392 tall
   * - x01
     - release 1.8: the six repairs and their bench tests, in the simulator at both core
       periods, with the bench cases and the sign-off's bench
     - bench, PASS
     - -
     - -
     - -
     - -
     - -
     - -
   * - x02
     - the repaired netlist in both outlines; start held to the whole percent; spare pocket
       under the tall probe SRAM
     - routed, own checks FAIL (wide SRAM leads 40.6 ps, clock pin 73.5 ps)
     - +11.1 tall, +21.1 wide (800 ps)
     - 0
     - +4.7 tall, +3.0 wide
     - 0
     - 0
     - -
   * - x03
     - forty SRAM taps judged; no lead size over 59 ps of slew
     - routed, own checks FAIL (wide bank 6 lead 56.5 ps)
     - -
     - -
     - -
     - 0
     - -
     - -
   * - x04
     - a source buffer on every SRAM gate
     - routed, own checks FAIL (wide gate output 68.2 ps)
     - -
     - -
     - -
     - 0
     - -
     - -
   * - x05
     - stronger clock gate where its output passes 55 ps; ``esc`` with ``--record``
     - sign-off ``esc`` FAIL (power 45.047 mW against 44.68); own checks PASS on both
     - +80.7 (941 ps) tall
     - 0
     - +1.0
     - 0
     - 0
     - 6,463.0 tall, 6,474.7 wide
   * - x06
     - power of release 1.7's rebuilt tall layout; spare slack given to power
     - power
     - -
     - -
     - -
     - -
     - -
     - -
   * - x07
     - release 1.8: ``make signoff`` with ``--record`` from a fresh clone (both layouts, all four
       configurations)
     - sign-off, PASS (all four)
     - +22.2 (800 ps), +80.7 (941 ps) tall; +10.5, +86.1 wide
     - 0
     - +1.0 tall, +2.1 wide
     - 0
     - 0
     - 6,463.0 tall, 6,474.7 wide

From c01 on, WNS and hold are sign-off figures on extracted parasitics where
the stage is sign-off (from g01 on at 800 ps unless a row gives both clocks), and the worst over SS, TT and FF and both modes; c02's
are the flow's own extracted timing after the ECO stage. Overflow counts gcell
edges over capacity at global routing, and DRC the router's violations and the
sign-off's DRC deck.

Records: p01_p02_column_channel.rst, p03_write_buffer_depth.rst,
c01_clock_trees.rst, r01_r02_power_grid.rst, s01_first_signoff.rst,
s02_port_buffers.rst, s03_clean_signoff.rst, c02_scan_order.rst,
s05_s06_release.rst, e01_lane_reset_count.rst, g01_speed_grade.rst,
g06_bench_at_grade.rst, l01_power_baseline.rst, l02_sram_clock_gates.rst,
l03_hold_at_cause.rst, l04_l05_release.rst, m01_m02_spares.rst, n01_n02_metal_eco.rst,
q01_q03_release_1_6.rst, w01_w05_release_1_7.rst, x01_x07_release_1_8.rst.

Runs w01 to w05: release 1.7, the wide layout
=============================================

Runs w01 to w04 made the wide layout in the working checkout, each from the stage that its change
touched, at 8 threads. Run w04's layout was signed off under ``esc_wide_1250`` and ``esc_wide``
with ``--record`` after ``make gds views OUTLINE=wide`` and ``make views-commit OUTLINE=wide``.
Run w05 is ``make signoff`` in a fresh clone of the release commit beside the lock, with an empty
build folder, which builds and signs off both layouts. Between the runs the tall flow was run
again through the final DEF after every script change, and each time ``make stage-compare``
found all 14 stages equal to release 1.6's (``tests/stages_release_1_6.md5``, from ``make
stage-table`` on release 1.6's commit).

The floorplan at the first placement
------------------------------------

The three wide paths were measured on the placed layout at 800 ps with ideal clocks (``make
place OUTLINE=wide``, ``data_paths.rpt``): worst setup slack of the class, and the longest
start-to-end distance with its slack. Release 1.6's placed layout, measured the same way, is
beside them.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Class
     - Release 1.6, tall
     - Run w01, wide
     - Run w04, wide
   * - write bus, unpacker to write buffers
     - +150.4 ps; 161.4 um at +368.0
     - +140.7 ps; 156.4 um at +500.9
     - +137.5 ps; 135.5 um at +464.9
   * - reader's address and control to the banks
     - +160.6 ps; 161.2 um at +245.9
     - +88.9 ps; 167.9 um at +231.7
     - +129.4 ps; 173.2 um at +261.5
   * - tone vectors, staging to vector register
     - +292.9 ps; 181.8 um at +367.9
     - +258.9 ps; 200.0 um at +284.7
     - +308.3 ps; 155.7 um at +325.0
   * - probe word to the reader
     - +424.7 ps; 25.4 um
     - +375.8 ps; 135.9 um
     - +375.8 ps; 136.4 um
   * - engine port outputs
     - +30.0 ps; 3.9 um
     - +21.5 ps; 6.7 um
     - +21.6 ps; 17.2 um
   * - whole design (setup WNS)
     - +30.0 ps
     - +13.1 ps
     - +21.6 ps

The reader's control landed above the seam between banks 3 and 4, and no path came near the
period: the release 1.1 failure (a seam 18 um off, -149 ps) did not recur, since the north band
gives the control a place beside the middle of the row. The longest reader path runs 173 um to
bank 0's enable with 261 ps to spare. The probe word's 136 um are from the probe SRAM to the
reader's per-slot probe registers, which the placer keeps near the output strip where the probe
bits leave. At global route run w01 read +7.63 ps of setup and +0.59 ps of hold with one gcell
edge over capacity (release 1.6: +7.94 and +0.24 ps, four edges), and 506.7 mm of wire against
462.4 mm. Run w04's global route left four gcell edges one track over, all in the south band (x
147 to 169 um, y 19 to 28 um, tightest area 94%), and none at the east edge, where the 570
engine pins stand 0.5 um apart on each of M4 and M6. The router reached every pin there with no
violation.

Layouts
-------

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Run
     - Change
     - Result
   * - w01
     - the outline files and the wide floorplan: one row of four pairs, strips 20.15 and 14.11 um,
       probe SRAM in the north band, lanes over the whole west edge, east pins at 0.25 um
     - the spare stage found no cluster place in the west strip; once fixed, the tree stage
       stopped on a spare gate list entry that an earlier gate's hang had destroyed; at global
       route +7.63 / +0.59 ps, one edge over
   * - w02
     - spare places counted by row, spare gates listed first, spare target below the core median
       where the subtree's spread needs it, port buffers on ``dont_touch`` loads in the ECO stage
     - clock targets passed (tree pins 59.1 ps); three router spacing violations where bank
       backs stood 0.020 um apart; spare reach 25.81 um (a clock leaf buffer above bank 0); 631
       hold cells
   * - w03
     - backs at least 0.072 um apart (880 sites a pair), spare reach 18 um, a destroyed leaf leaves
       the tap list, the wide configurations read the shared netlist
     - routing clean; ``esc_wide_1250`` passed all but ``record`` (power 51.402 mW, setup +1.7 ps,
       hold +1.9 ps); bank 1's SRAM lead 44.8 ps; spare reach 26.38 um (a lane reset buffer in
       the empty south-west band)
   * - w04
     - the spare cover takes the straight ways of long nets, leaving out macros and their halos;
       the SRAM lead step tries stronger and weaker pin buffers when no pair reaches the window
     - every own check passed; ``esc_wide_1250`` and ``esc_wide`` passed with ``--record``; the
       release layout (final DEF e0d6219f...)

Causes and fixes
----------------

The spare stage puts cluster places on every fourth row. Release 1.6 counts row segments in the
order of their y. In the wide bank row the macros cut every row into six segments, and that count
landed on segments 1, 3 and 5 only, never on the west strip, so the cover found 3,516 cells out of
reach. The wide outline counts rows by their y. The tall outline keeps its count, since it must
rebuild release 1.6.

The tree stage walked the instance list for spare gates while it hung them, and hanging a gate can
destroy the leaf buffer that drove its input. In the wide layout that buffer came later in the
list. The gates are now listed first. A destroyed leaf net also leaves the list of taps, since a
later gate may try it (run w03's first tree stage did).

The wide core tree is tight: its latest register was 5.6 ps after its median (release 1.6: 9.0
ps), so a spare subtree with 8 ps of its own spread, aimed at the median, ran past the latest
register. A subtree now aims its median lower by the difference. In the tall layout every subtree's
spread is under the room, so its taps stay.

The ECO stage puts a buffer at each bare port. In the wide layout ``scan_en`` was bare, and it
reaches the test enables of the ``dont_touch`` spare gates, which the database refuses to
disconnect. The port buffer loop now lifts ``dont_touch`` on the load for the move and sets it
again.

Banks placed from the previous one's edge and rounded up to the next site stood 0.020 um apart
where their backs meet. Their obstructions cover M1 to M4 over the whole macro, and M4 asks 0.072
um between wide shapes, so the router left three spacing violations, one per seam (run w02). The
backs now stand at least 0.072 um apart (``back_spacing``), 0.074 um on the site grid, and the
layout check holds the gap.

The spare reach is judged on the final layout, where the tree and repair stages have added cells
that the cover, made after global placement, never saw. At a reach of 19 um a clock leaf buffer
above bank 0 stood 25.81 um from the nearest spare (run w02). At 18 um, a buffer that repair put
on the lane reset's way from the reset gate in the south band to lane 3's synchronizer, across the
empty south-west band, stood 26.38 um away (run w03). The wide outline now also covers both
straight ways from each net's driver to each load over 20 um away, less the points over a macro
or its halo: 86 clusters and 148.8 um2 (67 and 116.4 um2 before), and the worst cell 21.52 um
from a spare.

The SRAM lead step after routing could bring a lead up only as far as its fastest pin and source
buffer pair. Bank 1 came out of the tree stage at 49.0 ps on estimates with that pair already in
place, 45.0 ps once routed, and 44.8 ps on the final layout (run w03). Where no pair comes within
a ps of the 47 to 53 ps window, the step now also tries a stronger and a weaker pin buffer. In
run w04 bank 2 (44.7 ps routed) reached 47.5 ps with the first pairs. Release 1.6's leads all lie
within a ps of the window, so the tall layout does not take the new sizes.

The wide configurations first named ``$flow/synth/esc.v`` for the synthesized netlist, which the
wide build does not have, since both layouts share ``build/flow/synth``. ``size``, ``equiv`` and
``gatesim`` could not run (run w02's sign-off). They now name the shared netlist.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - w02
     - w03
     - w04
   * - router violations after the ECO stage
     - 3
     - 0
     - 0
   * - spare reach (um), limit 25
     - 25.81
     - 26.38
     - 21.52
   * - SRAM leads at SS (ps), 45 to 55
     - pass
     - 44.8 to 52.9
     - 47.6 to 53.3
   * - worst clock-tree pin slew at SS (ps), 60
     - 59.1
     - 57.2
     - 58.2
   * - hold cells, 1,200
     - 631
     - not counted
     - 370
   * - setup / hold at 800 ps, sign-off (ps)
     - not judged
     - +1.7 / +1.9
     - +3.8 / +4.3
   * - power at 800 ps, TT (mW), 52.51
     - not judged
     - 51.40
     - 51.35

Report excerpts
---------------

Run w04, ``esc_wide_1250`` with ``--record``::

    PASS  slack        42 of 42 items passed, 333 s
    PASS  power        9 of 9 items passed, 1294 s
    PASS  ir           2 of 2 items passed, 1564 s
    figures: ... power_mw=51.351 period_ns=0.8 setup_slack_ns=0.003826 hold_slack_ns=0.004342 ...
    SIGNOFF PASS esc_wide_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    slack setup/func/SS | 0.003826 ns (at least 0), vec_ready to u_transpose_reader.ready_q$_SDFF_PP0_/D
    drop/VDD | 0.78986 % (at most 2), 5.53 mV at clkbuf_6_0__f__12396_ (97.47, 72.09)

Run w04, ``make clock-targets OUTLINE=wide`` at SS in ``func``::

    core insertion (late)                  307.6     350.0  pass
    core skew (late, slow)                  61.1      80.0  pass
    clock tree pin slew, func (worst)       58.2      60.0  pass
    spare flops on clk_core: 162, late arrival 278.6 to 304.0 ps, worst clock pin slew 19.5 ps (spare_48_flop1)

Run w04, ``make spares OUTLINE=wide``::

    pass  reach: 31563 functional cells, worst 21.52 um, limit 25 um

Release run
-----------

Run w05, ``make signoff`` in a fresh clone of ddd0def beside the lock with an empty build folder,
built both layouts from the one synthesized netlist and signed them off, and ``make release-1.5``
and ``make release-1.4`` ran in the same clone beside it::

    SIGNOFF PASS esc: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS esc_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    stages: PASS                      (tall, 14 stages against release 1.6's, final 258d49a1...)
    SIGNOFF PASS esc_wide: 31 passed; not applicable: frozen, antenna, levels
    PASS  rebuilt      4 of 4 items passed
    PASS  faults       8 of 8 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS esc_wide_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: ... power_mw=51.351 period_ns=0.8 setup_slack_ns=0.003826 hold_slack_ns=0.004342 ...
    stages: PASS                      (wide, 14 stages against run w04's, final e0d6219f...)

    build/releases/1.5/src/build/flow/final/esc.def: OK
    build/releases/1.5/src/build/flow/patch_final/esc.def: OK
    release 1.5: the rebuilt patch record equals eco/strobe_rise.txt
    build/releases/1.4/src/build/flow/final/esc.def: OK

Every own check passed on both layouts, each with its bad inputs failing: the four-state, bench
case and seed sweep checks once, and on each layout the four-state layout run, scan shift,
equivalence of the final netlist, clock targets, SLVT share, layout check, timing model check,
spares, revision trace and read, bump map and stage comparison. ``make signoff`` took 105 minutes,
the two older releases 18 minutes beside it.

What failed or went unchecked
-----------------------------

* The wide layout's setup slack at 800 ps is +3.8 ps, on ``vec_ready`` into the ready flop (the
  tall layout's +7.4 ps). The tree stage hangs the ready flop on an early clock buffer of its own
  in both layouts by the same rule, and no attempt was made to widen the margin.
* The SRAM lead step's stronger and weaker pin buffers were not needed on the release layout, so
  that path of the step has not run on a layout.
* The wide spare cover takes 86 clusters (148.8 um2, 0.44% of the core) against the tall layout's
  74; the ways of long nets pull some clusters into bands that hold few cells.
* The tall flow keeps two rules that only its outline needs, the spare places counted by row
  segment and the spare regions' nominal strips, so that it rebuilds release 1.6 exactly.
* The sign-off's timing and equivalence judge the spare gates open on both layouts, as in release
  1.6; only our own proof compares them closed.
* The wide picture in the integration notes is drawn from run w04's final DEF in the working
  tree, which run w05 rebuilt with the same checksum.

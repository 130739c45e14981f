Runs n01 and n02: release 1.5, the strobe by its rising edge in metal
=====================================================================

Run n01 is the making of release 1.5 in the working checkout: the patched copy and its synthesis,
the three patch stages on release 1.4's final layout (8 threads), the project's own checks with
``ECO=1``, and the whole sign-off under ``esc_eco`` and ``esc_eco_1250`` with ``--record``. Run n02
is ``make signoff`` and then ``make signoff-1.4`` in a fresh clone of the release commit beside the
lock, with an empty build folder. The base is release 1.4 (runs m01 and m02), rebuilt to its final
DEF e6f4a89b... before the patch.

Cause and fix
-------------

A source that holds ``sf_strobe`` for several core cycles advanced the slot timeouts and skip
timers once per cycle. The specification now counts a strobe on the rising edge of the sampled
level, and the slot tracker gets one register without reset (``strobe_last``) and the rise
(``eco/slot_tracker.patch``). ``ID`` moves to revision 0x02 (``eco/reg_file.patch``). The model and
bench patches follow the specification; the bench's ``timeout,strobe`` run covers levels of 1, 2
and 40 cycles, strobes one low sample apart, a level across a reservation, a ``TIMEOUT`` write and
a core reset's end, and fails on a tracker that counts every high cycle ("strobe, one and two
cycles high counter 11 read 00000001, expected 00000000").

The patch stage took ``spare_17_flop0``, the nearest of 134 spare flops on the free-running
``clk_core`` tree (13.0 um), and not ``spare_04``'s flops on ``cfg_clk`` (design review T1). Its D
takes the true strobe at the inverter after the register's QN, and ``spare_05``'s NAND2 and
inverter form the rise and its complement (T2). Nine nets were routed with every other wire held,
and their wiring spliced into the patched DEF.

Four things failed on the way and were mended:

* The first patch run stopped at its clock check: the path from the register to ``clk_core`` runs
  through the core clock multiplexer (an AO22), which the trace did not follow. It now follows the
  multiplexer's functional input.
* The next run stopped at ODB-0370: a ``dont_touch`` cell was disconnected before its flag was
  cleared (T5). The stage now clears the cell's and the net's flags before each edit and sets
  them again at the end.
* The sign-off's frozen M1 comparison failed with nine changes, each a new or removed VIA12 on a
  rewired net (T3). ``make masks`` shows M1 unchanged by the XOR of merged geometry, since every
  VIA12 enclosure lies inside a cell's M1 pin; the nine nets stand under ``except`` with that
  reason, and frozen then passed 11 of 11.
* ``make equiv ECO=1`` ended INCONCLUSIVE (exit 2, "no relation between the registers was
  found"), with release 1.4's synthesis stages as hints and again with the patched synthesis's.
  The patched synthesis's netlist against the same RTL proved EQUIVALENT in under a minute, so the
  cause was the spare flop's name. With the patched synthesis's stages as hints and the spare
  flop named after ``u_slot_tracker.strobe_last`` in the checker's netlist, the proof passed.

Report lines
------------

.. code-block:: text

   patch: spare flop spare_17_flop0, 13.0 um from the sampled strobe register (134 candidates on clk_core)
   patch: rise from spare_05_nand2_0 and spare_05_inv, 3.0 um from the middle of their pins
   patch: revision bit 0 now from u_reg_file.u_revision.u_bit0_low
   patch: revision bit 1 now from u_reg_file.u_revision.u_bit1_high
   patch: hold at spare_17_flop0/D 62.6 ps, setup through the rise 279.0 ps and its complement 279.0 ps (estimated wires)
   patch route: 33447 nets held as special wiring (798554 shapes)
   patch route: violations left by the router: 0
   splice: 9 nets take their wires from build/flow/patch_route/routed.def
   patch final: routing violations: 0
   patch final: hold at spare_17_flop0/D 61.7 ps, setup through the rise 270.7 ps (own extraction)

   masks: PASS, changed: M2 V1 V2 M3 V3 M4 V4 M5 V5 M6
   pass  reach: 31981 functional cells, worst 24.89 um, limit 25 um
   spare area: 122.33 um2 in 933 placed cells of 72 clusters, 3 cells used
   [info] [eqcheck] Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free ...

   PASS  frozen       11 of 11 items passed
           note: layer/M1: frozen.except allows 9 changes
   PASS  mutants      2 of 2 items passed   (27 of 30, 19 of 20)
   PASS  faults       8 of 8 items passed
   SIGNOFF PASS esc_eco: 31 passed; not applicable: antenna, levels, record

Release run n02
---------------

``make signoff`` in a fresh clone of commit 954c794 took 53 minutes. It rebuilt release 1.4's
layout and passed ``make release-1.4-check`` (netlist c674d67f..., final DEF e6f4a89b...), ran
the patch stages to the same final DEF as run n01 (md5 626bdb5f1ae179a5c7e28ababd6a535c), and
signed off with the release bars. Every own check passed with ``ECO=1`` and each bad input failed
as its rule requires. ``make signoff-1.4`` then ran in the same clone in 42 minutes: release 1.4's
sign-off with the release bars and its own checks all passed (``ID`` read 0x45534301 there).

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed
   PASS  frozen       11 of 11 items passed
   PASS  faults       8 of 8 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS esc_eco: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS esc_eco_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults
   revision read: esc.v: ID 0x45534302, revision 0x02
   revision read: swapped.v: ID 0x45534303, revision 0x03
   masks: PASS, changed: M2 V1 V2 M3 V3 M4 V4 M5 V5 M6
   eco record: eco/strobe_rise.txt equals the one built
   eco record: a spare gate moved, exit 1 (must be 1)

   make signoff-1.4:
   SIGNOFF PASS esc: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS esc_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.4 (m02)
     - Release 1.5 (n01)
   * - power at TT, 941.176 / 800 ps
     - 44.79 / 51.66 mW
     - 44.79 / 51.66 mW
   * - setup WNS, 941.176 / 800 ps
     - +80.9 / +12.3 ps
     - +80.9 / +11.1 ps
   * - hold WNS, both
     - +2.1 ps
     - +2.1 ps
   * - cells, area
     - 32,914, 6,378.2 um2
     - the same cells
   * - spare cells free
     - 936
     - 933
   * - core skew SS / FF, clock pin slew SS
     - 72.4 / 52.4 ps, 57.3 ps
     - 72.4 / 52.4 ps, 57.3 ps
   * - IR drop VDD, 941.176 / 800 ps
     - 0.55 / 0.65%
     - 0.55 / 0.65%
   * - mutants, coverage lines / branches
     - 28 of 30, 19 of 20
     - 27 of 30, 19 of 20; 98.75 / 97.75%
   * - ``ID``
     - 0x45534301
     - 0x45534302

The setup at 800 ps is 1.2 ps lower on ``vec_ready``, a path whose cells and wires the patch did
not touch. The new mutant survivor is revision bit 0 stuck at 0, which changes nothing at
revision 0x02.

What failed or went unchecked
-----------------------------

* The strobe test cannot see the reservation cycle or the cycle of a ``TIMEOUT`` write; it
  checks that each outcome changes once and that a held level counts once.
* The frozen comparison's cell figures (2 added, 2 removed) beside its ``base_layers`` item with 0
  changes were not traced in the tool; the record of the patch finds no cell added, removed,
  resized or moved.
* Hold and setup of the patched paths before routing rest on estimated wires and our own
  extraction; the sign-off's timing of the whole layout passed at both grades.

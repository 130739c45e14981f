Runs g06 and g07: release 1.2.1, the bench at the 1.25 GHz grade's clock ratio
==============================================================================

What changed
------------

Only the testbench changed; the RTL, constraints, scripts and layout are release 1.2's. Up to
release 1.2 the bench took the lane half period of ``lane_reset_header`` as 17/16 of the core
period, which is 1 ns at 941.176 ps but 0.85 ns (588 MHz lanes) at 800 ps. Its run, and the
``resets`` test that shares it, therefore stayed at 941.176 ps under ``esc_1250`` (design review,
row G2), and the sweep of row E1 never met the grade's ratio of 4 lane bytes to 5 core cycles.

The bench now takes every clock from its own period:

* ``clk_core`` follows ``+period_ns``; the lanes run at 500 MHz with up to 100 ppm between them
  (300 ppm in ``lanes``), with data and frame valid from 150 ps before to 150 ps after each edge
  and noise in between (before, data changed half way between edges); ``cfg_clk`` and
  ``scan_clk`` run at 100 MHz. Each run prints a ``CLOCKS`` line, and the summaries of
  ``workload``, ``errors``, ``timeout``, ``registers``, ``probe``, ``resets``, ``reset_min`` and
  ``lanes`` give the lane byte and the ``cfg_clk`` cycle in core cycles.
* ``lane_reset_header`` locks the lanes to the core at the ratio nearest 1 ns a byte, 16 bytes
  to 17 cycles at 941.176 ps (1.000004 ns a byte at the bench's 0.94118 ns) and 4 to 5 at 800 ps
  (1.000000 ns). The lane edges then fall at 16 or 4 phases of the core cycle. The sweep runs at
  four report phases a quarter cycle apart, which at 800 ps are all four, in reset steps of
  0.235 ns (941.176 ps) or 0.200 ns (800 ps), a quarter cycle or less. The first phase of each
  width starts 3 ns before the last byte, as before; later phases start two cycles of steps
  before the previous phase's first count, and every phase stops after 8 kept steps in a row
  and ends with one step at 25 ns.
* The timeout run's sweep no longer assumes when the lane receiver passes the last pair on. The
  strobe steps 1.5 ns at a time across the whole report first; the first step that is not late
  marks the report's end, and the cycles from two before the last late step to two after the
  first later step are then tried one at a time. Cycles are counted from the first rising core edge at or
  after the last byte at the pins, and the run prints the cycles at which the end met the
  timeout.
* The core reset of ``resets`` is asserted at four phases a quarter core cycle apart, and
  ``reset_min`` steps its resets across a lane FIFO transfer in half core cycles over four bytes
  (9 steps at 941.176 ps, 10 at 800 ps); both used fixed steps chosen for 941.176 ps before.
* ``design_1250.json`` runs all twelve runs at 800 ps (the sign-off adds ``+period_ns=0.8``);
  ``design.json`` keeps 0.94118.

Run g06 is the sign-off's function checks of the new bench in the working checkout (commit
aa01f87): ``signoff run signoff/esc_1250.toml --only design,bench,coverage,mutants,gatesim``
(7.5 minutes), ``make bench-cases``, and the workload run at seeds 1 to 12 at both periods. Run g07 is ``make signoff`` in a fresh clone of
aa01f87 beside the lock, with an empty build folder (42 minutes).

Release run
-----------

g07 rebuilt release 1.2's layout from the committed files: the final DEF has md5
4457a40e8fa6f49fdea712c143939fa7, release 1.2's. Its last lines:

.. code-block:: text

   PASS  bench        21 of 21 items passed, 233 s
           note: the runs took 50 s in all; over 40 s makes gatesim and mutants slow
   PASS  faults       8 of 8 items passed, 127 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS esc: 31 passed; not applicable: frozen, antenna, levels
   PASS  gatesim      24 of 24 items passed, 818 s
   PASS  mutants      2 of 2 items passed, 901 s
   SIGNOFF PASS esc_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check passed after it: the four-state reset check on the RTL and the layout, the bench
sweeps against their bad inputs, scan shift, equivalence, clock targets, SLVT share, the layout
check and the view check.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - sign-off figure
     - release 1.2 (g03)
     - release 1.2.1 (g07)
   * - setup WNS, 941.176 / 800 ps
     - +83.3 / +6.4 ps
     - +83.3 / +6.4 ps
   * - hold WNS
     - +9.1 ps
     - +9.1 ps
   * - power at TT, workload run, 941.176 / 800 ps
     - 68.43 / 79.74 mW
     - 68.49 / 79.80 mW
   * - slot latency, drain, dropped words (both)
     - 17 cycles, 1.0, 0
     - 17 cycles, 1.0, 0
   * - bench runs, sum of run times, ``esc`` / ``esc_1250``
     - 38.9 / 37.8 s
     - 50.8 / 38.4 s
   * - lines / branches covered at 800 ps
     - 98.761 / 97.796%
     - 98.761 / 97.796%
   * - mutants caught at 800 ps, all / control
     - 27 of 30 / 19 of 20
     - 27 of 30 / 19 of 20

The power moved by 0.1% with the same layout. The workload run that gives the activity changed
with the bench: the lane pins now carry noise between their data windows.

Lane reset sweep
----------------

Outcomes of ``+test=resets,lane_reset_header`` at 800 ps (``esc_1250`` in g06) and at
941.176 ps (``esc`` in g07), by width and report phase: N nothing counted, L one length error,
K kept (8 in a row, then the step at 25 ns). Each phase gives the last byte's distance after a
rising core edge, and the step and offset from the last byte of the first L. Every step counted
exactly once, every sweep ran N, then L, then K, and counter 8 moved by the number of L steps.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - width
     - 800 ps, steps of 0.200 ns
     - 941.176 ps, steps of 0.235 ns
   * - 4 (4 words)
     - 0.525 ns: 25 N 16 L, first L step 25 (+2.00 ns); 0.725 ns: 24 (+1.80); 0.125 ns: 27
       (+2.40); 0.325 ns: 26 (+2.20)
     - 0.147 ns: 25 N 12 L, first L step 25 (+2.88 ns); 0.382 ns: 24 (+2.64); 0.618 ns: 23
       (+2.40); 0.853 ns: 22 (+2.17)
   * - 5 (5 words)
     - 0.725 ns: 20 N 20 L, step 20 (+1.00); 0.125 ns: 19 (+0.80); 0.325 ns: 22 (+1.40);
       0.525 ns: 21 (+1.20)
     - 0.206 ns: 20 N 16 L, step 20 (+1.70); 0.441 ns: 19 (+1.46); 0.676 ns: 18 (+1.23);
       0.912 ns: 17 (+0.99)
   * - 16 (7 words)
     - 0.325 ns: 10 N 28 L, step 10 (-1.00); 0.525 ns: 9 (-1.20); 0.725 ns: 12 (-0.60);
       0.125 ns: 11 (-0.80)
     - 0.324 ns: 12 N 24 L, step 12 (-0.18); 0.559 ns: 11 (-0.42); 0.794 ns: 10 (-0.65);
       0.088 ns: 9 (-0.89)

The L steps run for 12 to 32 steps (three to eight core cycles) before the report is kept. The
first length error comes about 2 ns after the last byte of a 4-word report and about 1 ns before
that of a 7-word one, whose header word 1 is 3 bytes further from the end, and it moves by up to
three steps between phases a quarter cycle apart. At 941.176 ps the first phase takes release 1.2's
steps, but stops after 8 kept steps where release 1.2 went on to 13.7 ns after the last byte.

Bad inputs
----------

``make bench-cases`` runs each sweep in the simulator on the RTL (``BENCH PASS``) and on a
patched copy, at 0.94118 and 0.8 ns:

* ``tests/cases/e1_fix_reverted.patch`` is the report parser before commit 5ef762a. It fails the
  lane reset sweep at both clocks, at every width and phase, with a lost report one core cycle
  (four steps) after the first length errors: 48 failing checks at each clock. The first, at
  800 ps: ``lane_reset_header width 4 phase 0 step 29 (rst_lane_n 2.800 ns after the last byte):
  the report was lost, counter 8 4 to 4 ... the earlier reset of step 25 (2.000 ns after)
  counted it``; at 941.176 ps step 29, 3.815 ns after the last byte.
* ``tests/cases/end_abort_at_timeout.patch`` lets a timeout abort a report in the cycle that
  takes its end. The timeout sweep then never sees the middle outcome and fails at both clocks
  with ``the strobe sweep did not reach all three outcomes (late 17, end first 0, report first
  18)``.

Timeout sweep
-------------

The cycle at which the report's end met its slot's timeout, from the printed line of the run
(seed 1 is the sign-off's, at 800 ps in g06 and at 941.176 ps in g07; seeds 2 and 3 were run
alone from the working checkout):

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - seed
     - 800 ps
     - 941.176 ps
   * - 1 (g06, g07)
     - cycles 7 and 8 (last late step at 7, first later step at 9)
     - cycle 7 (6, 8)
   * - 2
     - cycles 7 and 8 (3, 7)
     - cycle 7 (6, 7)
   * - 3
     - cycle 8 (6, 8)
     - cycle 7 (7, 7)

Function checks at 800 ps
-------------------------

From g06 under ``esc_1250``: bench 21 of 21 items passed; coverage 98.761% of lines (877 of 888)
and 97.796% of branches (488 of 499), as in release 1.2; mutants 27 of 30 caught (1 set aside)
and 19 of 20 on control. The four survivors are release 1.2's (lane 3's clock inverted at its
multiplexer, the probe table's busy flag, the unpacker's ``wr_valid`` reset, the parser's return
to idle after a report's last word); no new mutant survived. The parser's survivor met the new
800 ps sweep at all four phases in the mutants run and passed it, as the specification allows
(Protocol models, section Mutants that no port shows). The case tried there for the unpacker's
survivor (a core reset swept over a report's end) ran at 941.176 ps and was not repeated at
800 ps.

Slot latency in the workload run, last report byte at the pins to the slot's first vector, by
seed (the sign-off runs seed 1):

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - period
     - cycles at seeds 1 to 12
   * - 800 ps
     - 17 17 18 18 18 17 18 17 17 18 18 18
   * - 941.176 ps
     - 17 17 17 17 17 17 18 17 17 17 17 17

The figure depends on where the lanes' random phases put the completing report's last byte
against the core edge, so the sign-off's 17 is not the worst case; 18 is the worst seen, within
the limit of 20.

What failed or went unchecked
-----------------------------

* The first version of the new sweep (four phases, each from 3 ns before the last byte to 13.9 ns
  after) took 9 to 10 s a run on its own; later phases now start near the previous phase's
  first count and stop after 8 kept steps, about 4.5 s for ``resets`` and the sweep together.
* The sign-off notes that the twelve runs took 56 s in all under ``esc_1250`` in g06 and 50.8 s
  under ``esc`` in g07, against its guide of 40 s (38.4 s under ``esc_1250`` in g07); alone they
  take about 28 s, ``registers`` 15 s of it. Gate simulation took 818 s under ``esc_1250`` in
  g07 and the mutants 901 s.
* The sweeps of ``registers`` that step a counter clear and a W1C write against the event that
  sets it move the report by 1 ns; the event moves with the lane receiver's pair writes, 2.125
  or 2.5 core cycles apart, so the case of both in the same cycle is not certain to be met at
  either grade. These sweeps check only that both outcomes come, in order.
* CI (``.ci/run``) in a fresh clone of c1f9643 passed 8 of 8 steps in 11 minutes with an empty
  HOME. A first attempt had also emptied the environment, which drops ``FLOW_HOME``, so that
  synthesis, the equivalence check and the early sign-off failed at their first step; the
  Makefile takes the kit's place from that variable.

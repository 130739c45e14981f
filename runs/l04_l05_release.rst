Runs l04 and l05: release 1.3, power and area recovery
=====================================================

Run l04 is the whole sign-off of the layout of commit d3a025d (final DEF md5 841d51d4...) in the
working checkout, under ``esc_1250`` and then ``esc``, with ``--record``, after ``make gds views``
and ``make views-commit``; the views and ``runs/signoff.csv`` are those of commits d3a025d and
ccecf11. The project's own checks ran on the same layout. Run l05 is ``make signoff`` in a fresh
clone of ccecf11 beside the lock, with an empty build folder. The layout's making, and the trial
t4 that this layout replaced for its clock slew at SS, are in ``runs/l03_hold_at_cause.rst``; the
baseline is run l01.

Sign-off of l04
---------------

.. code-block:: text

   SIGNOFF PASS esc_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: period_ns=0.8 setup_slack_ns=0.018068 hold_slack_ns=0.002083 power_mw=51.018
   PASS  faults       8 of 8 items passed, 141 s
   SIGNOFF PASS esc: 30 passed; not applicable: frozen, antenna, levels, record
   figures: period_ns=0.94118 setup_slack_ns=0.08103 hold_slack_ns=0.002083 power_mw=44.238

The project's own checks (``xprop``, ``bench-cases``, ``xprop-layout``, ``scan-shift``,
``equiv`` on the final stage, ``clock-targets``, ``vt-share``, ``check-layout``,
``view-check``) all passed on the same layout, each with its bad input failing. The equivalence
proof of the final netlist against the RTL under ``scan_en`` = ``test_mode`` = 0 ended
``EQUIVALENT (exit 0)`` with no compare point open; with one gate changed it ended
``NOT-EQUIVALENT (exit 1)``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2.1 (g07)
     - Release 1.3 (l04)
   * - power at TT, workload, 941.176 ps / 800 ps
     - 68.49 / 79.80 mW
     - 44.24 / 51.02 mW (-35.4% / -36.1%)
   * - SRAM clock pins, 941.176 ps / 800 ps
     - 25.72 / 30.26 mW
     - 1.46 / 1.47 mW
   * - a bank's clock active, 941.176 ps
     - every cycle
     - 6.39% of the cycles (0.1358 edges per ns against 2.125), ``ce_in`` 5.14%
   * - hold cells (``vec_`` outputs, scan hops, SRAM inputs, register paths, other ports)
     - 1,919 (504, 490, 582, 248, 95)
     - 386 (0, 10, 104, 177, 95)
   * - placed cells, standard-cell area
     - 33,256, 6,334.0 um2
     - 31,876, 6,250.5 um2
   * - synthesized cells, starting utilization
     - 27,764, 52.0%
     - 27,965, 52.009%
   * - setup WNS, 941.176 ps / 800 ps
     - +83.3 / +6.4 ps (``scan_in[11]``)
     - +81.0 (``lane3_data[3]``) / +18.1 ps (``vec_ready``)
   * - hold WNS
     - +9.1 ps
     - +2.1 ps (FF, both modes)
   * - ``vec_`` outputs at 800 ps, setup at SS / hold at FF
     - +35.8 / +25.7 ps
     - +41.1 / +26.6 ps
   * - core skew at SS / FF
     - 75.5 / 50.2 ps
     - 70.9 / 53.9 ps
   * - clock pin slew at SS (``make clock-targets``)
     - 57.1 ps
     - 53.6 ps
   * - static drop VDD / VSS, 941.176 ps
     - 1.33 / 0.93%
     - 0.63 / 0.72%
   * - wire length
     - 395,340 um
     - 374,463 um
   * - mutants (all / control)
     - 27 of 30, 19 of 20
     - 28 of 30, 19 of 20

Power by group
--------------

``make power-groups`` on l04's sign-off, the table of run l01 for the new layout. 941.176 ps:

   ============================  =====  ==========  =========
   Group                         Cells  Power (mW)  Share (%)
   ============================  =====  ==========  =========
   SRAM clock pins                   9       1.460        3.3
   SRAM other                        9       1.202        2.7
   registers                     11292       3.819        8.6
   clock tree buffers and gates   1222       2.277        5.1
   hold cells                      386       0.041        0.1
   other logic                   18976       1.939        4.4
   macro estimates                   9      33.500       75.7
   total                                    44.238      100.0
   ============================  =====  ==========  =========

800 ps:

   ============================  =====  ==========  =========
   Group                         Cells  Power (mW)  Share (%)
   ============================  =====  ==========  =========
   SRAM clock pins                   9       1.467        2.9
   SRAM other                        9       1.203        2.4
   registers                     11292       4.228        8.3
   clock tree buffers and gates   1222       2.609        5.1
   hold cells                      386       0.041        0.1
   other logic                   18976       2.019        4.0
   macro estimates                   9      39.450       77.3
   total                                    51.018      100.0
   ============================  =====  ==========  =========

Both grades are under their targets (51.4 and 59.9 mW). The SRAM clock pins saved 24.3 mW at
941.176 ps and 28.8 mW at 800 ps. The nine gates, the timeout gate's buffer and the enable
registers add about 0.07 mW to the clock tree and the registers, and the hold cells fell from
0.115 to 0.041 mW.

Release 1.2 rebuilt
-------------------

``make release-1.2`` ran once for this release, in the working checkout at commit 44e4b39, 4
minutes 17 seconds at 8 threads. Its last lines:

.. code-block:: text

   build/releases/1.2/src/build/flow/final/esc.def: OK
   release 1.2: a DEF with one component moved does not match (as it must not)

Release run
-----------

Run l05 is ``make signoff`` in a fresh clone of ccecf11 beside the lock, with an empty build
folder, 42 minutes 37 seconds. It rebuilt the final DEF of l04 (md5 841d51d4...), and gave:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 4 s
   PASS  faults       8 of 8 items passed, 100 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS esc: 31 passed; not applicable: frozen, antenna, levels
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS esc_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and every own check passed: ``xprop: PASS``, six ``bench-case: PASS``, ``scan shift: PASS, 16
chains``, ``Verdict: EQUIVALENT (exit 0)`` on the final netlist and ``NOT-EQUIVALENT (exit 1)``
on its bad input, ``clock targets: slow exit 0, fast exit 0`` with both bad inputs failing,
``vt share: PASS``, the layout checks, and ``view check: exit 0``. The figures equal l04's. The
bench runs took 59 s under ``esc`` and 48 s under ``esc_1250`` inside the sign-off.

What failed or went unchecked
-----------------------------

* t3's sign-off failed ``constrained`` on ``scan_in``'s crossings, and t4 left 62.1 ps of clock
  pin slew at SS (run l03); l04 mends both.
* The bench runs took 50 s (``esc``) and 44 s (``esc_1250``) inside the sign-off of l04, over its
  40 s guide (a note).
* The seed sweep of the workload's latency (run g06) was not repeated on the new RTL.
* Power is at TT on the one workload run of the locked bench, with activity from a run without
  cell delays, so glitch power is left out; the SRAMs' power rests on their views and the
  specification's estimates.

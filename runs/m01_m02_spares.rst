Runs m01 and m02: release 1.4, spare cells and the revision field
==================================================================

Run m01 is the making of release 1.4's layout in the working checkout, trials t1 to t15 at 8
threads, and the whole sign-off of the last one under ``esc_1250`` and ``esc`` with ``--record``,
after ``make gds views`` and ``make views-commit``. Run m02 is ``make signoff`` in a fresh clone
of the release commit beside the lock, with an empty build folder. The base is release 1.3 (runs
l04 and l05).

Trials
------

Each trial ran the flow from the first stage that its change touched and was judged on
``make spares``, ``make clock-targets``, the sign-off's slack, clocks and electrical checks and,
from t9 on, its power at 800 ps.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Trial
     - Change
     - Result
   * - t1
     - spares stage: greedy cover of the cells placed so far at 19 um, 64 clusters
     - spare reach 34.9 um at ``scan_clock_1``, a scan clock buffer that the tree stage puts on
       the empty south edge; sign-off clocks failed on 69.7 ps of slew at TT on the ready flop's
       clock pin; slack and electrical passed
   * - t2
     - the cover takes every free um of the core; SRAM gate taps within 130 um and an LVT pin
       buffer as a second choice
     - 86 clusters, 146.7 um2, reach 21.2 um; SRAM leads 45.6 to 51.9 ps at SS on estimates
   * - t3
     - the ready flop's clock buffer must keep the pin within 45 ps of slew on estimates
     - sign-off slack, clocks (25 of 25) and electrical passed at 800 ps
   * - t4, t5
     - release 1.4's RTL (revision ties, netlist c674d67f, start 52.003%); the route stage counts
       a missing congestion report as none; the unselected tie loses its net
     - 85 clusters; the ECO ended at -4.5 ps of hold at SS in shift mode on a scan input that
       had +2.0 ps before it
   * - t6
     - the ECO round repeats on its own extraction while a miss remains
     - round 2 closed it; ``make clock-targets`` failed on 64.3 ps of slew at SS at
       ``scan_lockup_0``; the whole sign-off failed design, bench, rtl and gatesim because
       ``design_1250.json`` did not list the revision wrapper
   * - t7, t8
     - distant sinks of each lane's FIFO branch on buffers of their own off the lane
       multiplexer
     - slew 60.1, then 52.2 ps, but lane 0's insertion rose from 81.7 to 117.0 ps
   * - t9
     - those buffers behind the FIFO buffer
     - every check passed: slew 58.1 ps, core skew 78.7 ps, SRAM leads 46.9 to 53.4 ps; the
       whole sign-off under ``esc_1250`` passed all but the record, but power was 51.74 mW at
       800 ps against 51.53
   * - t10, t11
     - core spare flops off the core net during the tree build and hung on the nearest leaf, far
       pairs on a buffer (SLVT BUFx4, then LVT BUFx2); the ready flop's buffer beside the flop
     - 51.53, then 51.44 mW at 800 ps, and 44.60 mW at 941.176 ps; but the spares read 174 to
       316 ps at SS and the core skew 141.5 ps
   * - t12 to t14
     - the leaf for each pair chosen by estimated, then by timed arrival against the median
       register
     - core skew 102.3 ps at SS (80.1 among the other registers)
   * - t15
     - back to the tree built to every spare; the cover takes the placed cells, the signal pins
       and the scan clock path instead of the whole free core
     - 72 clusters, 122.8 um2, reach 24.9 um; core skew 72.4 ps, slew 57.3 ps; power 51.66 mW
       at 800 ps; bank 4's SRAM lead 35.7 ps; the release layout

Cause and fix
-------------

The spares add up to 170 flops to the trees and over 1,000 cells to the rows. The first cover
reached only the cells placed so far, while the tree stage adds scan clock buffers along empty
edges. Covering every free um of the core (t2 to t14) placed 13 clusters in empty corners, and
the tree builder gave those pairs branches of their own: 65 more leaves and 16 more trunk buffers
than release 1.3, 0.47 mW of clock power at 800 ps beyond the flops' own 0.26 mW. The final cover
takes the placed cells and the places where later stages are known to add cells (the signal pins
and the scan clock path), which needs 72 clusters.

The spare sinks moved the core tree's taps, which stirred two old weak points: the ready flop's
own clock buffer stands beside its tap's driver, up to 100 um from the flop, and on a BUFx2 it
read 70 ps at TT in t1, and each lane's FIFO buffer drove sinks 80 um away. The ready flop's
choice now rejects a candidate over 45 ps of estimated slew, and the lane trees give distant
sinks a buffer behind the FIFO buffer, which keeps the multiplexer's load and the capture
insertion as they were.

Bank 7's SRAM clock had no early tree net within 100 um and led the median register by 38.2 ps in
release 1.3. With taps within 130 um, and an LVT pin buffer between the SLVT one and a delay
buffer (the smallest delay buffer steps the arrival by about 20 ps, more than the lead's 15 ps
window), every SRAM led by 46.9 to 53.4 ps at SS in t9, and bank 7 leads by 50.8 ps in t15. On
t15's tree bank 4 found no tree net early enough within 130 um and leads by 35.7 ps.

The ECO's one round of hold repair on the sign-off's SPEF pushed a neighbouring scan input from
+2.0 to -4.5 ps at SS in t5; the stage now repeats its round, up to three times, while its own
extraction shows a miss.

Power
-----

Power at TT on the workload, 800 ps, by group (``make power-groups``; release 1.3 from run l04):

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - Release 1.3
     - t9 (85 clusters, tree to every spare)
     - t11 (spares hung on leaves)
     - t15 (72 clusters)
   * - spare cells
     - 0
     - 0.258
     - 0.259
     - 0.217
   * - clock tree buffers below the leaves' level
     - 0.427
     - 0.757
     - 0.517
     - 0.701
   * - leaf buffers
     - 1.917
     - 2.036
     - 1.919
     - 2.067
   * - total
     - 51.018
     - 51.735
     - 51.443
     - 51.661

The target, 1% above release 1.3, is 51.53 mW at 800 ps and 44.68 mW at 941.176 ps. The spare
flops' own clock pins take about 0.22 mW, so the rest of the 0.51 mW allowed must carry the tree
to 67 core pairs spread over the core. Three attempts are above: the whole free core covered
(t9), the pairs hung on leaves after the tree (t10 to t14, under the target but with the core
skew broken), and the smaller cover (t15). The best layout that meets the skew is t15's, and the
miss stays open as a pending row (``signoff/pending``).

Sign-off of m01
---------------

.. code-block:: text

   SIGNOFF PASS esc_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... cell_area_um2=6378.2 wire_length_um=3.8415e+05 power_mw=51.661 period_ns=0.8
            setup_slack_ns=0.012298 hold_slack_ns=0.0021
   PASS  mutants      2 of 2 items passed, 984 s   (28 of 30, 19 of 20)
   PASS  rebuilt      4 of 4 items passed, 3 s
   PASS  faults       8 of 8 items passed, 122 s
   figures: ... power_mw=44.788 period_ns=0.94118 setup_slack_ns=0.08087 hold_slack_ns=0.0021
   SIGNOFF PASS esc: 30 passed; not applicable: frozen, antenna, levels, record

The project's own checks all passed on the same layout, each with its bad input failing:
``xprop``, ``bench-cases``, ``seed-sweep``, ``xprop-layout``, ``scan-shift`` (16 chains of 713
or 714 flops), ``equiv`` on the final netlist (``EQUIVALENT (exit 0)``, with one gate changed
``NOT-EQUIVALENT (exit 1)``), ``clock-targets`` (slow and fast, func and shift), ``vt-share``,
``check-layout``, ``view-check``, ``spares``, ``revision`` and ``revision-pairs``. ``make
clock-targets`` on t15: core skew 72.4 / 52.4 ps (SS / FF), worst clock pin slew 57.3 ps at SS in
both modes, each lane's spare pair at 88 to 105 ps of arrival and 42.5 to 56.8 ps of slew at SS,
with 35.5 ps or more of hold at SI.

.. code-block:: text

   pass  reach: 31978 functional cells, worst 24.89 um, limit 25 um
   spare area: 122.82 um2 in 936 placed cells of 72 clusters
   spares: PASS
   revision: read 0x01, expected 0x01
   revision read: esc.v: ID 0x45534301, revision 0x01
   revision read: swapped.v: ID 0x45534300, revision 0x00
   seed sweep: PASS, 24 runs, worst 18 cycles, limit 20 cycles

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (l04)
     - Release 1.4 (m01, t15)
   * - power at TT, workload, 941.176 ps / 800 ps
     - 44.24 / 51.02 mW
     - 44.79 / 51.66 mW (targets 44.68 / 51.53)
   * - spare clusters, cells, area
     - none
     - 72, 936, 122.8 um2; reach 24.9 um
   * - hold cells (``vec_`` outputs, scan hops, SRAM inputs, register paths, other ports)
     - 386 (0, 10, 104, 177, 95)
     - 413 (2, 8, 118, 185, 100)
   * - placed cells, standard-cell area
     - 31,876, 6,250.5 um2
     - 32,914, 6,378.2 um2 (936 and 122.8 um2 of them spares)
   * - synthesized cells, starting utilization
     - 27,965, 52.009%
     - 27,948, 52.003% (52.37% with the spares)
   * - setup WNS, 941.176 ps / 800 ps
     - +81.0 / +18.1 ps
     - +80.9 (``lane2_data[3]``) / +12.3 ps (``vec_ready``)
   * - hold WNS
     - +2.1 ps
     - +2.1 ps (FF, both modes)
   * - core skew at SS / FF
     - 70.9 / 53.9 ps
     - 72.4 / 52.4 ps
   * - core insertion at SS
     - 305.3 ps
     - 310.5 ps
   * - lane insertion at SS, spread, mismatch
     - 76.7 to 81.9, 4.4, 15.7 ps
     - 77.3 to 83.4, 4.0, 17.9 ps
   * - clock pin slew at SS
     - 53.6 ps
     - 57.3 ps
   * - SRAM lead at SS
     - 50.3 to 56.0 ps (bank 7 38.2)
     - 48.6 to 53.8 ps (bank 7 50.8, bank 4 35.7)
   * - static drop VDD / VSS, 800 ps
     - 0.74 / 0.84%
     - 0.65 / 0.61%
   * - wire length
     - 374,463 um
     - 384,146 um
   * - slot latency, seeds 1 to 12, 941.176 / 800 ps
     - not repeated (18 / 18 in release 1.2.1)
     - 17 to 18 / 17 to 18
   * - mutants (all / control)
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20

Release 1.3 rebuilt
-------------------

``make release-1.3`` ran once for this release, in the working checkout, 6 minutes 29 seconds at
8 threads:

.. code-block:: text

   build/releases/1.3/src/build/flow/final/esc.def: OK
   release 1.3: a DEF with one component moved does not match (as it must not)

Release run
-----------

Run m02 is ``make signoff`` in a fresh clone of 83a0313 beside the lock, with an empty build
folder, 44 minutes 2 seconds. It rebuilt the final DEF of m01 (md5 e6f4a89b...) and gave:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 4 s
   PASS  faults       8 of 8 items passed, 109 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS esc: 31 passed; not applicable: frozen, antenna, levels
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS esc_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and every own check passed: ``xprop: PASS``, six ``bench-case: PASS``, ``seed sweep: PASS, 24
runs, worst 18 cycles``, ``scan shift: PASS, 16 chains``, ``Verdict: EQUIVALENT (exit 0)`` on the
final netlist and ``NOT-EQUIVALENT (exit 1)`` on its bad input, ``clock targets`` slow and fast
in func and shift with exit 0 and the three bad inputs failing (exit 1, 1 and 2), ``vt share:
PASS``, the layout checks, ``view check: exit 0``, ``spares: PASS``, ``revision: PASS`` and the
gate-level reads ``ID 0x45534301`` and, swapped, ``ID 0x45534300``. The bench runs took 71 s
under ``esc`` and 66 s under ``esc_1250`` inside the sign-off.

What failed or went unchecked
-----------------------------

* t1 to t14 failed as the table says; each cause is mended in the flow or the attempt undone,
  not waived. The power target is missed at the release layout and stands in ``signoff/pending``.
* Bank 4's SRAM clock leads by 35.7 ps at SS on t15's tree, where no tree net within 130 um was
  early enough; bank 7's, the short one of release 1.3, leads by 50.8 ps.
* The spare reach is 24.9 um against 25 (a lane 3 data delay cell that the tree stage adds
  between pin and capture flops), the core skew 72.4 of 80 ps and the clock pin slew 57.3 of 60
  ps: all pass, with little room.
* The inputs of the SRAM clock gates, which a tap up to 130 um away drives, read up to 67 ps of
  slew at SS (``make clock-targets`` reports it for information); the gates' outputs and the
  SRAM clock pins stay within 39 ps.
* The spares' function is checked by structure (``make spares``) and by the scan shift; no
  simulation drives a spare gate, since nothing loads their outputs.
* t9's whole sign-off under ``esc_1250`` (all but the record passed) and the partial runs of t1,
  t3, t10 and t11 are the trials' sign-off evidence; t12 to t14 were judged on ``make
  clock-targets`` alone.

r01 and r02: power grid straps
==============================

The first routed layout (r01) failed the static drop with supply bumps in a
40 um checkerboard on the M9 straps:

.. code-block:: text

   fail drop/VDD: 3.4537 % (at most 2), 24.2 mV at u_probe_table.u_ram (142.226, 12.96)
   fail drop/VSS: 2.3163 % (at most 2), 16.2 mV at u_probe_table.u_ram (142.226, 12.576)

The worst point was the probe SRAM in the south-east corner, fed through M8
and M9 straps 21.6 um apart, of which few crossed the macro. Halving the pitch
to 10.8 um was tried first (run D); the kept run (r02) sets M8 and M9 straps
of 1.6 um at 5.4 um pitch, which the wide-metal spacing allows, so that every
macro sits under several straps of each rail.

.. list-table::
   :header-rows: 1

   * - Run
     - M8/M9 pitch (um)
     - VDD drop
     - VSS drop
   * - r01
     - 21.6
     - 3.45%
     - 2.32%
   * - r02
     - 5.4
     - 1.37%
     - 1.00%

The drop rests on the SRAM powers of the specification (4 mW and 1.5 mW),
injected at one pin point per macro, and on typical-only SRAM views, so it is
an estimate. The DRC deck passed on the new grid; its stock markers, which
the sign-off does not judge, rose from 41,255 to 65,817 in the rules that
stock blocks also break.

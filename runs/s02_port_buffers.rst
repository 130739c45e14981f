s02: port buffers in the ECO
============================

The ECO stage puts a buffer at every port that meets logic directly, as the
sign-off's electrical check asks. It moved the port to a new net and left the
port's old net, which carries the port's name, behind the buffer. The written
netlist gives a net of a port's name to the port itself, so the buffer's
output was joined to the port (a second driver on 12 ports, and through
``cfg_ack``'s hold buffers a loop), and the buffer's input was left undriven.
The fix keeps the port on its own net and moves the cells behind it to the new
net.

With the fix, the whole sign-off run (``signoff run signoff/esc.toml
--record``, 16 minutes) passed every check, and the project's own checks passed
on the same layout: the four-state reset check on the RTL and the routed
netlist, the scan shift through all 16 chains, the equivalence proof of the
routed netlist, the clock targets at SS and FF, the SLVT share (4.8%) and the
floorplan and scan targets.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 41 s
   PASS  size         2 of 2 items passed, 52 s
   PASS  structure    7 of 7 items passed, 60 s
   PASS  grid         7 of 7 items passed, 65 s
   PASS  design       14 of 14 items passed, 88 s
   PASS  crossings    7 of 7 items passed, 149 s
   PASS  bench        21 of 21 items passed, 200 s
   PASS  macros       11 of 11 items passed, 232 s
   PASS  equiv        6 of 6 items passed, 250 s
   PASS  parasitics   3 of 3 items passed, 252 s
   PASS  electrical   13 of 13 items passed, 254 s
   PASS  slack        42 of 42 items passed, 259 s
   PASS  coverage     3 of 3 items passed, 262 s
   PASS  corners      11 of 11 items passed, 262 s
   PASS  lvs          7 of 7 items passed, 339 s
   PASS  constrained  19 of 19 items passed, 648 s
   PASS  clocks       25 of 25 items passed, 648 s
   PASS  exceptions   3 of 3 items passed, 648 s
   PASS  sdc          26 of 26 items passed, 649 s
   PASS  routing      6 of 6 items passed, 658 s
   PASS  power        9 of 9 items passed, 732 s
   PASS  rtl          7 of 7 items passed, 857 s
   PASS  gatesim      24 of 24 items passed, 879 s
   PASS  drc          3 of 3 items passed, 894 s
   PASS  ir           2 of 2 items passed, 941 s
   PASS  mutants      2 of 2 items passed, 982 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS esc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - s01
     - s02
   * - setup slack (ns)
     - 0.070929
     - 0.070931
   * - hold slack (ns)
     - 0.005601
     - 0.005601
   * - structure, equiv, rtl
     - fail
     - pass
   * - power (mW)
     - 68.687
     - 68.687

Not checked by this run: flat timing across a hierarchy (the block is flat),
antennas (the kit has no antenna rules), and the SRAMs' own timing, power and
layout beyond their typical-only views and abstracts.

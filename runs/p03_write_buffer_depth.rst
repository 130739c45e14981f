p03: write buffer depth
=======================

The first synthesis of the complete RTL counted far fewer cells than the plan
estimated. We synthesized the three depths side by side (4 threads each):

.. list-table::
   :header-rows: 1

   * - ``WBUF_DEPTH``
     - Synthesized cells
     - Area with macros (um2)
   * - 1
     - 23,624
     - 15,170
   * - 2
     - 24,776
     - 15,547
   * - 4
     - 28,183
     - 16,361

Depth 4 comes nearest the planned 50,000 placed cells, so it is the chosen
value. Placement at depth 4 gave 30,505 cells (11,295 scan flops, SLVT 2.1%),
a core of 149.5 x 224.4 um at 52.0% starting utilization (53.4% placed), and
setup WNS +98.1 ps, TNS 0, hold -8.1 ps. The flow through detailed placement
took 30 s on 8 threads. The clock tree, routing and extracted timing were not
run at this point.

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

Records: p01_p02_column_channel.rst, p03_write_buffer_depth.rst.

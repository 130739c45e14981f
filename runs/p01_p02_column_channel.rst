p01 and p02: channel between the bank columns
=============================================

Run p01 placed the real RTL on the floorplan as first planned, with the two
columns of bank pairs touching. Global placement met timing (+87 ps), but
detailed placement lost 236 ps:

.. code-block:: text

   slack -149.3 ps  TNS -2,496 ps
   u_transpose_reader.emit_index[0] -> g_bank[4].u_sram.u_ram/addr_in[4]  (18 cells)

The reader's tone index and address logic fans out to all eight banks. The
placer put it on the seam between the two pair columns, where there are no
rows, and legalization moved those cells up to 18 um away. The fix was a third
14 um channel between the columns, so that the logic has rows at the middle of
the banks. The west and east strips shrank to share the rest of the width.

.. list-table::
   :header-rows: 1

   * - Run
     - West strip (um)
     - East strip (um)
     - WNS after global placement (ps)
     - WNS placed (ps)
     - TNS placed (ps)
   * - p01
     - 34 (plan)
     - 18 (plan)
     - +87
     - -149.3
     - -2,496
   * - p02
     - 23.8
     - 12.6
     - +88.9
     - +98.0
     - 0

Hold (-8.1 ps before the clock tree) sits at input ports with a zero minimum
budget and on direct scan hops; it is left to the repair after the clock tree.

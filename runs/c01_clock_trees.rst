c01: clock trees
================

The core tree is built by the tree builder with the lane nets skipped. The
SRAM clock pins are taken off the net first and each gets a buffer next to its
pin, hung from the tree net that puts it about 50 ps ahead of the median
register, which the SRAMs need for hold. Each lane clock gets its own small
tree: the clock multiplexer is moved beside the lclk pin and drives one buffer
for the 18 capture flops and one for the FIFO's entry gates and pointers.
Each lane data and frame bit then gets three BUFx2 to track its clock.

Two trials decided the structure:

.. list-table::
   :header-rows: 1

   * - Trial
     - Result at SS
   * - lane multiplexers where placement left them (13 to 35 um from the pins)
     - capture insertion 110 ps
   * - multiplexer beside its pin, two buffers
     - capture insertion 88 ps
   * - core tree of LVT BUFx4/8/12
     - insertion 290 to 322 ps, 1,177 buffers
   * - core tree of SLVT buffers, leaves of 24 pins within 18 um (kept)
     - insertion 243 to 263 ps, 1,003 buffers

Hold repair with a 15 ps margin hit the repair's buffer limit (7,766 buffers);
with 5 ps and the HB delay cells allowed it took 5,105 buffers and left FF
hold at +5.8 ps. Most of those misses are scan hops between neighbours on
different leaves. Setup after repair was +69.4 ps at SS and SLVT 4.6% of cells.

On the final layout, with the parasitics of the hand-off views, the clock
targets script reads (``make clock-targets``):

.. code-block:: text

   figure                              measured     limit  verdict
   core insertion (late)                  284.1     350.0  pass
   core skew (late, slow)                  76.6      80.0  pass
   lane 0 insertion                        80.2     120.0  pass
   lane 0 spread                            3.5      15.0  pass
   lane 0 mismatch (worst bit)            -12.4      60.0  pass

The core skew includes the deliberate SRAM lead; among registers alone it is
34.5 ps. Not checked here: the slew of every clock pin at every corner in
both modes, which only the sign-off's clock check covers at the typical corner.

s05 and s06: release 1.0
========================

Run s04 signed off c02's layout and recorded its figures in ``signoff.csv``.
``make signoff`` now runs the sign-off with the release bars (nothing may be
open, and the faults marked for the release run too), then the project's own
checks, among them ``view-check`` and the floorplan and chain check on the
final layout.

s05 was the release candidate: ``make signoff`` in a fresh clone of commit
86ddbac with an empty build folder, 25 minutes on the 15 cores. It rebuilt
synthesis, every layout stage, the GDS and the views, and the final DEF was
identical to s04's. The summary lines of its report:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 7 s
   PASS  slack        42 of 42 items passed, 262 s
   PASS  drc          3 of 3 items passed, 914 s
   PASS  ir           2 of 2 items passed, 1076 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       8 of 8 items passed, 110 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS esc: 31 passed; not applicable: frozen, antenna, levels

   xprop: PASS                     (RTL, and the routed netlist)
   scan shift: PASS, 16 chains
   equivalence check: EQUIVALENT, exit 0, nine SRAMs compared at their pins
   clock targets: slow exit 0, fast exit 0
   clock targets: lane_bit_undelayed case exit 1 (must be 1)
   clock targets: core_leaf_weak case exit 1 (must be 1)
   vt share: 1851 SLVT of 32180 logic cells, 5.8% (limit 28.0%)
   check layout: 0 failed
   view check: exit 0, FF model against SS timing exit 1 (must be 1)

The commits after it add documents, the records of these runs and the bench's
``+test=lane_reset_header``, which the sign-off's bench does not run (README,
Open items). s06 is the same run on the release commit.

s06
---

``make signoff`` in a fresh clone of commit da8029e, the release commit, with
an empty build folder: 23 minutes, exit 0. The final DEF was again identical to
s04's.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 6 s
   PASS  slack        42 of 42 items passed, 216 s
   PASS  ir           2 of 2 items passed, 873 s
   PASS  drc          3 of 3 items passed, 910 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       8 of 8 items passed, 112 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS esc: 31 passed; not applicable: frozen, antenna, levels

   xprop: PASS                     (RTL, and the routed netlist)
   scan shift: PASS, 16 chains
   equivalence check: EQUIVALENT, exit 0, nine SRAMs compared at their pins
   clock targets: slow exit 0, fast exit 0
   clock targets: lane_bit_undelayed case exit 1 (must be 1)
   clock targets: core_leaf_weak case exit 1 (must be 1)
   vt share: 1851 SLVT of 32180 logic cells, 5.8% (limit 28.0%)
   check layout: 0 failed
   view check: exit 0, FF model against SS timing exit 1 (must be 1)

Release 1.0 is this layout. The commits after da8029e change only this record,
the runs table and the README's naming of the release commit.

The record check found every main figure equal to those of s04 (within the
2% it allows), so ``runs/signoff.csv`` stands as recorded from s04 and holds
the release's figures. Not checked here: the TT model against the layout
(it is built and compared by the sign-off, but ``view-check`` holds only SS and
FF), and the per-bit lane table at TT.

s03: sign-off from a fresh clone
================================

``make signoff`` was run in a fresh clone of the repository with an empty
build folder (28 minutes on the 15 cores, the sign-off itself 23 of them). It
rebuilt synthesis, every layout stage, the GDS and the views from the
committed files, then ran the sign-off command and the project's own checks.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1365 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS esc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   scan shift: PASS, 16 chains
   equivalence check: EQUIVALENT, exit 0, nine SRAMs compared at their pins
   clock targets: slow exit 0, fast exit 0, tightened case exit 1 (must be 1)
   vt share: 1859 SLVT of 38995 logic cells, 4.8% (limit 28.0%)

The record check found every main figure within 2% of the figures recorded
for s02, so the flow repeats from the committed files at its pinned thread
count. The seeded bad inputs of the scan shift run, the equivalence check and
the clock targets failed as they must. The equivalence checker's own lines are
quoted in the tools folder (Log excerpts).

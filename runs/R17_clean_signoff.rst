.. ===========================================================================
.. R17_clean_signoff.rst: make signoff from a clean checkout
.. ===========================================================================

=========================================
R17: ``make signoff`` from a Clean Checkout
=========================================

``make signoff THREADS=6`` ran in a fresh clone of commit 11ad244, with an
empty build folder and an empty home folder. It rebuilt synthesis, every
layout stage, the GDS and the hand-off views, ran the whole sign-off command
and then every project check under ``checks/``. It took 116 minutes, of which
the flow took 6, sign-off 21 and the own mutant check 79.

.. code-block:: text

   SIGNOFF OPEN dpd_adapter (not signed off): 27 passed; open: mutants;
     not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  record       19 of 19 items passed
   PASS checks/bench_mutants.py   every one of 12 mutants caught
   PASS checks/ci_floorplan.tcl, ci_route.tcl, ci_slices.tcl,
        clock_report.tcl, clock_slew.tcl, scan_shift.py, slvt_share.tcl,
        xcheck.py

The record check found every figure within 2% of ``runs/signoff.csv`` from
R15, so the build repeats from the committed files. The lock check had
nothing to compare in a clone outside the project's workspace and was not
applicable there; it passed in R15 and R16. The mutant check of the command
failed as in R15, and the own mutant check caught all 12 faults on the bench
of this commit. The bench of commit 6484ddf (R16) came later, and its own
mutant run is reported in the README.

R18 was the CI script, run from a fresh clone of commit 0c9e1ae with an
empty home folder. It passed all five parts in 7 minutes 6 seconds: the
sign-off lock, design, bench and coverage checks (mutants open as above), the
flow through detailed routing, the early sign-off run on the placed layout,
the equivalence check of the routed netlist against the RTL, and the CI
checks (floorplan, routed layout, slices).

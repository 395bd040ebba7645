.. ===========================================================================
.. R27_release_2_0.rst: release runs of version 2.0
.. ===========================================================================

================================
R27: Release Runs of Version 2.0
================================

The release commit is 5dcfe97. Its design files are those of run R26
(commit 0cacf12). Each run below started from a fresh clone with an empty
build folder.

1 First Attempt
===============

The first release commit was 904bc3b. ``make signoff THREADS=8`` in a clean
clone of it built the layout and every view, and the sign-off run ended as
follows.

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 0 s
           error run: frozen.start: there is no file build/release_1_1/7_final.def
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL dpd_adapter (not signed off): 29 passed; failed: frozen

The sign-off rule named ``$(RELEASE_1_1_DEF)`` as a prerequisite, but the
variable was set further down the Makefile, and make expands a rule's
prerequisites as it reads them. So the rule had no such prerequisite, and
release 1.1's final DEF was never built. In the working tree the DEF was
left from an earlier ``make release-1-1``, which hid the fault. Commit
5dcfe97 sets the variables ahead of the rule. The other 29 checks and every
project check had passed in that run, and CI had passed on 904bc3b in 10
minutes.

2 Make Signoff
==============

``make signoff THREADS=8`` in a clean clone of 5dcfe97 rebuilt release 1.1's
final DEF from commit 9945362 (equal byte for byte to that of run R25),
then synthesis, every layout stage, the GDS and every hand-off view, ran the
whole sign-off command and then every project check under ``checks/``. It
took 29 minutes.

.. code-block:: text

   PASS  lock 2 of 2, placement, size, grid, structure, design, parasitics,
         electrical, frozen 4 of 4, slack 36 of 36, crossings, corners, lvs,
         equiv, routing, macros, coverage, bench 16 of 16, clocks,
         exceptions, constrained, sdc, power, gatesim 24 of 24, rtl, ir, drc,
         mutants, goals 5 of 5, record 19 of 19
   SIGNOFF PASS dpd_adapter: 30 passed; not applicable: antenna, rebuilt,
         levels, faults
   PASS  checks/ci_floorplan.tcl, ci_revision.tcl, ci_route.tcl,
         ci_slices.tcl, ci_spares.tcl, clock_report.tcl, clock_slew.tcl,
         lef_view.tcl, liberty_views.tcl, scan_shift.py, slvt_share.tcl,
         xcheck.py

The record check found every figure within 2% of ``runs/signoff.csv`` from
R26, and the figures are those of R26 to the last digit (setup +19.9 ps,
hold +8.2 ps, 77,211 synthesized cells, 689,629 um of wire), so the layout
repeats from the committed files. The project checks gave R26's lines too:
the farthest point of the standard-cell area 14.30 um from a spare group,
version 0x03 from the revision nets, utilization 63.5% and the SLVT share
16.59% of 92,161 cells.

3 Release Bars
==============

``signoff run signoff/dpd_adapter.toml --release -j 8`` then ran in the same
clone on the same layout, with the release bars, under which nothing may be
open. It took 21 minutes, and every figure was that of the run above.

.. code-block:: text

   SIGNOFF PASS dpd_adapter: 30 passed; not applicable: antenna, rebuilt,
         levels, faults

4 Continuous Integration
========================

The CI script, ``.ci/run``, ran from another fresh clone of 5dcfe97 with HOME
set to an empty folder. It passed all five parts of ``make ci`` in 9 minutes
59 seconds: the sign-off lock, design, bench, coverage and mutant checks,
the flow through detailed routing, the early sign-off run on the placed
layout, the equivalence check of the routed netlist against the RTL (proved
equal), and the CI checks of the floorplan, the routed layout, the slices,
the spare groups and the revision cells. The sign-off lock item reads N/A
there, since that clone has no locked limits beside it. The ECO of release
1.1 is no longer part of CI, and CI took 10 minutes against 18 for release
1.1.

5 Not Run
=========

The model check (``model/check_model.py``) is not part of these runs. Its
tracking cases at s = 4 and 8 stay open (``signoff/pending``, record R19).
No metal-only change of release 2.0 was made.

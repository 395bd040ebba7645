.. ===========================================================================
.. R31_release_2_1.rst: release runs of version 2.1
.. ===========================================================================

================================
R31: Release Runs of Version 2.1
================================

The release commit is c4b1d01. Its design files are those of run R30
(commit 448ebe9), and the commits between them change documents and the
record of R30. Each run below started from a fresh clone of c4b1d01 with an
empty build folder. The clones lay outside the folder that holds the
project's locked limits, so the sign-off command's lock check had nothing to
compare there (not applicable). In the working checkout ``signoff lock``
and the lock check of both configurations passed (2 of 2 each) on the same
commit.

1 Make Signoff
==============

``make signoff THREADS=8`` rebuilt release 1.1's final DEF from commit
9945362, then release 2.0 from synthesis to its hand-off views, ran the
whole sign-off command and every project check on it, and then built release
2.1 (the patched copy, its synthesis, the eco stage on release 2.0's final
database, finish and views) and did the same for it. It took 59 minutes.

.. code-block:: text

   SIGNOFF PASS dpd_adapter: 29 passed; not applicable: lock, antenna,
         rebuilt, levels, faults
   PASS  checks/ci_floorplan.tcl, ci_revision.tcl, ci_route.tcl,
         ci_slices.tcl, ci_spares.tcl, clock_report.tcl, clock_slew.tcl,
         lef_view.tcl, liberty_views.tcl, scan_shift.py, slvt_share.tcl,
         xcheck.py
   SIGNOFF PASS dpd_adapter_eco2: 29 passed; not applicable: lock, antenna,
         rebuilt, levels, faults
   PASS  the same twelve project checks on the layout of release 2.1

Both record checks passed (19 of 19 each) against ``runs/signoff.csv``, and
the figures are those of R26 for release 2.0 and of R30 for release 2.1 to
the last digit (setup +19.9 and +18.8 ps, hold +8.2 ps, wire 6.8963e+05
and 6.8968e+05 um as the command prints it). The frozen checks passed 4 of 4 (2.0 against release
1.1) and 7 of 7 (2.1 against 2.0, 15 nets rerouted and no cell changed).
The project checks gave version 0x03 and testbench ID 0xD9DA0304 on 2.0,
version 0x04 and ID 0xD9DA0404 on 2.1, the farthest point 14.30 um from a
spare group on both, and the SLVT share 16.59% of 92,161 cells.

2 Release Bars
==============

In a second clean clone, ``make eco2 THREADS=6`` built releases 2.0 and 2.1,
and ``signoff run signoff/dpd_adapter_eco2.toml --release -j 6`` ran on
them with the release bars, under which nothing may be open. Together they
took 37 minutes.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 230 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dpd_adapter_eco2: 29 passed; not applicable: lock, antenna,
         rebuilt, levels, faults

The final DEF of release 2.1 from this clone, built with six threads, is
equal byte for byte to that of the first clone, built with eight, and to
that of R30.

3 Continuous Integration
========================

``.ci/run`` in a third clean clone, with an empty home folder, installed its
packages and ran ``make ci THREADS=8``. All six parts passed in 20 minutes
42 seconds: the sign-off command's design, bench, coverage and mutant checks
on release 2.0, the flow through detailed routing, the early sign-off run,
the equivalence of the routed netlist with the RTL, the CI project checks,
and for release 2.1 its bench, coverage and mutant checks on the patched
copy, the eco stage, the equivalence of its routed netlist with the patched
RTL and its CI project checks.

.. code-block:: text

   [eqcheck] Verdict: EQUIVALENT (exit 0) ... (release 2.0)
   [eqcheck] Verdict: EQUIVALENT (exit 0) ... (release 2.1)
   6 passed, 0 failed

4 Not Run
=========

* No chip-level trial of the views of either release.
* ``model/check_model.py`` was not run again on the release commit. The
  2.1 model passed it but for the tracking misses that ``signoff/pending``
  lists (record R28).

.. ===========================================================================
.. R23_release_signoff.rst: release runs of version 1.0
.. ===========================================================================

================================
R23: Release Runs of Version 1.0
================================

The release commit is 7240846. Three runs were made on it, each from a fresh
clone with an empty build folder.

``make signoff THREADS=8`` rebuilt synthesis, every layout stage, the GDS and
every hand-off view, ran the whole sign-off command and then every project
check under ``checks/``. It took 23 minutes. The record check found every
figure within 2% of ``runs/signoff.csv`` from R21, so the layout repeats from
the committed files.

.. code-block:: text

   PASS  lock 2 of 2, placement, size, structure, grid, design, crossings,
         equiv, lvs, parasitics, electrical, slack 36 of 36, corners, macros,
         coverage, rtl, bench 16 of 16, power, routing, gatesim 24 of 24, ir,
         drc, exceptions, constrained, clocks, sdc, mutants, goals 5 of 5,
         record 19 of 19
   SIGNOFF PASS dpd_adapter: 29 passed; not applicable: frozen, antenna,
         rebuilt, levels, faults
   PASS  checks/ci_floorplan.tcl, ci_route.tcl, ci_slices.tcl,
         clock_report.tcl, clock_slew.tcl, lef_view.tcl, liberty_views.tcl,
         scan_shift.py, slvt_share.tcl, xcheck.py

The bench of this commit includes the drift-step strobe case and the new
exact half of the run ``registers`` (record R22). Coverage reached 99.6% of
the lines and 99.5% of the branches. The lines left are the default branches
of two state machines, whose codes no transition reaches, and the wait of a
set request behind a running send. The mutant check caught 29 of 30 mutants
over all modules and 17 of 20 in control logic, with four survivors that no
input within the specification shows (README).

``signoff run signoff/dpd_adapter.toml --release -j 6`` then ran in the same
clone on the same layout, with the release bars, under which nothing may be
open. It took 26 minutes.

.. code-block:: text

   SIGNOFF PASS dpd_adapter: 29 passed; not applicable: frozen, antenna,
         rebuilt, levels, faults

The CI script, ``.ci/run``, ran from another fresh clone with HOME set to an
empty folder. It passed all five parts of ``make ci`` in 9
minutes 53 seconds: the sign-off lock, design, bench, coverage and mutant
checks, the flow through detailed routing, the early sign-off run on the
placed layout, the equivalence check of the routed netlist against the RTL
(proved equal), and the CI checks of the floorplan, the routed layout and the
slices.

The project's model check (``model/check_model.py``) is not part of these
runs. Its tracking cases at s = 4 and 8 stay open (``signoff/pending``,
record R19).

.. ===========================================================================
.. R25_release_1_1.rst: release runs of version 1.1
.. ===========================================================================

================================
R25: Release Runs of Version 1.1
================================

The release commit is 9945362. Three runs were made on it, each from a fresh
clone with an empty build folder.

``make signoff THREADS=8`` rebuilt release 1.0 from synthesis to GDS and its
views, ran the sign-off command on ``signoff/dpd_adapter.toml`` and every
project check, then built the patched copy, its synthesis, the ECO stage on
the released routed database, its finish and views, and ran the sign-off
command on ``signoff/dpd_adapter_eco1.toml`` and every project check on the
ECO layout. It took 47 minutes. The record check found every figure of both
configurations within 2% of ``runs/signoff.csv`` (R21 and R24), and the
figures of both are those of those runs to the last digit, so both layouts
repeat from the committed files.

.. code-block:: text

   SIGNOFF PASS dpd_adapter: 29 passed; not applicable: frozen, antenna,
         rebuilt, levels, faults
   PASS  checks/ci_floorplan.tcl, ci_route.tcl, ci_slices.tcl,
         clock_report.tcl, clock_slew.tcl, lef_view.tcl, liberty_views.tcl,
         scan_shift.py, slvt_share.tcl, xcheck.py
   PASS  frozen 6 of 6, mutants 2 of 2, goals 8 of 8, record 19 of 19
   SIGNOFF PASS dpd_adapter_eco1: 30 passed; not applicable: antenna,
         rebuilt, levels, faults
   PASS  the same ten project checks on the ECO layout

The ECO's figures are those of R24: 15 cells added, none removed, resized or
moved, 52 nets rerouted, setup +16.2 ps at SS and hold +7.5 ps, 29 of 30 and
17 of 20 mutants caught, 99.6% of lines and 99.5% of branches covered.
Release 1.0 gave setup +19.6 ps and hold +7.5 ps, as in R23.

``signoff run signoff/dpd_adapter_eco1.toml --release -j 8`` then ran in
the same clone on the same ECO layout, with the release bars, under which
nothing may be open. It took 20 minutes.

.. code-block:: text

   PASS  record       19 of 19 items passed
   SIGNOFF PASS dpd_adapter_eco1: 30 passed; not applicable: antenna,
         rebuilt, levels, faults

The CI script, ``.ci/run``, ran from another fresh clone with HOME set to an
empty folder. It passed all six parts of ``make ci`` in 17 minutes 44
seconds: for release 1.0 the sign-off lock, design, bench, coverage and
mutant checks, the flow through detailed routing, the early sign-off run,
the equivalence of the routed netlist with the RTL and the CI checks, and
for release 1.1 the same sign-off checks on the patched copy, the ECO stage
through its detailed routing, the equivalence of its routed netlist with the
patched RTL (proved equal) and the CI checks on the ECO's database. The lock
check found no locked limits beside that clone and was not applicable there.

The project's model check (``model/check_model.py``) is not part of these
runs. Its tracking cases at s = 4 and 8 stay open (``signoff/pending``,
record R19).

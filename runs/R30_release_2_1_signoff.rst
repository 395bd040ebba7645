.. ===========================================================================
.. R30_release_2_1_signoff.rst: sign-off of release 2.1
.. ===========================================================================

================================
R30: Sign-off of Release 2.1
================================

With the testbench part of the patch in place (commit c71bac3), release 2.1
was signed off on the design files of commit 448ebe9 by ``signoff run
signoff/dpd_adapter_eco2.toml -j 8 --record`` (27 minutes), which wrote its
figures to ``runs/signoff.csv``, and by every project check in the fix's own
make. The layout is that of R29: the patch's RTL part and the eco stage were
unchanged, so make rebuilt only the patched copy and reran no stage.

1 Sign-off
==========

.. code-block:: text

   PASS  lock, placement, grid, size, structure, design 14 of 14, crossings,
         frozen 7 of 7, parasitics, electrical, slack 36 of 36, corners,
         equiv, lvs, macros, bench 16 of 16, exceptions, clocks,
         constrained, sdc, coverage, routing, rtl, gatesim 24 of 24, drc,
         mutants, power, ir, goals 10 of 10
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0
         nets_rerouted=15 setup_slack_ns=0.018768 hold_slack_ns=0.008226
         power_mw=158.29 bench_update_cycles=540 bench_turnaround_cycles=28
   SIGNOFF PASS dpd_adapter_eco2: 29 passed; not applicable: antenna,
         rebuilt, levels, faults, record

Coverage was 99.6% of lines and 99.5% of branches, and the mutant check
caught 29 of 30 and 17 of 20 in control logic, with the four survivors of
release 2.0 (9, 101, 105 and 107). Gate simulation passed every run on the
patched copy's synthesized netlist and on the fixed layout's netlist, from
random start states, so the reused spare flop, which has no reset pin, is
cleared by the core reset through its D input as the specification states.

2 Project Checks
================

Every project check passed on the fixed layout in the fix's make, as R29
gives (12 of 12, 40 s), with the spare check reading the list of taken
spares and the revision check reading version 0x04 against the patched
testbench's ID 0xD9DA0404.

3 Not Run
=========

* Release 2.0 was not signed off again in this run. Its files are those of
  R26 and R27, and the release runs (R31) sign off both.
* No chip-level trial of the 2.1 views was made.

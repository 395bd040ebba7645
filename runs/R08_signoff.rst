.. ===========================================================================
.. R08_signoff.rst: first sign-off run of the routed layout
.. ===========================================================================

==================================
R08: First Sign-off Run of R07
==================================

The sign-off command ran on the layout of R07 (commit f2c63f0) in two parts:
``--only logic,timing,layout,decks`` in 32 minutes on four threads, and
``--only lock,design,bench,coverage,mutants,gatesim,goals`` in 6 minutes on
eight. Every timing, layout and deck check passed. The lines below are taken
from the two reports.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  constrained  19 of 19 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  crossings    7 of 7 items passed
   FAIL  structure    6 of 7 items passed
         fail unread_input: 8 unread inputs not listed ...: hburst[0], ...
   PASS  bench        14 of 15 items passed (the stale pending row failed)
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      20 of 20 items passed
   ERROR mutants      0 of 1 items passed
         error run: the bench does not build: %Error: .../mutants/mutated.v:15048:28:
         syntax error, unexpected INTEGER NUMBER
   figures: setup_slack_ns=0.016615 hold_slack_ns=0.009267 ir_drop_pct=1.63
            utilisation_pct=64.10 placed_cells=94214 power_mw=158.89
            bench_update_cycles=540 bench_turnaround_cycles=28 bench_lanes=4

Two faults followed. The AHB burst and protection inputs, which a word slave
with single transfers does not read, are now listed under ``[[allow]]`` with
that reason. The mutant check cannot build the mutated Verilog that it writes
itself: ``assign { _05900_[53:27], 2'h0, _05908_, _05900_[23:0] } = _14846_;``
appears once in each lane and is not legal Verilog. That is a fault of the
command; it stands in ``signoff/pending`` with a ``tool:`` reason, and the
project's own ``checks/bench_mutants.py`` stands in for it. The run was not
made with ``--record``, and the faults and project groups were not run.

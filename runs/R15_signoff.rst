.. ===========================================================================
.. R15_signoff.rst: whole sign-off run after the second review
.. ===========================================================================

==============================================
R15: Whole Sign-off Run after the Second Review
==============================================

The sign-off command ran whole, with ``--record``, on the layout of R14 and
the bench of commit b5c9012, which adds the ``silence`` and ``drift_stale``
runs and checks c = conj(w) on the bus. It took 22 minutes on six threads.

.. code-block:: text

   PASS  slack 36 of 36, clocks 16 of 16, sdc 21 of 21, constrained 19 of 19,
         exceptions 3 of 3, electrical 13 of 13, corners 11 of 11
   PASS  placement, grid, macros, routing, power, ir, drc, lvs, parasitics
   PASS  lock, design, bench, coverage, gatesim, size, equiv, rtl, structure,
         crossings, goals
   OPEN  mutants      the bench does not build: .../mutants/mutated.v:14846:28
         [open: tool: ...]
   SIGNOFF OPEN dpd_adapter (not signed off): 27 passed; open: mutants

The mutant check failed as in R10: the mutated netlist that the command
writes has a constant inside the left-hand side of an assign, once in each
lane, which Verilator rejects. It stays open as a fault of the command, and
``checks/bench_mutants.py`` stands in for it. Coverage came to 98.5% of lines
and 98.2% of branches. Among the 25 lines left uncovered are the saturation
of a covariance write and the negative-alpha counter: with the limit on the
forgetting step the bench keeps Q positive definite and below full scale, so
neither is reached any more. Their behavior is checked in the model only.

=======================  ==============  ==============
Figure                   R10             R15
=======================  ==============  ==============
Setup slack              +16.6 ps        +15.3 ps
Hold slack               +9.3 ps         +8.9 ps
Static IR drop, VDD      1.63%           1.44%
Power, workload, TT      158.9 mW        156.9 mW
Update interval          540 cycles      540 cycles
Turnaround               28 cycles       28 cycles
Line coverage            n/a             98.5%
=======================  ==============  ==============

Power and IR drop rest on the typical-only macro views and are estimates;
the macros take 104.8 mW of the 156.9 mW.

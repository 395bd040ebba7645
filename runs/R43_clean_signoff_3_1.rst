.. ===========================================================================
.. R43_clean_signoff_3_1.rst: make signoff of release 3.1 from a clean clone
.. ===========================================================================

===================================================
R43: make signoff of Release 3.1 from a Clean Clone
===================================================

``make signoff THREADS=8`` ran from a clean clone of commit 66155b3, which
holds the run record of R42, with the locked limits beside it, in 38.7
minutes. It built release 3.0's layouts for the frozen checks, both levels
of release 3.1, both sign-off runs, every project check at both levels and
the flat timing. Both final DEFs equal R42's byte for byte, and both runs
compared their figures with the record and passed.

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN dpd_lane_tile (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN dpd_adapter_l8 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim, levels; not applicable: antenna, rebuilt, faults
   flat_timing: func SS: setup 13.2 ps (TNS 0.0 ps), hold 20.0 ps (TNS 0.0 ps)
   flat_timing: func FF: setup 146.9 ps (TNS 0.0 ps), hold 6.7 ps (TNS 0.0 ps)

Every open item is the basic run's first script word, which the locked
vector checks against release 3.0's ID, and the top's levels check is open
because the tile is. The frozen checks passed at both levels against
release 3.0's layouts, and all 13 project checks passed at each level.

The sign-off command's rtl check rests 70 of the tile's 5,641 compare points
(``u_lane.acc_imag_q``) on random cycles. A probe in the working checkout
with four times the command's time-outs (``patience = 4`` in a copy of the
tile's configuration, not committed) left the same 70, so the proof's
method, not its time, leaves them open.

``.ci/run`` from a clean clone of commit 8b434f7, with an empty home folder
and the locked limits beside it, passed all twelve parts in 12.1 minutes,
the lock, both levels' equivalence proofs and both lockstep runs included.

Commits 0d51593 and 974a1f0 then shortened two layout scripts and the
Makefile without changing what they do: in the working checkout both levels
rebuilt to final DEFs byte for byte equal to R42's, the tile's floorplan
check read the same 77.5% against 78.9%, and ``make lockstep`` passed 12 of
12 runs.

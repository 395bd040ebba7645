.. ===========================================================================
.. R16_bench_overdrive.rst: bench-side sign-off checks with the overdrive run
.. ===========================================================================

=================================================
R16: Bench-side Sign-off Checks with the Overdrive
=================================================

Coverage in R15 showed that the bench no longer reached a negative alpha or a
saturated covariance write, because the limit on the forgetting step keeps a
positive definite Q below full scale. A model probe found that order shifts
too large for the drive still get there: g saturates, the downdate is no
longer exact, and Q turns indefinite. The ``saturation`` run was rebuilt on
that case (commit 6484ddf): 80 updates at s = 4, b = 3, 5, 7, a full-scale
peak and the largest P0, then a restart and a normal half to show recovery.
The RTL and the layout of R14 did not change.

The sign-off command ran its bench-side checks on commit 6484ddf (``--only``,
5 minutes on six threads). All passed, and the figures of R15 held.

.. code-block:: text

   PASS  lock, design, bench 16 of 16, gatesim 24 of 24, goals 4 of 4
   PASS  coverage   lines 98.827 % (at least 90), 1601 of 1620 covered
                    branches 98.624 % (at least 90), 645 of 654 covered
   SIGNOFF PARTIAL dpd_adapter (not signed off): 6 passed

==============================  ==============  ==============
Figure                          R15             R16
==============================  ==============  ==============
Line coverage                   98.5%           98.8%
Branch coverage                 98.2%           98.6%
Negative alphas in the bench    0               12
Saturated covariance writes     0               17,258
Update interval                 540 cycles      540 cycles
Turnaround                      28 cycles       28 cycles
==============================  ==============  ==============

The lines still uncovered are the sequencer's recovery from a late v (the
cancel of pass two and its stall), which the fixed-length gain pipeline never
needs, and a set request that meets a set in progress. The mutant check of
the command was not part of this run; it fails as in R15.

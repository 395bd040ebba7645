.. ===========================================================================
.. R13_review_cases.rst: second-review cases on the model and the bench
.. ===========================================================================

=====================================================
R13: Second-Review Cases on the Model and the Bench
=====================================================

A second review of the plan worked five cases through the specification by
hand (design review, section 3). Commit e32e72b fixed them in the
specification and the model, and commit edd7822 in the RTL. This run worked
each case on the model of commit d1a8eb0, before the fixes, and on the model
of e32e72b, then ran the whole bench with vectors from the new model on the
RTL of edd7822, and the same bench once on the RTL of d1a8eb0.

Each case is one check of ``model/check_model.py``, which takes the model
file to check with ``--model``. All five fail on the old model and pass on
the new one, with the following lines.

.. code-block:: text

   old  smallest eigenvalue of Q 5.06 after the signal, -1.84e+04 after the
        silence; largest |Q| 2896.3 of 2048; 1024 saturated entries; LIMIT not
        set; 26 negative alphas when the signal returns: FAIL
   new  smallest eigenvalue of Q 5.06 after the signal, 77.5 after the
        silence; largest |Q| 1041.4 of 2048; 0 saturated entries; LIMIT set;
        0 negative alphas when the signal returns: pass
   old  steps applied [40, 40], TEMP_REF 1000 once the engine is idle,
        40 updates, STATUS 0x00040001: FAIL
   new  steps applied [40, 0], TEMP_REF 1040 once the engine is idle,
        20 updates, STATUS 0x00040011: pass

The figures before and after the fixes are listed in the following table.
Case 1 runs 24 updates of signal, 120 of silence and 30 of signal at s = 4,
and case 3 starts from w = 1.0 (32768) with a target of 1.06. Eigenvalues are
those of Q in Q12.20 units, whose full scale is 2048.

====  ===========================================  ==================  ==================
Case  Figure                                       Model of d1a8eb0    Model of e32e72b
====  ===========================================  ==================  ==================
1     Saturated entries after the silence          1024 of 1024        0
1     Smallest eigenvalue after the silence        -1.84e4             77.5
1     Negative alphas when the signal returns      26 of 30            0
1     First saturated or limited update (1)        57th silent         46th silent
2     Written block, smallest eigenvalue           4.62, then -848     4.62, then 4.62
2     Written block, saturated entries             34                  0
2     Fit of 60 and 20 updates, saturated writes   1960                0
2     Fit of 60 and 20 updates, negative alphas    19                  0
3     w after 30,300 updates, target 34736         34731 (-5 LSBs)     34735 (-1 LSB)
4     Drift steps applied (dT)                     +40, +40            +40, 0
4     T_ref once the engine is idle                1000                1040
4     Updates, half B processed                    40, yes             20, no
5     c_0 on the bus                               0.1756 + 0.8124j    0.1756 - 0.8124j
5     Plain sum of bus coefficients, NMSE          +6.0 dB             -23.3 dB
====  ===========================================  ==================  ==================

Notes on the table:

1. From a separate probe of 24 updates at s = 4 followed by 505 silent ones.

The tracking check at s = 4 and 8 (row ``model-tracking`` of
``signoff/pending``) still fails, but its figures moved a long way. With the
limit no entry of Q saturates in any tracking run, and the fixed-point
coefficients lie within a normalized error of 5.3e-4 of the specification's
recursion in floating point. The check fails only against the plain RLS, whose inverse correlation grows past the
range of Q at s = 8 and diverges at s = 4. The row's text was left as it
stands. The figures are listed in the following table.

=========  ====  =====================  =====================  ==================
Drive      s     Error against RLS      NMSE fixed (float)     Saturated entries
=========  ====  =====================  =====================  ==================
-3 dBFS    4     17.5, then 0.672       +19.8, then -56.1      1024, then 0
                                        (-34.9) dB
-3 dBFS    8     31.1, then 2.04e-2     +24.6, then -53.4      1024, then 0
                                        (-56.9) dB
-3 dBFS    12    7.69e-5, then 7.62e-5  -31.6 (-31.6) dB       0
-6 dBFS    4     11.3, then 0.931       +23.3, then -55.9      1024, then 0
                                        (-26.5) dB
-6 dBFS    8     32.1, then 2.39e-2     +23.0, then -50.0      1024, then 0
                                        (-56.4) dB
-6 dBFS    12    7.91e-5, then 7.42e-5  -30.6 (-30.6) dB       0
=========  ====  =====================  =====================  ==================

The vectors were regenerated by ``model/gen_cases.py`` (commit 5f6d70d). The
``drift`` scenario captures again the half that its first drift step now
discards, and the new ``silence`` and ``drift_stale`` scenarios cover cases
1 and 4 on the bench. The bench itself (commit b5c9012) forms its expected
sets as c = conj(w), with wa in Q3.27, and its registers run checks a half
with three limited updates in full and the LIMIT flag. Built in Verilator
with four jobs, it passed all twelve runs on the RTL of edd7822 in 2.9 s of
simulation, with the following figures.

.. code-block:: text

   +test=workload: BENCH PASS
   FIGURE update_cycles 540
   FIGURE lanes 4
   FIGURE turnaround_cycles 28

The same bench on the RTL of d1a8eb0 failed nine runs and passed the three
reset runs, which compare no fitted coefficients. Every compared set there
differs in the sign of its quadrature parts, and the new checks fail on
their own: ``silence``
never sees LIMIT, ``drift_stale`` finds B processed and ARMED clear, and the
registers run finds no LIMIT after the limited half.

.. code-block:: text

   [silence]: script word 13 POLL: 0x014 still reads 0x00040011 after 40000
              core cycles, expected 0x000c0011
   [drift_stale]: script word 81 POLL: 0x014 still reads 0x00040001 after
              40000 core cycles, expected 0x00040011
   [registers]: ... 24 silent and 2 updates ...: STATUS.LIMIT: 0x014 reads
              0x00040001, expected 0x00080000 under mask 0x00080000

Not run here: sign-off, coverage, gate-level simulation and the bench's own
mutant check. Three of its twelve patches (03, 08 and 11) no longer apply to
the RTL of edd7822. The limit keeps a positive definite Q below full scale,
so no bench run saturates Q any more, and the symmetric saturation of Q is
checked in the model alone. No run places a ``tdd_tx_strobe`` in the first
cycle of a drift step.

.. ===========================================================================
.. R19_operating_range.rst: operating range of the stored covariance
.. ===========================================================================

================================================
R19: Operating Range of the Stored Covariance
================================================

The tracking check of the reference model fails at s = 4 and 8 (row
``model-tracking`` of ``signoff/pending``) because the stored Q reaches the
specification's limit of 2^30 (1024 in Q12.20). This run asked whether a
drive level and a rule for the order shifts keep Q inside its range at
s = 4, 8 and 12. Inside the range means no limited update, no LIMIT flag and
every diagonal entry below 2^29, which is a margin of 6 dB under the limit.
The model's arithmetic was not changed.

1 Method
========

The new mode ``operating_range`` of ``model/check_model.py`` runs the
bit-exact model from a restart with P0 = 0x1000 (p0 = 16), 505 updates per
capture, on the stimulus of the tracking check (synthetic amplifier, 1 dB
compression and 4 degrees at the drive peak, noise at -65 dBc). It takes
two drive levels, a full-scale drive peak and a peak 10 dB lower, which give
an observation RMS of -7.9 and -17.9 dBFS. The order shifts follow the rule
below, from the observation's peak A in dBFS, so that each order's peak term
stays at least 3 dB below full scale.

.. code-block:: text

   b_k = min(7, max(0, floor((-k A - 3) / 6.02)))      k = 3, 5, 7

Each case runs the stated count of updates and then goes on to the first
limited update. The fit is compared with a plain floating-point RLS of the
same rows (lambda = 1 - 2^-s) by its NMSE over the last 505 updates of the
count, or all 57 at s = 4.
The check also reports how many directions of the basis correlation carry
less than 2^-9 of power, because the steady Q is the inverse of that
correlation.

The stated count follows from the update itself. The downdate subtracts a
positive semidefinite term and the forgetting step multiplies by 1 + 2^-s,
so apart from rounding Q never exceeds (1 + 2^-s)^n p0 I after n updates,
whatever the signal.
Its diagonal therefore stays below 2^29 for N updates and cannot reach the
limit before E updates:

.. code-block:: text

   N = ln(2^17 / P0) / ln(1 + 2^-s)      57, 888, 14,197 at s = 4, 8, 12
   E = ln(2^18 / P0) / ln(1 + 2^-s)      69, 1,067, 17,037

2 Results
=========

Every case stays inside the range for its stated count, and every case
reaches the limit soon after E at both drive levels. The figures are listed
in the following table. Q peak is the largest diagonal entry within the
stated count, in Q12.20 units, and the NMSE is that of the fixed point and
of the floating-point RLS at the end of the count.

===  ========  =======  ==========  ========  ======  ==============  =====  =============
s    RMS       b_k      Updates     Captures  Q peak  NMSE fixed      E      First limited
                                                      (float) dB             update
===  ========  =======  ==========  ========  ======  ==============  =====  =============
4    -7.9      0,0,0    57          1         488.6   -41.9 (-42.3)   69     71
4    -17.9     4,7,7    57          1         506.8   -36.9 (-37.1)   69     70
8    -7.9      0,0,0    888         2         394.4   -45.9 (-45.9)   1067   1142
8    -17.9     4,7,7    888         2         509.6   -37.0 (-37.0)   1067   1069
12   -7.9      0,0,0    14,197      29        404.5   -45.7 (-45.7)   17037  18687
12   -17.9     4,7,7    14,197      29        511.5   -36.1 (-36.1)   17037  17044
===  ========  =======  ==========  ========  ======  ==============  =====  =============

No case had a negative alpha, a saturated write of Q, a saturated basis term
or a saturated coefficient. Within the count the fixed point is within
0.4 dB of the floating-point RLS at every point, but both are still
converging there, against -50 to -56 dB that the tracking check reaches
after 2,020 updates with the limit in force.

The drive level only delays the edge, by at most 4% at s = 4, 7% at s = 8
and 10% at s = 12 beyond E. It does not hold Q in range, because the basis
has too many weak directions, as listed in the following table for the two
drive levels over four captures.

========  =======  ===============================  ===================  ==========
RMS       b_k      Largest coefficient of the       Directions below     Steady Q
                   least-squares fit by order       2^-9, of 32
========  =======  ===============================  ===================  ==========
-7.9      0,0,0    0.997, 0.107, 0.024, 0.107       20                   2.15e6
-17.9     4,7,7    0.997, 0.067, 0.019, 0.832       25                   1.03e8
========  =======  ===============================  ===================  ==========

A separate probe, not committed, placed 98% of the weakest direction on the
order-1 terms at a full-scale drive. The eight order-1 taps of an
observation that fills 40% of the sample rate have three eigenvalues below
2^-9 by themselves (1.6e-5, 5.3e-5 and 9.2e-4), and no order shift scales
them. Noise at -35 dBc instead of -65 dBc raised the smallest eigenvalue
only from 4.7e-7 to 2.8e-6. A steady Q inside its range would need every
eigenvalue above 2^-9, which is about 4,000 times the smallest one at a
full-scale drive.

The same probe gave the lower end of the rule. With b_7 held at 7 the
largest order-7 coefficient of the least-squares fit is 1.67 at -18.9 dBFS,
3.31 at -19.9 dBFS and 13.3 at -21.9 dBFS, so the rule keeps the
coefficients within half of Q3.15 down to about -19 dBFS RMS. The synthetic
amplifier sets its compression at the drive peak, so that end belongs to
the stimulus as much as to the block.

3 Check and Commands
====================

The check was run on commit 9dbbb3c in two worker processes of one thread
each, 67 s for the stated counts, with the following command and its last
line.

.. code-block:: text

   OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 \
       python3 model/check_model.py --only operating_range
   PASS

With the counts scaled by 1.5, every case passes its edge and the check
fails (75 s), with the following lines among its output.

.. code-block:: text

   python3 model/check_model.py --only operating_range --range-scale 1.5
     4   -7.9   -0.7  0,0,0      85      1  1070.7   set      0 ...  FAIL
     8   -7.9   -0.6  0,0,0    1333      3  1028.0   set      0 ...  FAIL
    12   -7.9   -0.5  0,0,0   21296     43  1024.2   set      0 ...  FAIL
   FAIL Q leaves its range within 85 updates at s = 4, -7.9 dBFS

The whole model check (3 minutes) fails only the four tracking
cases at s = 4 and 8, with the figures of the pending row.

The checks ``fraction_bits`` and ``stale_half`` no longer replace TERMS,
``basis_vector`` or ``drift_step`` of the model while they run (commit
ba53b80). The one-term fit now runs the full model with Q holding only the
entry of term 0, and the drift step is measured from the change of the
coefficient accumulators. Both give the same lines as before (w 1 LSB from
its target, steps of 40 and 0), and both still fail on the model of commit
d1a8eb0. The fraction-bits check now takes 91 s instead of 1 s.

4 Conclusion
============

No drive level and no order-shift rule keeps Q inside its range in
continuous operation at s = 4 or 8, nor at s = 12 past about 34 captures
after a restart. Q stays in range only for the stated count after a restart,
which depends on s and P0 alone, and the limit then holds it. The pending
row ``model-tracking`` stays.

Not run: other P0 values (N and E are computed), other stimuli (bandwidth,
crest factor, an amplifier with a fixed compression point), drive levels
other than the two stated ones in the bit-exact model, operation past 1.2 E,
captures with drift steps or gaps in between, and the testbench on the RTL.

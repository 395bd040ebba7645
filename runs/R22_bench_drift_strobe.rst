.. ===========================================================================
.. R22_bench_drift_strobe.rst: drift-step strobe case and mutant survivors
.. ===========================================================================

=================================================
R22: Drift-Step Strobe Case and Mutant Survivors
=================================================

No bench run had put a ``tdd_tx_strobe`` in the first cycle of a drift step,
and the sign-off mutant check of R20 left five survivors. Both were answered
with bench changes only. The RTL and the draw of mutants stayed as they were.

The specification did not give the cycle in which a drift step starts, so
the bench could not aim a strobe at it from the ports. Section 4.2 now gives
it: with the engine idle, a step that ``tdd_rx_strobe`` requests in cycle n
starts in cycle n + 2, and the outcome of a ``tdd_tx_strobe`` in cycle n + 1,
n + 2 and n + 3 is listed. The cycle was read once on the RTL with a probe
that was not kept. A new script step, RXLEAD, pulses ``tdd_rx_strobe`` an
exact number of cycles before the strobe of the next half. The run
``drift_stale`` uses it for all three cycles and checks the discarded half,
the ignored strobe, the capture at the next strobe and every set against the
model (commit b8038f9). A copy of the RTL that takes the strobe in the step's
first cycle failed the run at script word 120, a register poll, and a copy
whose step starts one cycle late failed it at word 140.

Survivor 6 of the draw, a stuck carry of the reciprocal's first Newton
multiplier, needs a mantissa that carries from bit 11 into the second error
term. The run ``registers`` now processes one more exact half whose first
mantissa (256,528) does that (commit 8a5ef9b), and the mutant fails it (term
0 reads I = -20689 against -20686). No input within the specification shows
the other four, for the causes listed in the README.

The bench runs, measured one at a time in Verilator, are listed in the
following table. All twelve passed, and ``FIGURE update_cycles 540``,
``lanes 4`` and ``turnaround_cycles 28`` are unchanged.

=============  ===========  ==========
Run            Before (s)   After (s)
=============  ===========  ==========
basic          0.09         0.10
alternate_s    0.07         0.07
saturation     0.71         0.77
drift          0.19         0.21
restart_mid    0.12         0.12
workload       0.23         0.23
silence        0.34         0.34
drift_stale    0.19         0.30
registers      0.54         0.56
core_reset     0.12         0.12
fabric_reset   0.06         0.06
reset_sweep    0.22         0.22
Total          2.87         3.10
=============  ===========  ==========

The sign-off command's mutant check on commit 602e42d gave the following
lines (299 s, four cores).

.. code-block:: text

   PASS  mutants      2 of 2 items passed
         all: 96.667 % (at least 85), 29 of 30 caught
         control: 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

Gate-level simulation and coverage of the new bench were not run here. They
are part of the release run.

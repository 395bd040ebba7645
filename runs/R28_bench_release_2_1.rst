.. ===========================================================================
.. R28_bench_release_2_1.rst: testbench, model and vectors of release 2.1
.. ===========================================================================

================================================
R28: Testbench, Model and Vectors of Release 2.1
================================================

Release 2.1 fixes two faults of the drift predictor's temperature reference
T_ref in metal alone (specification, section 3.6). The RTL part of
``eco/dpd_adapter_eco2.patch`` was written first. This run adds the model,
testbench and vector changes of 2.1 to the same patch and shows each new
case failing on the RTL of release 2.0 and passing on the patched RTL. The
RTL part of the patch is unchanged, and the files of release 2.0 under
``rtl/``, ``tb/``, ``model/`` and ``tests/`` are untouched.

1 Changes
=========

The model keeps a reference-valid state, set by a half taken and by a
TEMP_REF write and cleared by a core reset, and drops a drift request that
finds it clear. Its ID is 0xD9DA_0404. ``model/gen_cases.py`` then changes
only the ID read of ``basic_script.hex``, since every scenario takes a half
before its first drift step. The testbench expects 0xD9DA_0404 and reads the
vectors of the patched copy, as the bench of release 1.1 did.

The sign-off command takes at most twelve runs, and release 2.0 used all
twelve. A trial with thirteen failed its design check (``bench/runs: 13 runs
(at most 12)``). A run may now name several tests, which run in turn with
both resets between them, so ``core_reset`` and ``fabric_reset`` share one
run and the new tests form a second:
``+test=no_reference,tref_order,restart_drift``.

A TEMP_REF write is placed against a ``tdd_rx_strobe`` from the ports alone.
The interface description now gives the rule: the write lands in the core
cycle that ends at the fifth ``clk_core`` edge after the ``hclk`` edge that
ends the first cycle of its data phase, which is the third data-phase cycle,
while OKAY comes about five fabric cycles later. A strobe in cycle n starts
the step in cycle S = n + 2. A probe on the RTL, not kept, confirmed that
each of the 93 writes of ``tref_order`` landed in the cycle that the bench
aimed at. The bench reads the clock edges through a real variable, because
Verilator takes ``$realtime`` as whole nanoseconds when it is multiplied by
a constant.

2 New Tests
===========

``no_reference`` restarts after the core reset and captures a half that the
engine may not take (ENABLE clear). A ``tdd_rx_strobe`` with DRIFT_AUTO set
and a DRIFT command must then leave no set, no commit, no discard and
TEMP_REF at 0. A TEMP_REF write that lands in cycle S is too late for its
step, reads back and serves the next DRIFT command. A core reset clears the
reference again, and a write landing in S - 1 gives the step its reference.

``tref_order`` restarts, sets T_ref to 0x400 by a write, and lands a write of
0x40B in each cycle from S - 4 to S + 88 of a step at code 0x415. The step's
set, the read-back and the set of a second step at 0x3F9 must show that the
write was used (up to S + 1), lost to the step's own load (S + 2) or left
standing (from S + 3). The step's commit is in cycle S + 85.

``restart_drift`` writes RESTART while a half is in hand and a drift step
pending. The step must run after the half with the half's T_ref, so its set
equals the half's. Then RESTART and DRIFT in one write after a TEMP_REF write
must give the restart's set and a step of dT = 16.

3 Before and After
==================

The patched bench was built in a scratch copy with the RTL of release 2.0,
and then with the patched RTL. The first failing lines of each test on 2.0
are the following.

.. code-block:: text

   CHECK FAILED at 3565.941 ns [no_reference]: receive strobe before the first
     half: a drift step without a valid reference sent 1 set(s)
   CHECK FAILED at 3589.360 ns [no_reference]: receive strobe before the first
     half: COMMIT_COUNT: 0x028 reads 0x00000002, expected 0x00000001
   CHECK FAILED at 3616.860 ns [no_reference]: receive strobe before the first
     half: STATUS: 0x014 reads 0x00040011, expected 0x00000021

   CHECK FAILED at 11726.860 ns [tref_order]: write landing in cycle S+3 of
     the step: TEMP_REF after the step: 0x02c reads 0x00000415, expected
     0x0000040b
   69 write offsets failed, from S+3 to S+71

In release 2.0 the step ran from the zero reference, sent its set, discarded
the full half and armed the capture again. A write landing from S + 3 to
S + 71 was lost, because the step loads T_ref at its last coefficient write
in S + 71. ``restart_drift`` cannot fail on 2.0, because 2.0 already keeps
T_ref and runs the step across a restart. It was run instead on a scratch
copy of the patched RTL whose restart also clears the state (the plan's
fault, finding 23), where it fails as it should:

.. code-block:: text

   CHECK FAILED at 63482.835 ns [restart_drift]: coefficient set 286 did not
     appear within 600 core cycles
   CHECK FAILED at 63482.835 ns [restart_drift]: the drift step requested
     before the restart did not run after the half

The outcomes are listed in the following table.

=================  ======================  ======================  ================
Test               2.0 RTL                 2.1 RTL                 Restart clears
                                                                   (scratch)
=================  ======================  ======================  ================
no_reference       FAIL, 29 checks         PASS                    PASS
tref_order         FAIL, 346 checks,       PASS                    PASS
                   S + 3 to S + 71
restart_drift      PASS                    PASS                    FAIL, 2 checks
The run of three   FAIL, 375 checks        PASS                    FAIL, 2 checks
=================  ======================  ======================  ================

On the 2.0 RTL the runs ``basic``, ``registers``,
``core_reset,fabric_reset`` and ``reset_sweep`` of the 2.1 bench also fail,
each at its reads of ID (0xD9DA_0304 against 0xD9DA_0404).

4 Sign-off
==========

After ``make eco2-source`` from a clean build folder, the sign-off command
gave the following lines on the patched copy (``--only
bench,coverage,mutants -j 4``, four cores).

.. code-block:: text

   PASS  bench        16 of 16 items passed, 472 s
   PASS  coverage     3 of 3 items passed, 475 s
         lines 99.625 % (at least 90), 1596 of 1602 covered
         branches 99.538 % (at least 90), 647 of 650 covered
   PASS  mutants      2 of 2 items passed, 723 s
         all: 96.667 % (at least 85), 29 of 30 caught
         control: 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)
   figures: bench_update_cycles=540 bench_lanes=4 bench_turnaround_cycles=28

The four survivors (9, 101, 105 and 107) are those of release 2.0 that the
README lists as out of reach of any input within the specification. Two
mutants of the draw fall in logic that 2.1 changes, a stuck bit in T_ref's
load select and a stuck clock of the reused spare flop, and the ``drift``
run catches both. The bench runs took 4.2 s together in the
sign-off build, against the 40 s of the design description. The new run
took 0.59 s.

The four-state check on the patched RTL passed, and it read ID 0xD9DA0404.

.. code-block:: text

   xcheck: every control output known after reset

``model/check_model.py`` on the 2.1 model passes every check but the
tracking at s = 4 and 8, the four misses that the pending row
``model-tracking`` lists for release 2.0.

5 Not Run
=========

Gate-level simulation, equivalence, the ECO stage and the rest of the
sign-off of release 2.1 were not run here. The runs on the RTL of release
2.0 and on the scratch copy with the restart fault were made in Verilator
builds outside the sign-off command. The placement rule holds for a
synchronizer that resolves at once, so the bench cannot show the extra cycle
that silicon may take. ``tref_order`` places its writes against
``tdd_rx_strobe`` only; a DRIFT command always follows the write before it
across the crossing, which ``no_reference`` and ``restart_drift`` cover
without a sweep. No vector scenario drops a request, so the model's new
branch is checked only by the bench-coded tests.

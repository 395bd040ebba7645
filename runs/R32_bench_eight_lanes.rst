.. ===========================================================================
.. R32_bench_eight_lanes.rst: testbench, model and vectors at eight lanes
.. ===========================================================================

=================================================================
R32: Testbench, Model and Vectors of the Eight-Lane Derivative
=================================================================

Release 3.0 carries the fix of release 2.1 in its RTL as ordinary logic, so
the testbench, model and vector part of ``eco/dpd_adapter_eco2.patch`` is
folded into ``tb/``, ``model/``, ``tests/`` and the bench part of
``design.json``. The bench then expects the derivative's ID and runs on the
eight-lane RTL, where the top places ``dpd_lane_tile`` eight times as
``dut.lane[l].u_tile``, so the top's bench tests the tile where it stands.

1 Changes
=========

The bench is the patched bench of release 2.1 with two hunks changed. It
reads its vectors from ``tests/cases`` again, since no patched copy is built
any more, and it expects ID 0xD9DA_0508 (version 0x05, eight lanes). The
model takes the hunk of 2.1, which drops a drift request that finds no valid
T_ref, its ID becomes 0xD9DA_0500 with L in bits 7:0, and L becomes 8.
``model/gen_cases.py`` then changes two words of the vectors: the ID read of
``basic`` and the set time-out of ``saturation``, which allows 2048 / L + 52
cycles for each update and falls from 85,120 to 64,640 cycles. The twelve
runs of release 2.1 are kept as they were.

The figures are printed as before, at the MEND step of ``workload``:
``FIGURE update_cycles``, ``FIGURE lanes`` from bits 7:0 of ID and
``FIGURE turnaround_cycles`` from TURNAROUND. The sign-off command reads them
as ``bench_update_cycles``, ``bench_lanes`` and ``bench_turnaround_cycles``.
Apart from ID the bench does not depend on the lane count. It waits for
sets, register values and time-outs, never for a fixed share of an update,
and it reaches the tiles only through the top's ports. No check was removed
or loosened.

Each hunk of the bench against release 2.0's is listed in the following
table, with the patched bench of 2.1 beside the bench of 3.0. The other
files under ``tb/`` are the same in all three.

=============  ======================  ===============  =========================================
Hunk           Release 2.1 (patched)   Release 3.0      Reason
=============  ======================  ===============  =========================================
Vector folder  The patched copy's      ``tests/cases``  The vectors are the repository's own
               ``tests/cases``                          again, and no patched copy is built.
Expected ID    0xD9DA_0404             0xD9DA_0508      Version 0x05 from the revision cells,
                                                        eight lanes.
Edge times     Added                   As in 2.1        The core edge times and the last commit
                                                        cycle place a TEMP_REF write against a
                                                        strobe.
T_ref runs     Added                   As in 2.1        ``no_reference``, ``tref_order`` and
                                                        ``restart_drift`` test the two T_ref
                                                        faults of release 2.0.
Test lists     Added                   As in 2.1        ``run_test`` and ``reset_between_tests``
                                                        let a run list several tests, so that
                                                        twelve runs suffice.
Run selection  A list of tests         As in 2.1        Tests of a list run in turn, with both
                                                        resets between them.
=============  ======================  ===============  =========================================

2 Fold at Four Lanes
====================

Before the eight-lane RTL arrived, the fold was run on a scratch copy of
commit d743499 with the whole 2.1 patch applied and the new bench in place of
the patched one, its ID set back to 0xD9DA_0404 for that run only. That bench
differs from the patched bench of 2.1 only in its vector folder. All twelve
runs of ``make sim`` passed, and the figures were those of R28:

.. code-block:: text

   FIGURE update_cycles 540
   FIGURE lanes 4
   FIGURE turnaround_cycles 28

3 Runs at Eight Lanes
=====================

``make sim`` ran the twelve runs on commit b486000 (the eight-lane RTL of
commit 31c5b28 merged) and again on commit c2e997c, whose top ties the tiles'
scan inputs and holds 85 spare groups. Both gave the same results, listed in
the following table for c2e997c.

===========================================  ======  ===========  ====
Run                                          Result  Core cycles  Sets
===========================================  ======  ===========  ====
``basic``                                    PASS    7,923        2
``alternate_s``                              PASS    9,228        5
``saturation``                               PASS    34,523       4
``drift``                                    PASS    13,181       5
``restart_mid``                              PASS    5,836        3
``workload``                                 PASS    10,371       3
``silence``                                  PASS    17,812       4
``drift_stale``                              PASS    82,488       38
``registers``                                PASS    67,934       36
``core_reset,fabric_reset``                  PASS    21,695       7
``reset_sweep``                              PASS    33,841       5
``no_reference,tref_order,restart_drift``    PASS    80,161       289
===========================================  ======  ===========  ====

``tref_order`` placed its writes from S - 4 to S + 88 with the step's commit
in S + 85, as at four lanes, since a drift step does not depend on L. The
figures of the workload run on commit c2e997c are compared with the goals of
``signoff/dpd_adapter_l8.limits.toml`` in the following table.

===========================  ========  ==============================================
Figure                       Measured  Goal
===========================  ========  ==============================================
``bench_lanes``              8         exactly 8
``bench_update_cycles``      289       (289 - 52) x 8 = 1,896, at most 2,048
``bench_turnaround_cycles``  28        at most 28
===========================  ========  ==============================================

The same bench was also built in Verilator as the sign-off command builds
it, with its largest file compiled without optimization, and all twelve runs
passed with the same figures in 3.2 s of processor time together, against
the 40 s of the design description. The bench's main process becomes one C++
file of 46.6 MB, as it did for the patched bench of 2.1, and at ``-O1`` that
file did not compile within 30 minutes. ``tb/run_bench.sh`` compiles it with
the default optimization, so it was not used.

A probe of lane 0's bank reads, in a scratch copy that was not kept, shows
how the figure of 289 cycles arises. Within a half the pass-one reads of
successive updates start 283 cycles apart, as planned, with 28 cycles from
the last pass-one read to the first pass-two read. At the change of half
inside the figure's span the bank stays idle for 170 cycles after the last
pass-two read, so those two pass-one starts lie 453 cycles apart. Taking the
next half needs about 326 cycles after the last pass-one read of the half
before, at either lane count. At four lanes pass two hid most of it, with 42
idle cycles and 581 cycles across the change. The figure averages 25
intervals, this one among them, and is rounded down.

4 Every Lane in the Workload Run
================================

The same probe counted, for each tile, the pulses of ``lane_row_valid`` and
the bank's read and write enables during ``workload``. Every tile showed the
counts in the following table.

====================  =======  ==============================================
Event                 Count    Origin
====================  =======  ==============================================
Rows completed        112      28 updates of 4 row groups
Bank writes           3,712    128 for the restart and 128 for each update
Bank reads            7,168    256 for each update
====================  =======  ==============================================

For each lane l in turn, ``lane_g`` of ``dut.lane[l].u_tile`` was then
forced to 0 in the scratch copy. The run failed for every l with 10 failed
checks, the first at the set of the first half:

.. code-block:: text

   CHECK FAILED at 6664.360 ns [workload]: script word 14 SET: set 1 term 3
     is I 0 Q 0, expected I -5 Q -1 (sets line 35)
   BENCH FAIL workload: 10 failed checks

5 Model and Four-State Check
============================

``model/check_model.py`` on the eight-lane model passes every check but the
tracking at s = 4 and s = 8 at both drives (-3 and -6 dBFS), the four misses
that the pending row ``model-tracking`` lists. Nothing else failed. L enters
the model only through ID and the generator's time-out, since alpha is summed
over all 32 rows before it is rounded. ``make xcheck`` passed on commit
c2e997c and read ID 0xD9DA0508:

.. code-block:: text

   xcheck: every control output known after reset

6 Not Run
=========

The sign-off command was not run, so the bench, coverage, mutant and
gate-level checks of either level have no result here. The runs that showed
the 2.1 cases failing on RTL without the fix (R28) were not repeated on the
eight-lane RTL. No run is made at four lanes, because the RTL accepts only
L = 8. The probe and the forced lanes were made outside the bench, which may
not reach inside ``dut``.

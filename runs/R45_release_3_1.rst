.. ===========================================================================
.. R45_release_3_1.rst: release runs of release 3.1 from clean clones
.. ===========================================================================

=========================================
R45: Release 3.1 from a Clean Clone
=========================================

The release commit of release 3.1 is 73cedb1, which adds only documents and
tool notes to the design files of R44. Each run below started from a clean
clone of it with the locked limits beside it and an empty build folder.

1 make signoff
==============

``make signoff THREADS=8`` ran in 68.1 minutes; for 33 of them the
tile's release run below shared the machine with it. It built release 3.0's
layouts for the frozen checks, both levels of release 3.1 with their views,
both sign-off runs, every project check at both levels and the flat timing,
and exited 0. Both levels compared their figures with ``runs/signoff.csv``
and passed.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 53 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dpd_lane_tile: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 168 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dpd_adapter_l8: 31 passed; not applicable: antenna, rebuilt, faults
   flat_timing: func SS: setup 13.2 ps (TNS 0.0 ps), hold 23.7 ps (TNS 0.0 ps)
   flat_timing: func SS: 228 port registers from -18.6 to -1.7 ps about the mean (cap_data_q[7]$_DFF_P_, coef_data_q[18]$_DFF_P_)
   flat_timing: func FF: setup 140.4 ps (TNS 0.0 ps), hold 8.1 ps (TNS 0.0 ps)
   flat_timing: func FF: 228 port registers from -18.9 to -3.8 ps about the mean (cap_data_q[7]$_DFF_P_, coef_data_q[137]$_DFF_P_)
   flat_timing: both levels meet setup and hold at SS and FF in both modes, every endpoint constrained, port registers within 33.9 ps of the mean

All 13 project checks passed at each level, and no check failed. The final
DEFs and release 3.0's rebuilt DEFs have the MD5 sums listed in the
following table, each equal to R44's.

==============================  ================================  =========
DEF                             MD5                               Against R44
==============================  ================================  =========
Release 3.1, tile               eaf7e8bffe8a7623a7112eb2a5671cad  equal
Release 3.1, top                f70eab6a014004162a7d58d65d62492b  equal
Release 3.0, tile (rebuilt)     70ebd1eccc9f8ab395e680f3f38b2591  equal
Release 3.0, top (rebuilt)      4bb284dd0bf0e30a86bf2ea2291631e3  equal
==============================  ================================  =========

Excerpts of the two reports (``report.json``), one line for each item:

.. code-block:: text

   dpd_lane_tile   goals     power_mw: 13.033 (at most 13.5)
   dpd_lane_tile   slack     setup/func/SS: 0.007762 ns (at least 0), lane_index[1] to clockgate$_12/ENA
   dpd_lane_tile   slack     hold/func/FF: 0.009357 ns (at least 0)
   dpd_lane_tile   ir        drop/VDD: 0.56329 % (at most 1.5); drop/VSS: 0.34643 % (at most 1.5)
   dpd_lane_tile   mutants   all: 93.333 % (at least 85), 28 of 30 caught; control: 90 % (at least 70), 18 of 20 caught
   dpd_lane_tile   coverage  lines: 100 % (at least 90), 234 of 234; branches: 100 %, 60 of 60
   dpd_adapter_l8  goals     power_mw: 126.8 (at most 135); die_area_um2: 42759 (at most 42808)
   dpd_adapter_l8  slack     setup/func/SS: 0.016263 ns (at least 0); hold/func/FF: 0.007937 ns (at least 0)
   dpd_adapter_l8  ir        drop/VDD: 1.0994 % (at most 1.5); drop/VSS: 1.0566 % (at most 1.5)
   dpd_adapter_l8  frozen    ports, pin_order, pins, outline: 0 changes each
   dpd_adapter_l8  mutants   all: 90 % (at least 85), 27 of 30 caught; control: 85 % (at least 70), 17 of 20 caught
   dpd_adapter_l8  coverage  lines: 99.624 % (at least 90), 1591 of 1597; branches: 99.534 %, 641 of 644

The surviving mutants and the rtl check's random compare points (70 of
5,641 in the tile, 88 of 26,060 at the top) are those of R44.

2 Release Bars
==============

In the same clone, after ``make signoff``, ``signoff run ... --release`` ran
at each level with its own ``--out``: the tile with four cores into
``build/release_runs/tile`` (started at the tile's verdict of ``make
signoff``, 33 minutes), the top with seven into ``build/release_runs/top``
(38 minutes, beside CI). Both reports read the release bars applied, the
verdict PASS and no check left unrun; the lock and the record passed in
both.

.. code-block:: text

   SIGNOFF PASS dpd_lane_tile: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dpd_adapter_l8: 31 passed; not applicable: antenna, rebuilt, faults

3 CI
====

``.ci/run`` from a clean clone of 73cedb1, with an empty home folder and
the locked limits beside it, passed all twelve parts (``12 passed, 0
failed``) in 20.5 minutes, while the top's release run shared the machine.
It ran the lock check at both levels, both levels' flow through detailed
routing with the CI checks (the top's routed stage at +15.4 ps of setup and
+7.8 ps of hold, the tile's at +7.4 and +9.5 ps), both levels' equivalence
proofs (EQUIVALENT) and both lockstep targets: 12 of 12 runs passed against
release 3.0's RTL, and the late gate showed a mismatch in 12 of 12.

At commit 47e5f2d, which changes only documents against 73cedb1, CI from a
clean clone passed all twelve parts again in 22.7 minutes with nothing else
on the machine. This machine runs CI about twice as long as the one of R43
(12.1 minutes), so about 7 minutes remain to CI's limit of 30.

Commit 05feb03 then made the clock tree stage's two buffer-sizing loops one
procedure without changing what they do. In the working checkout both
levels' clock tree databases rebuilt unchanged, so no later stage reran and
the final DEFs kept R44's MD5 sums, and all 13 project checks passed at each
level. CI from a clean clone of 05feb03 passed all twelve parts in 24.1
minutes, alone on the machine.

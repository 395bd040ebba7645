.. ===========================================================================
.. R40_release_3_0.rst: release runs of release 3.0
.. ===========================================================================

============================
R40: Release Runs of 3.0
============================

Release 3.0 is commit 2d6d8b5. This record covers its release runs: ``make
signoff`` from a clean clone, the sign-off command with ``--release`` at
both levels in the working checkout, where the lock check compares the
locked limits, and CI from a clean clone with an empty home folder. The
layouts and every figure are the same as R39's.

1 Clean Clone
=============

``make signoff THREADS=8`` in a clean clone of 2d6d8b5 built the tile,
signed it off, built the top with release 2.1's final DEF for its frozen
check, signed it off, and ran the project checks at both levels and flat
timing, in 39.5 minutes.

=============================  ==========================================
Step                           Result
=============================  ==========================================
Tile sign-off                  SIGNOFF PASS, 27 passed, record compared
                               with ``runs/signoff.csv`` (17 of 17)
Top sign-off                   SIGNOFF PASS, 30 passed, record compared
Project checks                 13 of 13 at each level
Flat timing                    +15.1 ps setup (SS), +7.9 ps hold (FF),
                               both modes, every endpoint constrained
=============================  ==========================================

The clone lies outside the folder of the locked limits, so its lock checks
had nothing to compare. Its final DEFs of both levels, the top's GDS, the
top's LEF and SS Liberty are equal byte for byte to those of R39 in the
working checkout, which ran on other thread counts and at other times, so
two runs of the top on unchanged inputs gave the same slack.

2 Release Bars
==============

In the working checkout, on the layouts of R39:

==============================================================  ==============================================
Command                                                         Verdict
==============================================================  ==============================================
``signoff run signoff/dpd_lane_tile.toml --release``            SIGNOFF PASS, 28 passed (lock included)
``signoff run signoff/dpd_adapter_l8.toml --release``           SIGNOFF PASS, 31 passed (lock, record)
==============================================================  ==============================================

3 CI
====

``.ci/run`` in a clean clone of 2d6d8b5 with an empty home folder passed
all ten parts (both levels: lock and design, and at the top bench,
coverage and mutants, the flow through detailed routing, the early run,
equivalence and the CI checks) in 12.8 minutes.

4 Earlier Releases
==================

``make release-1-0``, ``release-1-1`` and ``release-2-0`` ran once each
from a clean clone of 52f824e with four threads, while the closure's trials
went on, and built in 234, 348 and 252 seconds. Release 2.0's final DEF
equals byte for byte the one that ``make release-2-1`` builds on the way to
release 2.1. The releases' own sign-off targets were not run.

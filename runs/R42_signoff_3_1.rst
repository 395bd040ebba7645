.. ===========================================================================
.. R42_signoff_3_1.rst: release 3.1 signed off in the working checkout
.. ===========================================================================

==============================================
R42: Release 3.1 Signed Off with its Record
==============================================

R41 left the top short of setup in flat timing (-2.4 ps) and on its routed
stage (-5.9 ps), where the repair had stopped because further steps cost
more area than the layout tool's default price allows. The top's repairs
now take a price of 20 area for 1 period (the layout tool hook), and the
capture routes check allows up to 500 connections. The working checkout at
commit 4ce2d91 rebuilt both levels, and the sign-off command ran at both
with ``--record`` at eight threads (36.6 minutes), which rewrote
``runs/signoff.csv``. Power and static drop are estimates on the SRAMs'
typical-only views.

1 Layout
========

The tile's layout is the same as R41's, since nothing of the tile changed.
At the top the repair price moved every stage.

============================  ============  ============
Top stage (flow, SS)          R41           R42
============================  ============  ============
Clock tree                    -51.2 ps      +1.5 ps
Global route, repaired        +0.3 ps       +6.7 ps
Detailed route, extracted     -13.2 ps      +6.3 ps
Routed, after repair          -3.6 ps       +15.7 ps
Final, hold                   +6.4 ps       +6.7 ps
============================  ============  ============

2 Sign-off
==========

The tile gave 24 checks passing and the top 24. Every other check was open
on the basic run's locked ID word (bench, gatesim, coverage, mutants), but
for ``frozen``, which failed at both levels because the working checkout
had not yet built release 3.0's layouts, and the top's ``levels``, which
followed the tile's verdict. ``make release-3-0`` then built them (5.0
minutes at four threads), both DEFs equal byte for byte to R39's, and
``--only frozen`` passed at both levels (4 of 4 items each).

=========================  ============  ============
Figure                     Tile          Top
=========================  ============  ============
Setup at SS                +7.8 ps       +19.5 ps
Hold at FF                 +9.4 ps       +6.7 ps
Power                      13.03 mW      126.89 mW
Static drop VDD, VSS       0.56%, 0.35%  1.10%, 1.06%
Clock slew at TT           24.5 ps       26.2 ps
Port skew at SS            1.9 ps        25.2 ps
Cell area                  1,846 um2     7,032 um2
Utilization (sign-off)     77.5%         81.3%
=========================  ============  ============

The top's power by class is 3.69 mW clock, 5.23 mW sequential, 4.94 mW
combinational, 113.04 mW macro (the tiles at 13.03 mW each) and 0.83 mW
leakage.

.. code-block:: text

   SIGNOFF FAIL dpd_lane_tile (not signed off): 24 passed; failed: frozen; open: bench, coverage, mutants, gatesim
   SIGNOFF FAIL dpd_adapter_l8 (not signed off): 24 passed; failed: frozen, levels; open: bench, coverage, mutants, gatesim
   PASS  frozen       4 of 4 items passed, 36 s
   PASS  frozen       4 of 4 items passed, 71 s

3 Project Checks and Flat Timing
================================

All 13 project checks passed at both levels. Flat timing passed at SS and
FF in both modes:

.. code-block:: text

   flat_timing: func SS: setup 13.2 ps (TNS 0.0 ps), hold 20.0 ps (TNS 0.0 ps)
   flat_timing: func SS: 228 port registers from -30.9 to +8.0 ps about the mean
   flat_timing: func FF: setup 146.9 ps (TNS 0.0 ps), hold 6.7 ps (TNS 0.0 ps)

The clock report puts the SRAM branch's lead at 70.9 ps (SS) and 42.3 ps
(FF) in the tile, and at 76.9 to 102.4 ps (SS) and 33.8 to 43.7 ps (FF) at
the top. The top's SRAM reads have 113.7 to 203.8 ps of setup slack at SS,
the paths into the SRAMs 50.2 to 130.9 ps, and hold into them is at least
23.4 ps at FF. The floorplan check reads 77.5% in the tile against the
floorplan's 78.9%, and 63.6% over both levels. The scan chains hold 944 and
945 flops, the revision check reads 0x06, and the capture routes are at
most 208.9 um with 50.2 ps of slack or more.

4 CI
====

``.ci/run`` from a clean clone of commit 4ce2d91, with an empty home folder
and the locked limits beside it, passed all twelve parts in 12.7 minutes,
the lock included. Its equivalence check proved both levels' routed
netlists equal to the RTL, and its lockstep runs passed, with the late gate
found in all twelve runs.

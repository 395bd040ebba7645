.. ===========================================================================
.. R39_closure_signoff.rst: sign-off of both levels at 64%
.. ===========================================================================

=========================================
R39: Sign-Off of Both Levels at 64 Percent
=========================================

This record covers the closure's sign-off of release 3.0 on the outline of
R38, from the working checkout at commit cb3a105 with eight threads: the
tile's layout and views, the top's layout and views, the project checks at
both levels, flat timing, and the sign-off command at both levels with
``--record``, which wrote ``runs/signoff.csv``. The sign-off runs took 12.7
minutes (tile) and 21.1 minutes (top). Figures that involve the SRAM macros
rest on their typical-only views and are estimates.

1 Verdicts
==========

Both levels gave SIGNOFF PASS: the tile with 27 checks passed (record not
applicable, since ``--record`` writes it), the top with 30 checks passed,
among them lock, frozen (ports and pin order of release 2.1), levels, goals
(the die-area goal among them), power, ir, drc and lvs.

==========================  ==================  ==================
Figure                      Tile                Top
==========================  ==================  ==================
Setup, worst (SS)           +19.8 ps            +19.3 ps
Hold, worst (FF)            +10.2 ps            +8.4 ps
Die                         61.992 x 48.330 um  174.798 x 244.620 um
Die area                    2,996 um2           42,759 um2 (goal 42,808)
Utilization (check)         78.6%               64.2% over both levels
Placed cells                12,880              48,165
Power (TT, workload)        17.15 mW            182.9 mW, tiles included
Static drop                 0.65% (4.5 mV)      1.45% VDD, 1.39% VSS
Mutants, all / control      29/30, 18/20        28/30, 18/20
Lines, branches             100%, 100%          99.6%, 99.5%
Update interval, turnaround 289, 28 cycles      289, 28 cycles
==========================  ==================  ==================

2 Static Drop of the Top
========================

The top's drop now lies at the tiles of column A, where each tile's
current enters its M6 pins from the M7 straps. The places that R37 found
worst are well under the share.

==================================  =============  =============
Place                               R37 (VDD)      R39 (VDD/VSS)
==================================  =============  =============
Tiles' M6 pins                      not counted    10.1 / 9.7 mV
Slope table                         41.6 mV        8.1 / 7.6 mV
Spine                               2.9 mV         4.2 / 4.1 mV
Capture logic strip                 10.8 mV        1.5 / 1.7 mV
Port column                         4.2 mV         1.2 / 1.3 mV
==================================  =============  =============

The top's 1.45% leaves 0.05% of its 1.5% share, so a change that raises a
tile's power by about 3% will need the tiles' M6 pins joined to more M7 than
the pairs at 10.8 um that cross them now.

3 Project Checks and Flat Timing
================================

All 13 project checks passed at each level. The figures that the closure
added are listed below.

=====================================  ====================================
Check                                  Result
=====================================  ====================================
``ci_floorplan``, top                  64.2% against 64 +- 2
``ci_floorplan``, tile                 78.6% against 80.5 +- 2
``ci_route``, top routed stage         +15.1 ps setup, +7.9 ps hold
``ci_spares``, top                     85 groups, farthest point 11.55 um
``clock_report``, SRAM branch (top)    66.4 ps at SS, 33.6 ps at FF
``clock_report``, bank branch (tile)   61.2 ps at SS, 32.1 ps at FF
``capture_routes``                     259 routes, longest 186.2 um,
                                       worst slack +101.1 ps (SRAM pin)
``liberty_views``, tile / top          60 arcs each, largest difference
                                       0.45 ps / 0.67 ps
Flat timing                            +15.1 ps setup (SS), +7.9 ps hold
                                       (FF), every endpoint constrained
Flat timing, levels' clocks            tiles +2.2 ps (SS), +7.8 ps (FF)
=====================================  ====================================

The SRAM paths of the top read at least +101.1 ps of setup into the
macros, +12.6 ps of hold at their inputs and +95.3 ps on their reads (the
flow's timer on the final layout and its SPEF).

4 Excerpts
==========

The top's sign-off log, with the times left out::

   PASS  lock         3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  crossings    7 of 7 items passed
   PASS  frozen       2 of 2 items passed
   PASS  lvs          7 of 7 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        5 of 5 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dpd_adapter_l8: 30 passed; not applicable: antenna, rebuilt, faults, record

The tile's last line::

   SIGNOFF PASS dpd_lane_tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

5 Not Run
=========

The release bars (``--release``) and the clean-checkout run are R40. The
views of both levels were compared with flat timing by
``checks/liberty_views.tcl`` only at its 60 sampled arcs a level.

.. ===========================================================================
.. R36_rtl_freeze.rst: RTL freeze of release 3.0 with its measured outline
.. ===========================================================================

=====================================
R36: RTL Freeze of Release 3.0
=====================================

The RTL of release 3.0 is frozen as ``rtl/``, ``design.json`` and
``designs/dpd_lane_tile.json`` stand after commit 58b609f (the RTL) and
433e322 (the design files), which the first full pass (R35) signed off at
the tile and ran whole at the top. The outline is the one of R35. It joins
the top's limits as a goal on the die's area in the release that closes 3.0.

The following table gives the measured outline of each level.

==============================  ================================  ==================================
Figure                          Tile                              Top
==============================  ================================  ==================================
Die                             64.800 x 49.410 um                180.414 x 252.450 um, 1.40 to 1
Die area                        3,201.8 um2                       45,545.5 um2
Core                            175 rows of 1,160 sites           927 rows of 3,301 sites
Macros                          1 covariance bank, 281 um2        8 tiles, 4 capture banks, slope
                                                                  table (2,876 um2 of SRAM)
Cell area                       1,901 um2 (scan-flop size)        7,065 um2 of its own cells
Utilization of the level        73.7% of its core                 49.9% of the die less the tiles
Utilization over both levels    n/a                               60.1% (target 64%, open)
==============================  ================================  ==================================

The overall figure counts the cells of both levels, the tile's eight times,
and every SRAM against the die: 7,065 + 8 x 1,901 + 5,124 = 27,397 um2 of
45,546 um2. The top's own figure counts its cells and its five SRAMs against
the die less the eight tiles' outlines (45,546 - 8 x 3,202 = 19,932 um2).

The checks of ``checks/ci_floorplan.tcl`` read these figures at both levels
(R35). The miss of the overall target stands in ``signoff/pending`` as
``floorplan-top-utilization`` with its cause (R34, section 3).

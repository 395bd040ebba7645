.. ===========================================================================
.. R37_top_drop_r35.rst: top's static drop on the layout of R35
.. ===========================================================================

============================================
R37: Static Drop of the Top on R35's Layout
============================================

The sign-off command's power and ir checks were run on the top's final
layout of R35 (die 180.414 by 252.450 um), once the top's limits no longer
gave the covariance bank a power of its own. The run took 6.5 minutes at
eight threads at commit 52f824e, on the final layout that the flow of fe74e98 builds.

1 Result
========

The power check reads the workload's activity at TT. The tiles drew no
current in this run: the command counted each tile by its Liberty view,
which states no power, so the drop below leaves out the tiles' 17 mW each.
The capture banks and the slope table count with their Liberty views and
the specification's figures. All figures rest on the typical-only views of
the SRAMs and are estimates.

====================  ===========  =========================================
Item                  Value        Note
====================  ===========  =========================================
Total power           45.35 mW     SRAMs 28.19 mW, tiles not counted
Drop, VDD             5.94%        41.6 mV, at the slope table
Drop, VSS             6.76%        47.3 mV, at the slope table
Share of the top      1.5%         per rail, from the M7 supply pins
====================  ===========  =========================================

The largest drops outside the slope table were read from the command's
voltage map, in 10 by 20 um bins.

==================================  =============  =============
Place                               VDD (mV)       VSS (mV)
==================================  =============  =============
Slope table, north edge             41.6           47.3
Capture logic strip, x = 24 um      10.8           8.7
Spine, x = 90 to 110 um             2.9            5.9
Port column                         4.2            3.9
==================================  =============  =============

2 Cause
=======

The slope table stood east of the spine's centre with both ends of its grid
halo between two M7 pairs, a placement chosen in R34 against V6 spacing
faults. No M7 strap then crossed it, and its macro grid was fed only along
its two M6 straps from the pairs on either side, about 5 um away.

The capture logic strip runs north to south between the capture banks and
tile column A, like the M7 straps. It holds one M7 pair and one pair of the
core's M5 straps, so the rails of its rows are fed from up to 4.7 um away.
The port column is the same with 3.9 um.

3 Fix
=====

The slope table is now centred on the M7 pair nearest the spine's middle,
with both ends of its halo still between pairs. The port column and the
capture logic strip get M5 pairs at the macro grid's 2.16 um pitch beside
their core pair, with vias to the rails in every row and to the M6 straps
that join the strip's M7 pair. Both changes are in the floorplan of the
closure (R38), whose drop is measured in R39. The probe of R35 (11.3% with
default activity) had read the strips, not the slope table, as the worst
place, because it gave the macros no power of their own.

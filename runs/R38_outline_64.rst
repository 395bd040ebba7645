.. ===========================================================================
.. R38_outline_64.rst: floorplans of both levels at 64% utilization
.. ===========================================================================

=============================================
R38: Floorplans of Both Levels at 64 Percent
=============================================

This record covers the trials that took release 3.0 from the outline of R35
(60.1% overall utilization) to the outline fixed at RTL freeze, 64%, with no
RTL change. Every run used the flow's own stages at six or eight threads,
and the figures are the flow's own at SS on extracted wires unless a line
says otherwise. Figures that involve the SRAM macros rest on their
typical-only views and are estimates.

1 Outline
=========

At the frozen cell area of 27,397 um2 (both levels, the tile's counted eight
times, and every SRAM), 64% is a die of at most 42,808 um2. On the flow's
grid that is 3,197 sites by 898 rows, 174.798 by 244.620 um (42,759 um2), and
the tile is at most 61.992 um wide (1,108 sites). The tile's height then
follows from its netlist at 80%, which leaves the north band over the
coefficient store its 20.3 um.

=====================  ===================  ====================
Item                   R35                  R38
=====================  ===================  ====================
Die                    180.414 x 252.450    174.798 x 244.620
Overall utilization    60.1%                64.4%
Tile                   64.8 x 49.41         61.992 x 48.600
Tile rows and sites    175 x 1,160          172 x 1,108
Tile utilization       73.7% (target 75%)   78.0% (target 80%)
Column A bands         20.3 and 20.3        20.32 north, 15.62 south
Column A channel       6.0                  6.04
Column B               as column A          no channel, 20.32 north,
                                            21.62 south
=====================  ===================  ====================

All sizes are in um. The tile at 80% routed with no violation and reads
+19.1 ps setup and +8.8 ps hold, with its 12 project checks passing.

2 Top Trials
============

T1 (commit 6149963 with the top's floorplan) placed column B from column
A's north edge without a channel, moved the read data register and the
revision cells over the read data pins, added M5 pairs in the port column
and the capture logic strip, and centred the slope table on an M7 pair
(R37). The place stage first stopped, because the top's 85 spare groups
(frozen RTL) met 79 points of the new regions at a reach of 14.5 um; the
reach is now the largest, in steps of 0.1 um, that gives exactly the
netlist's groups (14.4 um). Global route left 87 tracks over on 85 gcell
edges, the tightest 108% at (31.9, 225.7) um at column A's north-west
corner, with 0.2% of the die above 100%. Detailed routing closed with no
violation.

==========================  =========  =========  =========
Stage                       T1         T2         T3
==========================  =========  =========  =========
Global route, repaired      +13.6      +13.6      +13.6
Detailed route, extracted   +10.2      +10.2      +10.2
  hold                      -0.9       -0.9       -0.9
Routed stage                +10.2      +10.2      +15.2
  hold                      -0.9       +10.2      +10.2
Final                       +5.6       +10.2      +15.2
  hold                      +8.1       +10.2      +10.2
==========================  =========  =========  =========

Setup and hold are in ps. T1's eco round, timed on global routes, lost
4.4 ps of setup for its hold repair.

3 Repair on Extracted Wires
===========================

Every endpoint of T1 was compared at global route after repair and after
detailed routing and extraction of the same layout.

=====================================  =========  =========  ===========
Quantity                               Mean       Std dev.   Range
=====================================  =========  =========  ===========
Clock arrival, 8,436 register pins     -55.1 ps   9.6 ps     -75 to -9
Hold slack, 2,966 endpoints            -0.3 ps    2.4 ps     -47 to +6
=====================================  =========  =========  ===========

The extracted clock wires arrive earlier than their global-route estimate,
and unevenly, so skew moves by up to 66 ps and a hold path repaired with a
5 ps margin can miss once routed. T2 (commit f92bd75) extracts the routed
layout in the route stage and repairs the misses timed on the extracted
wires (hold margin 3 ps), routes again incrementally and extracts again.
This added 183 hold buffers. A second run of the same inputs at another
thread count gave the same slack at every stage.

4 Flat Timing and the Port Budgets
==================================

Flat timing of T2 read -2.4 ps of setup at SS on ``scan_out[16]`` in
functional mode, a path that met by 10.2 ps at the top. The port budgets
count from the register nearest the mean clock arrival, which the
constraints pick when they are read. The flow read them before any wires,
and its pick (``spare[54].u_group.u_dff_0``) arrived 12.6 ps later at SS
than the pick of flat timing, whose arrival lay within 1.9 ps of the pick of
the top's sign-off. The three picks at SS, read in one flat session of T2:

============================================  ===========  ===========
Reference register (clock pin)                Early (ps)   Late (ps)
============================================  ===========  ===========
Flow, read before the wires                   344.6        400.6
Flat timing, SS alone                         332.0        388.8
Top's sign-off, SS alone                      333.9        387.1
============================================  ===========  ===========

T3 (commit 6f199bf) kept 15 ps of setup in hand at the top's routed stage,
and flat timing read +2.5 ps. The top's sign-off of T2 (R39, first run)
then failed its crossings check: the core reset synchronizer's first stage
stood nearest tile 4's scan input and fed the tile's chain segment. The
segment now never follows a synchronizer's first stage (T4, commit 61d2c68),
and the repair on extracted wires also acts on hold under its margin (T5).
On T5 the flow's pick fell 30 ps late, and flat timing read -15.0 ps of
setup and -6.1 ps of hold, all on port paths. T6 (commit c2b0ff9) reads
both modes' constraints again once the wires are known. With both corners
loaded the flow still picks one register for both corners, 13 ps from the
flat pick at SS, which the 15 ps margin covers.

=================  ==========  ==========  ==========  ==========
Trial              Top setup   Top hold    Flat setup  Flat hold
=================  ==========  ==========  ==========  ==========
T2                 +10.2       +10.2       -2.4        +8.8
T3                 +15.2       +10.2       +2.5        +8.8
T5                 +15.1       +9.7        -15.0       -6.1
T6                 +15.1       +9.8        +1.9        +7.2
=================  ==========  ==========  ==========  ==========

Setup is at SS and hold at FF for the top (flow, final layout) and the
worst of SS and FF for flat timing, in ps.

5 Not Run
=========

The route stage runs global and detailed routing in one script, which took
about a minute at the top, so each trial was judged on its global-route
report, congestion and slack after it had also been routed, not before.
The new outline's grid was not probed before routing: the sign-off
command's ir check ran on the first routed layout of T2 instead, and read
1.45% on VDD and 1.39% on VSS at the tiles of column A (R39 repeats it on
the final layout). A second and third floorplan were not needed, since the
first met the outline. The capture-to-spine routes were measured on T1 and
again at sign-off (R39). The top was not tried with its margin at 0 ps
after the constraints were read again, and no trial set the flow's
references corner by corner.

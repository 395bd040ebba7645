.. ===========================================================================
.. R34_first_layouts.rst: first layouts of the tile and the top
.. ===========================================================================

==========================================
R34: First Layouts of the Tile and the Top
==========================================

This record covers the trial layouts of the eight-lane derivative, from the
first synthesis of each level to the outline that the first full pass (R35)
uses. Every run used the flow's own stages at eight threads, and the figures
are the flow's own at the SS corner with extracted wires unless a line says
otherwise. Figures that involve the SRAM macros rest on their typical-only
views and are estimates.

1 Synthesis
===========

Trial synthesis of the flat eight-lane netlist and of the tile alone gave
the following counts (commit 31c5b28, SS).

===============================  ========  =========  ==========  ===============
Netlist                          Cells     Registers  Area (um2)  Estimated slack
===============================  ========  =========  ==========  ===============
Flat top at eight lanes          118,422   22,755     22,507      -5 ps
Tile alone                       11,291    1,838      1,901       -12 ps
Top with the tile as a macro     29,114    8,218      5,265 (1)   n/a
===============================  ========  =========  ==========  ===============

(1) Cells at scan-flop size, without the SRAMs and the tiles.

The tile holds 11,300 cells against the plan's 13,000, and the top about
29,000 against 32,000. The tile's inputs were moved so that each reaches its
first register through at most the bank port's slot select, the Booth
coding of v and the reset term: ``seq_s`` is registered as it comes, and the
two shift masks of v are decoded behind the v registers (73 registers fewer).

2 Tile
======

The first tile was 61.99 by 55.08 um at 70%, from its own netlist and a
width of 62 um. Two faults showed on it and were mended in the flow:

- The bank's own M6 straps had no M7 to join in the tile, so its supply
  pins were cut off (sign-off grid, ir, macros and lvs failed). The bank now
  takes only M5 straps, which rise to the core's M6 straps over it.
- The lane's clock gate stands at the root of the tile's tree, about 210 ps
  ahead of the registers' mean arrival, and its enable missed by 35 to 41 ps
  at the 400 ps budget. The tile's tree now uses SLVT buffers, and the
  enable's budget at the tile is 250 ps (specification, split of the period).

The tile's static drop on its first routed layout was 0.71% on VDD and
0.54% on VSS, and 1.07% and 0.67% with the SLVT tree, below the 1.2% at
which the grid was to be stiffened (design review, finding 28). The grid was
left as it was. The final tile reads 0.42% in the sign-off run of R35.

The tile's width then followed from the top (section 3), and its height from
its netlist. The following table gives the outlines.

=================  ===========  =======  ============  =============  ==========
Outline (um)       Utilization  Bands    Placed setup  Final setup    Final hold
=================  ===========  =======  ============  =============  ==========
61.99 x 55.08      70%          3.7 um   -78.6 ps      +15.5 ps       +10.5 ps
64.80 x 52.92      70%          13.3 um  -67.4 ps      +17.0 ps       +10.2 ps
64.80 x 49.41      75%          20.3 um  -88.5 ps      +17.0 ps       +10.2 ps
=================  ===========  =======  ============  =============  ==========

Bands are the height that each of the top's north and south bands keeps with
four tiles in a column. The last outline is the one of R35.

3 Top
=====

The top's die follows from the tile's width: the port column (3.9 um), the
capture column (16.72 um), its logic (8 um), two tile columns and the spine
(14 um), with 1 um keep-outs, make the core's width, and the height is 1.4
times the die's width. The capture logic's strip was first 6 um, narrower
than one spare group's run of cells (6.4 um), and grew to 8 um.

The following faults were found on the trial layouts and mended:

1. With 62 um tiles the bands were 3.7 um high, so the tile grew to 64.8 um.
2. The first chains began inside their tiles, whose scan inputs came
   straight from the scan pins on the south edge. In functional mode the
   ports' 370 ps budget then missed by 215 ps over 200 um of wire. Each chain
   now starts and ends at its pins and takes its tile segment between the two
   top registers nearest the tile's scan pins.
3. A grid of the tiles' own cut the core's M7 straps over the tiles. The
   tiles' grid now only joins their M6 pins to the core's M7 straps.
4. The slope table's grid halo cut the top's M6 straps where an M7 strap
   crossed, and the grid generator placed two via arrays inside the full one
   there: 56 V6 spacing faults. Nested via arrays are now removed.
5. With 13.3 um bands one run met timing (+2.6 ps), but the next, with the
   tile's SLVT tree, fell to -496 ps after repair at global route, with an
   overflow of 14,914 on the north band's horizontal tracks beside the
   coefficient store. The tile went to 75%, which leaves 20.3 um bands.

The following table gives the top's stages on the outline of R35.

==========================  ==========  =========  ===========
Stage                       Setup       Hold       Violations
==========================  ==========  =========  ===========
Placed (no timing repair)   -385.4 ps   -14.9 ps   n/a
Clock tree and repair       +0.9 ps     +10.0 ps   n/a
Global route, repaired      +3.3 ps     +6.0 ps    n/a
Detailed route              -4.5 ps     +3.6 ps    0
ECO stage                   +2.0 ps     +9.0 ps    0
Final                       +1.8 ps     +9.0 ps    0
==========================  ==========  =========  ===========

4 Trial Against the Plan
========================

The plan asked for placed timing within about 5% of the period (34 ps) at
both levels and flat. The placement stage repairs only slew, capacitance and
fanout, and timing repair starts behind the clock tree, so the placed figures
(-88.5 ps in the tile, -385.4 ps at the top) are not within 5%. After the
tree's repair both levels are within it (tile +11.6 ps, top +0.9 ps), and
after routing both meet setup. Flat timing of the whole is in R35. The long
paths of the placed top lie in the coefficient store's read of its 32
entries across the north band; no RTL change was made for them.

5 Not Run
=========

The IR drop of the top alone before R35, the capture-to-spine nets' length
through the channel, and any trial of the top's outline at 64% overall
utilization were not run.

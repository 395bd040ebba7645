.. ===========================================================================
.. R35_first_full_pass.rst: first full pass of both levels
.. ===========================================================================

=======================================
R35: First Full Pass of Both Levels
=======================================

Both levels went through synthesis, scan, clock tree, routing, GDS and the
whole sign-off command on the outline of R34: the tile first, then the top
with the tile as a macro. The project's checks ran at both levels and the
flat timing script on both levels' final netlists and parasitics. Figures
that involve the SRAM macros rest on their typical-only views and are
estimates.

1 Tile
======

The tile's whole run (``signoff run signoff/dpd_lane_tile.toml``, on the
design files of commit c2e997c) gave SIGNOFF PASS with 28 checks passed.
Its bench is the top's, which tests the tile where it stands as
``dut.lane[0].u_tile`` to ``dut.lane[7].u_tile``, with all twelve runs. A
first run with the workload run alone caught 23 of 30 mutants (76.7%, the
bar is 85%); with every run it caught 29 of 30.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 582 s
   PASS  ir           2 of 2 items passed, 624 s
   PASS  gatesim      24 of 24 items passed, 649 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dpd_lane_tile: 28 passed; not applicable: frozen, antenna,
         rebuilt, levels, goals, faults

The following table gives the tile's main figures.

=========================  ====================
Figure                     Tile
=========================  ====================
Setup, worst (SS)          +20.4 ps
Hold, worst (FF)           +9.4 ps
Port register spread       2.8 ps
Clock insertion (SS)       170.1 ps
Static IR drop             0.42% (estimate)
Power, workload at TT      17.2 mW (estimate)
Mutants                    29 of 30, 18 of 20
Lines, branches            100%, 100%
Placed cells               12,960
Die                        64.8 x 49.41 um
Utilization                73.7%
=========================  ====================

2 Top
=====

The top's first whole run (``signoff run signoff/dpd_adapter_l8.toml
--record``, design files of commit 8067460, 27.5 minutes) gave SIGNOFF FAIL
with 25 checks passed. Setup and hold passed at every corner in both modes
(+15.0 ps and +8.8 ps), and so did the bench, coverage, mutants, gate
simulation, equivalence, the rtl check, the frozen check of ports and pin
order against release 2.1's final DEF (rebuilt by ``make release-2-1``), and
the levels check, which found the tile's run passed on the same GDS and RTL.
Five checks failed:

.. code-block:: text

   FAIL  design  fail macros: 1 macros of the RTL are missing from "macros":
                 dpd_lane_tile
   ERROR power   error run: power.macro_mw: fakeregfile_128x64 must be a
                 macro of the layout, with a power above zero
   ERROR ir      (the same)
   FAIL  lvs     fail gds/cells: 8 cells differ between the GDS and the
                 database: lane[4].u_tile (dpd_lane_tile) is not at its place
                 in the GDS, ...
   FAIL  drc     fail gds/cells: (the same), and 19,032 markers of the
                 active rules where tiles overlapped

The causes and fixes:

- ``design``: design.json did not list the tile among the macros, which the
  configuration names. It does now (commit 433e322), and ``--only design``
  passed 14 of 14.
- ``lvs`` and ``drc``: the GDS merge took the tile's LEF by a path relative
  to the working folder, and the reader looked for it in the DEF's folder,
  passed it by and placed the four mirrored tiles of column B a tile's width
  west of their places, over column A. Every LEF is now read by its absolute
  path, and a missing one stops the stage (commit 08f90e7). The rebuilt GDS
  holds the mirrored tiles at 113.508 to 178.308 um.
- ``power`` and ``ir``: the specification's locked limits of the top name the
  covariance bank under the top's ``[power]``. The banks lie inside the
  tiles, so the top's layout has none, and the command stops both checks.
  The locked file is not edited; both items stand in ``signoff/pending``, and
  the top's static drop is not measured.

3 Project Checks and Flat Timing
================================

``make checks`` passed all twelve checks at the tile and, with two pending
rows, at the top: ``ci_floorplan`` reads 60.1% utilization over both levels
against 64% (``floorplan-top-utilization``), and ``ci_route`` reads -0.8 ps
on the top's routed stage before the eco stage (``route-top-setup``). The
scan shift simulation ran the 24 whole chains of the flat netlist, 944 and
945 flops each, three tile segments of 602 in each tile.

The flat timing script timed the top's final netlist with the tile's read
once for each of the eight copies, with the top's constraints:

.. code-block:: text

   flat_timing: func SS: setup 10.3 ps (TNS 0.0 ps), hold 24.6 ps (TNS 0.0 ps)
   flat_timing: func SS: clk_core insertion at 8284 top flops 358.8 ps mean
     (337.8 to 382.9), at 14704 tile flops 370.6 ps mean (363.0 to 380.3),
     tiles +11.9 ps from the top
   flat_timing: func SS: 228 port registers from -27.7 to +11.7 ps about the
     mean (cap_data_q[7]$_DFF_P_, coef_data_q[84]$_DFF_P_)
   flat_timing: func FF: setup 143.4 ps (TNS 0.0 ps), hold 9.2 ps (TNS 0.0 ps)
   flat_timing: both levels meet setup and hold at SS and FF in both modes,
     every endpoint constrained

The flat setup equals the top's own final figure, so the worst path lies in
the top, and hold at FF is 0.4 ps above the top's sign-off figure.

4 A Probe of the Top's Static Drop
==================================

Since the sign-off command's ir check stops at the top, a scratch script
(not committed) ran the layout tool's grid analysis on the top's final
layout, fed over every M7 strap, with each tile at the power of its own run
(17.17 mW), the SRAMs at the specification's power and the top's cells at
the timer's default activity at TT (275 mW in all). It read 79.1 mV on VDD
and 79.3 mV on VSS, 11.3% of 0.70 V. The drop lies in the west: the capture
logic's strip and the port column read 8 to 11%, the tiles 0.2%. The same
script on the tile read 1.83% at 39.1 mW, where the sign-off command reads
0.42% at 17.2 mW on the workload, so the probe reads high by about two times
after scaling by power, and its default activity adds more. Even so the
top's west strips are the weak part of its grid: the keep-outs of the
capture banks and the tiles cut the core's M5 and M6 straps there, and the
cells in the 8 um strip and the 3.9 um column hang on one M5 strap and short
M6 pieces. The probe is no check and no figure of the table; the top's drop
stays open with the ir check.

5 Make Signoff from a Clean Clone
=================================

``make signoff THREADS=8`` ran from a clean clone of commit fe74e98 with an
empty build folder, which holds both fixes of section 2 and the pending rows.
It built the tile and signed it off, built release 2.1's final DEF and the
top and signed it off, ran the project checks at both levels and the flat
timing, in 44 min 49 s. The clone lay outside the folder of the locked
limits, so the lock check had nothing to compare there (not applicable); in
the working checkout ``signoff run --only lock`` passed at both levels.

.. code-block:: text

   SIGNOFF PASS dpd_lane_tile: 27 passed; not applicable: lock, frozen,
         antenna, rebuilt, levels, goals, faults
   PASS  lvs          7 of 7 items passed, 309 s
   PASS  drc          3 of 3 items passed, 1290 s
   OPEN  power        0 of 1 items passed, 660 s
   OPEN  ir           0 of 1 items passed, 660 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN dpd_adapter_l8 (not signed off): 28 passed; open: power, ir;
         not applicable: lock, antenna, rebuilt, faults
   PASS  (24 project checks, 12 at each level)
   flat_timing: both levels meet setup and hold at SS and FF in both modes,
     every endpoint constrained

The top's figures equal those of its first run: setup +15.0 ps, hold
+8.8 ps, 46,754 placed cells, 29,537 synthesized, no router or DRC
violation, mutants 28 of 30 and 18 of 20, lines and branches 99.6% and
99.5%. The final DEFs of both levels and the top's GDS of this clone equal
byte for byte those that the working checkout rebuilt at commit ccb326b, the
last change to a flow file, which changed a comment.

6 Not Run
=========

The top's static IR drop (stopped by the locked limits), a chip-level trial
of the views, the release targets of releases 1.0 to 2.0, and
``release-2-1-signoff`` were not run.

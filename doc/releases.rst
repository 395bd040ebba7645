.. ===========================================================================
.. releases.rst: releases of the DPD adapter and their status
.. ===========================================================================

====================
DPD Adapter Releases
====================

The DPD adapter has six releases. Releases 1.0 to 2.1 are four-lane flat
blocks, and releases 3.0 and 3.1 are the eight-lane block in two levels. One
flat level at eight lanes is about 128,500 synthesized cells, past what the
sign-off machine fits, so the lane with its covariance bank is hardened once
as the tile ``dpd_lane_tile`` and placed eight times under the top
``dpd_adapter``, which keeps release 2.1's ports, pin order and pin sides.
Release 3.1 (release commit 73cedb1, signed off at both levels in runs R44
and R45) replaces release 3.0 (commit 2d6d8b5) by a swap of views, and
release 2.1 (commit c4b1d01) stays the signed-off four-lane product. Release
3.1's status against the targets is given in the README. Records of the runs
named here are under ``runs/``. Figures that involve the SRAM macros rest on
their typical-only views and are estimates.

1 Release 3.1
=============

Release 3.1 is release 3.0 at less power, on new base layers. It keeps
release 3.0's clock, modes, function, register map, ports, pin positions and
both outlines, and reads ID 0xD9DA_0608. It gates the clocks that release
3.0's sign-off power report charged without need (specification, section
12). Each SRAM clock pin has a clock gate of its own, the kit's ICGx8DC,
sized for the 25 fF pin and enabled by a register that is reset closed and
equals the memory's enable pin in every cycle; the capture banks' and the
slope table's gate enables are registered a cycle early from the next-state
logic. Synthesis gates registers that load under one enable, 8 to 24 bits a
gate, with the kit's ICGx4, and the scan stage joins every gate's test
enable to ``scan_en``. The clock tree stage hangs each SRAM gate on the SRAM
branch and measures the lead at the SRAM pin. The tile's outline is pinned
at release 3.0's 171 rows by 1,108 sites, and both levels' frozen checks
hold ports, pin order, pin positions and outlines against release 3.0's
layouts.

The power by class, from the sign-off command's power check at TT on the
workload run, is listed in the following table in mW (estimates, run R40
for release 3.0 and R44 for 3.1). The top's macro power counts each tile at
its own run's power.

=====  =======  =====  ==========  =============  ======  =======  ======
Level  Release  Clock  Sequential  Combinational  Macro   Leakage  Total
=====  =======  =====  ==========  =============  ======  =======  ======
Tile   3.0      1.31   3.50        2.77           9.57    0.16     17.15
Tile   3.1      1.33   3.15        2.76           5.80    0.16     13.03
Top    3.0      4.77   8.09        4.70           165.37  0.79     182.92
Top    3.1      3.68   5.23        4.85           113.04  0.82     126.80
=====  =======  =====  ==========  =============  ======  =======  ======

The register gates put about a third of the flops behind a gate's delay,
and the tree builder balances the gated branches coarsely, so the top's
port registers came out from -30.9 to +8.0 ps about the mean clock arrival
in flat timing at SS (R42), 3 ps inside the window of 33.9 ps. The clock
tree stage now resizes the leaf buffer of each leaf net that holds port
registers to the size that brings them nearest the top flops' mean (commit
4fdac3d), and flat timing puts them from -18.6 to -1.7 ps at SS and from
-18.9 to -3.8 ps at FF (R44), with the frozen checks passing. Record R44
gives the figures before and after.

The routed tile of release 3.1 (run R44, drawn by ``make picture``) is
shown below without wires. The tile, 62.0 by 48.3 um, has its covariance
bank at the west edge and its 184 signal pins on the east edge, which faces
the spine. ``images/spares_top.svg`` and ``images/spares_tile.svg`` map the
spare groups and revision cells of both levels.

.. image:: images/layout_tile.png
   :width: 200px

2 Release 3.0
=============

Release 3.0 (commit 2d6d8b5) is the eight-lane block in two levels and reads
ID 0xD9DA_0508. Both levels gave **SIGNOFF PASS** in its closure (R39), in
``make signoff`` from a clean clone (R40) and with ``--release`` (R40), and
``make release-3-0`` rebuilds both of its levels byte for byte.

2.1 Status
----------

The table below gives each target of release 3.0 against the measurement on
its layouts of run R39 at both levels, with the run or check that made it
(records under ``runs/``) and its commit, cb3a105 in the working checkout
for run R39. The release commit 2d6d8b5 changes only documents and records
against cb3a105, and its clean-clone run R40 rebuilt both levels byte for
byte and gave the same figures. The tile's and the top's figures come from
their whole sign-off runs, which both gave SIGNOFF PASS and wrote
``runs/signoff.csv`` (since rewritten by release 3.1's R42 and R44), and from the
project checks. The flat figures come from ``checks/flat/flat_timing.tcl``.
Figures that involve the SRAM macros rest on their typical-only views and
are estimates.

=============================  ================================  ===============================  ==============================  =======  ======
Target                         Specification                     Measured                         Source                          Commit   Status
=============================  ================================  ===============================  ==============================  =======  ======
Core clock, setup at SS, flat  678.168 ps, 20 ps unc., 5% OCV    +15.1 ps worst slack             flat_timing, R39                cb3a105  met
Hold, SS and FF, flat          8 ps unc.                         +7.9 ps worst slack (FF)         flat_timing, R39                cb3a105  met
Tile, setup and hold           as the core clock                 +19.8 ps and +10.2 ps            SIGNOFF tile, R39               cb3a105  met
Top, setup and hold            as the core clock                 +19.3 ps and +8.4 ps             SIGNOFF top, R39                cb3a105  met
Top's routed stage (CI)        meets before the eco stage        +15.1 ps and +7.9 ps             checks/ci_route.tcl, R39        cb3a105  met
Clocks between the levels      balanced trees                    tiles' flops +2.2 ps (SS) and    flat_timing, R39                cb3a105  met
                                                                 +7.8 ps (FF) from the top's
Port register spread           5% of the period (33.9 ps)        -17.0 to +12.6 ps (flat, SS)     flat_timing, R39                cb3a105  met
SRAM clock lead                60 ps at SS                       66.4 ps (SS), 33.6 ps (FF)       checks/clock_report.tcl, R39    cb3a105  met
Scan shift mode                24 chains within 2%               944 and 945 flops                checks/scan_shift.py, R39       cb3a105  met
Ports and pin order            equal to release 2.1's            equal                            SIGNOFF top frozen, R39         cb3a105  met
Die area                       at most 42,808 um2                42,759 um2 (174.798 x 244.620)   SIGNOFF top goals, R39          cb3a105  met
Utilization, both levels       64% within 2                      64.2%                            checks/ci_floorplan.tcl, R39    cb3a105  met
Tile outline                   at most 61.992 um wide, about     61.992 x 48.330 um, 78.6%        checks/ci_floorplan.tcl, R39    cb3a105  met
                               80% (flow target 80.5% within 2)
Capture-to-spine routes        at most 270 um, slack >= 0        186.2 um, +101.1 ps              checks/capture_routes.tcl, R39  cb3a105  met
Spare groups                   every point within 15 um          10.93 um (tile), 11.55 um (top)  checks/ci_spares.tcl, R39       cb3a105  met
Revision field                 version from tie pairs, 0x05      0x05, ID 0xD9DA0508              checks/ci_revision.tcl, R39     cb3a105  met
Static IR drop, tile           1.5%                              0.65% (estimate)                 SIGNOFF tile, R39               cb3a105  met
Static IR drop, top            1.5%                              1.45% VDD, 1.39% VSS (estimate)  SIGNOFF top, R39                cb3a105  met
Update interval                2048 / 8 + 52 = 308               289 cycles                       SIGNOFF bench, R39              cb3a105  met
Turnaround                     28 cycles                         28 cycles                        SIGNOFF bench, R39              cb3a105  met
Lanes                          8                                 8                                SIGNOFF bench, R39              cb3a105  met
DRC, LVS, routing              no error beyond a stock block's   0 violations at both levels      SIGNOFF, R39                    cb3a105  met
Bench, coverage, mutants       pass, 90%, 85% and 70%            pass, 99.6%, 28/30, 18/20 (top)  SIGNOFF, R39                    cb3a105  met
Views against flat timing      arcs within 2 ps                  0.45 ps (tile), 0.67 ps (top)    checks/liberty_views.tcl, R39   cb3a105  met
Fit against float RLS          s = 4, 8, 12                      s = 12 only                      model/check_model.py, R32       8067460  open
Power                          none stated                       tile 17.15 mW, top 182.9 mW      SIGNOFF, R39                    cb3a105  noted
                                                                 with the tiles (estimates)
=============================  ================================  ===============================  ==============================  =======  ======

2.2 Design
----------

Release 3.0 places the lane with its covariance bank in the tile
``dpd_lane_tile`` (``signoff/dpd_lane_tile.toml``), which has no parameters
and takes its lane number on the static input ``lane_index``, and the top
``dpd_adapter`` (``signoff/dpd_adapter_l8.toml``, LANES = 8) instantiates it
eight times as ``lane[l].u_tile``. Every tile input reaches a register of the
lane before other use, and every output comes from one; the synchronized core
reset enters each tile at one register. The fix of release 2.1 is folded into
the RTL, and the bench, model and vectors of 2.1 are folded into ``tb/``,
``model/`` and ``tests/`` (record R32). The testbench and the vectors that
it checks are locked for the closure, since the RTL is frozen.

One set of stage scripts serves both levels: ``LEVEL=tile`` or ``LEVEL=top``
selects ``flow/level_tile.tcl`` or ``flow/level_top.tcl``, which hold what
differs (outline, macros, pins, grid, spare points, slices, chains). The tile
routes on M1 to M6 with its supply pins on M6 and its pins on the east edge
in bit order beside their registers; the top routes on M1 to M7, crosses the
tiles on M7 only, and its M7 straps join the tiles' M6 pins. The top's tree
balances the tiles' clock pins by the insertion delay in the tiles' Liberty.
Each top chain starts and ends at its scan pins and takes one tile segment
in its middle. The top's synthesis, layout and sign-off read the tile's views
(LEF, GDS, Liberty at SS, TT and FF, each written in a session of its own
from constraints without drivers), which ``make LEVEL=tile views`` builds.

The first full pass (records R34 to R36) froze the RTL on a die of 180.414
by 252.450 um, 60.1% overall utilization against the 64% that fixes the
outline. The closure (records R37 to R39) reached 64% with no RTL change:

* The tile is 61.992 um wide, the widest that the die of 42,808 um2 allows,
  and 171 rows high at a flow target of 80.5%. Column A of the top keeps its
  20.35 um north band over the coefficient store and its 6.02 um channel,
  and column B, which no net crosses, has no channel. The read data register
  and the revision cells stand over the read data pins, east of the die's
  middle (record R38).
* The sign-off command's ir check on the old layout put the top's worst drop
  at the slope table (5.94%), whose halo lay between two M7 pairs, and at
  the capture logic strip (1.55%) (record R37). The slope table is now
  centred on an M7 pair, and the port column and the capture logic strip get
  M5 pairs at 2.16 um. The top reads 1.45% at the tiles' M6 pins.
* The top's routed slack had moved over runs because repairs were timed on
  global-route estimates, whose clock wires were 9 to 75 ps slower than
  extracted. The route stage now extracts its routed layout and repairs on
  the extracted wires, and the port budgets' reference register is picked
  again once the wires are known; the top keeps 15 ps of setup in hand for
  the difference between the flow's pick for both corners and the pick of
  flat timing for each (record R38).
* A tile's scan segment never follows a synchronizer's first stage, which
  the top's crossings check caught once on the new floorplan.

3 Release 2.1
=============

Release 2.1 (commit c4b1d01) is the signed-off four-lane flat block and
reads ID 0xD9DA_0404. ``make release-2-1`` rebuilds it, and ``make
release-2-1-signoff`` signs it off in its own folder.

3.1 Status
----------

The table below gives each target against the measurement on its layout,
with the run or check that made it and its commit (records under ``runs/``).
Run R30 is the sign-off run of release 2.1 with every check of the command
and every project check on the design files of commit 448ebe9, which gave
SIGNOFF PASS. Figures that involve the SRAM macros rest on their
typical-only views and are estimates. The layout is one flat level, so flat
timing across a hierarchy does not apply. Release 2.0's figures are in
record R26, and they are the same as these but where the table says
otherwise (section 4).

===========================  ===============================  ==============================  ============================  =======  ======
Target                       Specification                    Measured                        Source                        Commit   Status
===========================  ===============================  ==============================  ============================  =======  ======
Core clock, setup at SS      678.168 ps, 20 ps unc., 5% OCV   +18.8 ps worst slack (2.0:      SIGNOFF R30                   448ebe9  met
                                                              +19.9 ps)
Hold, SS and FF, both modes  8 ps unc.                        +8.2 ps worst slack             SIGNOFF R30                   448ebe9  met
Fabric clock                 2.5 ns, 75 ps unc.               met in both modes               SIGNOFF R30                   448ebe9  met
Port budgets                 270, 370, 1250 ps                sdc and clocks checks pass      SIGNOFF R30                   448ebe9  met
Port register spread         5% or 30 ps of the mean          13.7 ps                         SIGNOFF R30                   448ebe9  met
Scan shift mode              24 chains within 2%              675 and 676 flops, 0.15%        checks/scan_shift.py, R30     448ebe9  met
Metal-only change            base layers, pins, placement     0 changes, 0 cells added,       SIGNOFF R30 frozen, goals     448ebe9  met
                             and clock tree of 2.0            removed, resized or moved, 15
                                                              nets rerouted
Pins and outline             equal to release 1.1's           0 changes (2.0 against 1.1)     SIGNOFF R27 frozen            5dcfe97  met
Outline                      1.4:1, west edge long            149.148 x 208.710 um, 1.399     checks/ci_floorplan.tcl, R30  448ebe9  met
Die area                     at most 31,129 um2               31,129 um2                      SIGNOFF R30 goals             448ebe9  met
Utilization                  64%                              63.5%                           checks/ci_floorplan.tcl, R30  448ebe9  met
Spare groups                 every point within 15 um         14.30 um (14.38 um from the     checks/ci_spares.tcl, R30     448ebe9  met
                                                              groups left whole)
Revision field               version from tie pairs, 0x04     0x04 from the eight bit nets    checks/ci_revision.tcl, R30   448ebe9  met
Signal layers                M1 to M7                         no wire on M8 or M9             SIGNOFF R30                   448ebe9  met
Static IR drop               under 3% per rail                1.26% and 1.44% (estimate)      SIGNOFF R30                   448ebe9  met
SLVT share                   at most 25%                      16.6%                           checks/slvt_share.tcl, R30    448ebe9  met
Slice registers              within 1 um of site              0.000 um                        checks/ci_slices.tcl, R30     448ebe9  met
Update interval              2048 / L + 52 = 564 at L = 4     540 cycles                      SIGNOFF R30 bench             448ebe9  met
Turnaround                   28 cycles                        28 cycles                       SIGNOFF R30 bench             448ebe9  met
Lanes                        4 to 8                           4                               SIGNOFF R30 bench             448ebe9  met
DRC, LVS, routing            no error beyond a stock block's  0 violations                    SIGNOFF R30                   448ebe9  met
Bench, coverage              pass, 90% lines and branches     pass, 99.6% and 99.5%           SIGNOFF R30                   448ebe9  met
Gate simulation              pass on both netlists            24 of 24 runs pass              SIGNOFF R30                   448ebe9  met
Mutants                      26 of 30, 14 of 20               29 of 30, 17 of 20              SIGNOFF R30                   448ebe9  met
Fit against float RLS        s = 4, 8, 12                     s = 12 only                     model/check_model.py, R19     9dbbb3c  open
Placed cells                 about 85,000 (estimate)          92,161 (77,530 synthesized),    checks/slvt_share.tcl, R30    448ebe9  noted
                                                              1,516 of them spare and
                                                              revision cells (1.6%)
Power                        none stated                      158.3 mW (estimate)             SIGNOFF R30                   448ebe9  noted
===========================  ===============================  ==============================  ============================  =======  ======

3.2 Metal-Only Fix
------------------

Sections 3.2, 4 and 5 describe the four-lane releases as their commits
hold them. The files that they name (the patch and eco stage of release
2.1, its configurations and the flat flow's scripts) are in those commits
and no longer at the head.

A reading review of release 2.0 found two faults of the drift predictor's
temperature reference T_ref (design review, section 7). After a core reset
T_ref is 0, so a drift step before the first half is taken moves every
coefficient by its slope times the whole temperature code and sends that set
with a commit. And a TEMP_REF write that lands between a step's forming of
dT and its last write is read back and then overwritten, while the step used
the old T_ref. Release 2.1 fixes both on the base layers of release 2.0, in
wiring and vias alone:

* A reference-valid state, set when a half is taken or TEMP_REF is written
  and cleared by a core reset only, is held in the spare flop
  ``spare[12].u_group.u_dff_0``. A drift step that would start without it is
  dropped: DRIFT_PENDING clears, and no step, discard, set or commit
  follows. A restart leaves the state and T_ref as they are.
* The step loads T_ref in the cycle in which it forms dT, so a TEMP_REF write
  in that cycle loses, one before it is used by the step, and one after it
  stands (interface description, order table).
* ID reads 0xD9DA_0404 (version 0x04), by three moved version nets.

The change is one patch, ``eco/dpd_adapter_eco2.patch``, which ``make``
applies to a copy of ``rtl/``, ``tb/``, ``model/``, ``tests/`` and
``design.json``, so the repository's own files stay those of release 2.0 and
``make`` still builds its layout. The patch writes the new register as the
reused spare flop itself. The eco stage (``flow/eco2.tcl``) runs on release
2.0's final database as the head's flow rebuilds it. It finds by structure
which pins carry ``drift_go``'s start branch and T_ref's drift select,
connects four cells of spare group 12 (NAND2, OAI22, flop, AO21, listed in
``eco/dpd_adapter_eco2.spares``), moves two T_ref select pins onto an
existing inverter of ``drift_begin_q`` and the three version nets, and
reroutes the 15 nets that carry a wire. It adds, removes, moves and resizes
no cell, and the router moved no neighbouring net (record R29).

``signoff/dpd_adapter_eco2.toml`` signs release 2.1 off with the block's
limits unchanged (``signoff/dpd_adapter_eco2.limits.toml``). Its frozen
check starts from release 2.0's final DEF and keeps base layers, ports,
pins, pin order, outline, placement and clock tree, and its goals allow no
cell added, removed, resized or moved and at most 15 rerouted nets. The
spare check holds the listed pins to the list and every other spare to its
release 2.0 connections, and the revision check compares the layout's
version with the patched testbench's ID. New bench runs, each failing on
the release 2.0 RTL, cover the faults (record R28).

Release 2.1 gave **SIGNOFF PASS** (29 checks, record R30), with every project
check passing on its layout. Against release 2.0 the worst setup slack went
from +19.9 to +18.8 ps and hold stayed at +8.2 ps. The new gates cost the
drift step's start 44 ps of its 164 ps of setup slack, and the reused flop
holds by 30.5 ps at FF (record R29, which also lists the pins that the stage
found and the nets that it rerouted).

Release 2.1 is commit c4b1d01 (records R29 to R31). ``make signoff`` from a
clean clone of it gave **SIGNOFF PASS** for both releases, 2.0 against 1.1
and 2.1 against 2.0, with every project check passing on both layouts and
every figure equal to the records (59 minutes). ``signoff run
signoff/dpd_adapter_eco2.toml --release`` in a second clean clone, built
with six threads, gave SIGNOFF PASS on a layout equal byte for byte to the
first, and CI from a third clean clone with an empty home folder passed all
six parts in 21 minutes (record R31). The clones lay outside the folder of
the locked limits, so their lock checks had nothing to compare, and the lock
check of both configurations passed in the working checkout. Commits after
c4b1d01 change documents and records, and e78de56 moves two helpers of the
eco stage and the spare check into ``flow/common.tcl`` and joins two loops of
the eco stage into one procedure. After it the flow rebuilt releases 2.0 and
2.1 byte for byte (final DEFs and SS Liberty) and every project check passed
on both layouts, but the sign-off runs and CI were not repeated on it.

4 Release 2.0
=============

Releases 1.0 and 1.1 carry no spare cells, and their ID version is a
constant folded into the read logic, so any fix after tape-out needs new
base layers, as release 1.1's 15 added gates did. Release 2.0 is a new set of
base layers that lets a later fix be made in metal alone. It keeps the
function of release 1.1, its outline, ports, pins and west pin order, so the
chip can take it in place of release 1.1 (design review, section 6).

The change of release 1.1 is folded into ``rtl/``, ``tb/``, ``model/`` and
``tests/``; the folded files equal the patched copy of release 1.1 but for
the bench's case folder. Two modules were added, and the RTL changed after
its freeze for them (specification, section 9):

* ``dpd_revision`` holds one TIEHI and one TIELO cell for each of the eight
  version bits, and each bit's net is connected to one of them, so the ID
  reads 0xD9DA_0304 (version 0x03). A metal-only change moves a bit's net to
  the other cell of its pair.
* ``dpd_spare_group`` holds two NAND2, two NOR2, two inverters, AOI22, OAI22,
  XOR2, AO21, a buffer and two flops, with every input on one of two TIELO
  cells and every output open. The top holds 100 groups, placed on a 10 by
  10 grid over the core, so that every point of the standard-cell area lies
  within 15 um of a group. The five groups of the south row nearest the bus
  pins have one flop on ``hclk``, the others both on ``clk_core``.

Synthesis keeps every spare and revision cell and the eight version nets
under dont_touch. The layout locks the groups before global placement, puts
the revision pairs beside the ID read gates in the south band, leaves the
spare flops out of the scan swap and chains, and keeps the revision cells
from the removal of unloaded tie cells, all by instance name. The reference
model now keeps ARMED set when a capture starts with AUTO_ARM set, as the
specification says, and the bench run ``alternate_s`` reads STATUS during
each capture; with the old model's vectors that read fails. The LEF and
Liberty views now time on the SPEF that the finish stage writes. Release
1.1's ECO stage, patch and configuration left the head, since the patch does
not apply to the folded RTL.

The layout gave **SIGNOFF PASS** (29 checks passed, record R26). The frozen
check, whose start is release 1.1's final DEF rebuilt by ``make
release-1-1`` from commit 9945362, found ports, pins, pin order and outline
unchanged. The two new project checks, ``checks/ci_spares.tcl`` and
``checks/ci_revision.tcl``, passed with every other project check. Against
release 1.0 (R21) the spares cost 1.2% of the cell area and 1,516 cells, and
raise utilization from 62.9% to 63.5% and clk_core's skew at the flops from
23.5 to 34.6 ps. Setup went from +19.6 to +19.9 ps and hold from +7.5 to
+8.2 ps. R26 lists the five worst paths of each kind.

Release 2.0 is commit 5dcfe97 (records R26 and R27). ``make signoff`` from a
clean checkout of it gave **SIGNOFF PASS** with 30 checks passed, the frozen
check among them, and every figure equal to R26's, and every project check
passed. ``signoff run signoff/dpd_adapter.toml --release`` on the same build
gave SIGNOFF PASS, and CI from a clean clone with an empty home folder passed
all five parts in 10 minutes. A first release run, on commit 904bc3b, failed
the frozen check because ``make signoff`` did not build release 1.1's final
DEF in a clean clone, and 5dcfe97 mends the Makefile (record R27). Commits
after 5dcfe97 change documents, and commit 17ed502 lets three project checks
share their helpers with the flow and with each other. Release 2.1's commit
c4b1d01 builds the same layout of release 2.0, and the release runs of 2.1
(R31) signed it off again with those checks, every project check passing.

5 Releases 1.1 and 1.0
======================

Release 1.1 is commit 9945362 (records R24 and R25). It fixes one fault of
release 1.0 (design review, section 5): with AUTO_ARM clear, a drift step in
the cycle after a capture's last beat discarded the capture but left ARMED
clear, so no capture followed until software wrote ARM. Its ID reads
0xD9DA_0204. It is an ECO of 15 gates on the layout of release 1.0, signed
off with its own configuration, and its known weakness is that no spare cell
is left for a later fix.

Release 1.0 is commit 7240846 (records R21 and R23), ID 0xD9DA_0104. Its
known defect is the fault that release 1.1 fixes.

Each release rebuilds from its own commit in a clone or worktree of its own:
``make signoff`` at 7240846 builds and signs off release 1.0, and ``make
signoff`` at 9945362 builds both release 1.0 and its ECO, release 1.1, whose
views ``make eco1`` writes into ``build/dpd_adapter_eco1/views/``. ``make
release-1-1`` does the latter for the frozen check of release 2.0, under
``build/release_1_1``. ``make signoff`` at 5dcfe97 builds and signs off
release 2.0, and at c4b1d01 releases 2.0 and 2.1. At the head the targets
``release-1-0`` to ``release-2-1`` do the same in folders of their own
(section 7).

6 RTL Freeze
============

The RTL of release 3.1 is frozen at commit 66155b3, after its first full
pass (records R41 to R43), and its last RTL change is commit 96dae91. Record
R43, the last of the pass, is a ``make signoff`` from a clean clone that
rebuilt R42's layouts byte for byte and matched their record. After the
freeze, commit 9cdbc3a changed the model's ID and the vectors, and commit
4fdac3d the top's clock tree stage (section 1), neither the RTL. Release
3.1's cell area is 6,964 um2 at the top and 1,846 um2 in each tile
(sign-off, R44), and it keeps the outlines of release 3.0 at 63.4% overall
utilization.

The RTL of release 3.0 is frozen at commit 58b609f (record R36), with a cell
area of 27,397 um2 over both levels (the tile's counted eight times, and
every SRAM). The outline was then fixed at 64% overall utilization, at most
42,808 um2, which the closure reached with the floorplans alone: a die of
174.798 by 244.620 um (3,197 sites by 898 rows, 42,759 um2) and a tile of
61.992 by 48.330 um (record R38). The four-lane RTL was frozen at commit
7299f74; its history is in the commits of releases 1.0 to 2.1.

7 Rebuilding a Release
======================

Releases 1.0 to 2.1 are four-lane flat blocks, and releases 3.0 and 3.1
are the eight-lane block in two levels. Each earlier release rebuilds from
its own commit by a make target, in a folder of its own under ``build/``,
and its sign-off target runs that commit's own ``make signoff`` there.
Release 3.1 is built and signed off by ``make signoff`` in a checkout of
its release commit (R45). The targets are listed in the following table.

==========  =======  ====================  ==========================================
Release     Commit   Target                Final DEF
==========  =======  ====================  ==========================================
1.0         7240846  ``release-1-0``       ``build/release_1_0/7_final.def``
1.1         9945362  ``release-1-1``       ``build/release_1_1/7_final.def``
2.0         5dcfe97  ``release-2-0``       ``build/release_2_0/7_final.def``
2.1         c4b1d01  ``release-2-1``       ``build/release_2_1/7_final.def``
3.0         2d6d8b5  ``release-3-0``       ``build/release_3_0/dpd_lane_tile.def``,
                                           ``build/release_3_0/dpd_adapter.def``
3.1         73cedb1  ``signoff``           ``build/dpd_lane_tile/7_final.def``,
                                           ``build/dpd_adapter/7_final.def``
==========  =======  ====================  ==========================================

``make release-3-0`` builds the tile's layout and views first and then the
top's. From a clean clone with four threads it took 3.5 minutes, and both
final DEFs equal byte for byte those of run R39. The frozen checks of both
levels compare ports, pin order, pin positions and outline with them, and
``make signoff`` builds them for that purpose.

``make release-2-1`` rebuilt release 2.1's final DEF byte for byte against
the release run R31 (record R33), and release 3.0's frozen check of the top
compared ports and pin order with it. ``make release-1-0``, ``release-1-1``
and ``release-2-0`` each built from a clean clone of commit 52f824e with
four threads, in 4, 6 and 4 minutes, and release 2.0's final DEF equals byte
for byte the one that ``make release-2-1`` builds on the way.

A release's own ``make signoff`` rebuilds the release before it, for its
frozen check, with ``git archive``, which the release's folder inside this
checkout's work tree cannot serve alone; the sign-off targets therefore give
it this checkout's git folder. In run R46 ``make release-3-0-signoff`` gave
SIGNOFF PASS at both of release 3.0's levels, with every project check and
flat timing passing and figures equal to those that release 3.0 recorded,
and ``make release-2-0-signoff`` gave SIGNOFF PASS for release 2.0. Release
2.1's eco2 configuration failed its routing check in R46 only because the
router ran out of memory beside release 2.0's run; alone, release 2.1's
``make eco2-signoff`` then gave SIGNOFF PASS (record R46). The sign-off
targets of releases 1.0 and 1.1 were not run.

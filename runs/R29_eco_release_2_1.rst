.. ===========================================================================
.. R29_eco_release_2_1.rst: metal-only fix of release 2.1
.. ===========================================================================

=========================================
R29: Metal-Only Fix of Release 2.1
=========================================

Release 2.1 fixes two faults of the drift predictor's temperature reference
T_ref (design review, section 7) in wiring and vias on M1 to M7 alone, on the
routed and filled layout of release 2.0. The RTL change is the patch
``eco/dpd_adapter_eco2.patch``, the stage is ``flow/eco2.tcl``, and the
spare cells that it takes are listed in ``eco/dpd_adapter_eco2.spares``.
The stage ran on the layout of release 2.0 as the head's flow rebuilds it
(the layout of R26), with ``make eco2 THREADS=8``: eco stage 18 s, finish
and views 51 s. The trial sign-off below ran on commit b97e9d8 with the RTL
part of the patch only, before the testbench part existed.

1 Pins Read from the Routed Netlist
===================================

The stage finds both places by structure, and stops if either is not as
stated here.

``drift_go`` is one net, ``_081103_`` (an AND3 of the pending request, the
idle state and the free conditions), which the start flop, the drift phase
and the pending request decode within two gates. Synthesis merged the phase
decode into it, so the stage reads it at its loads. Three of its four loads
start a step, and the fourth clears the pending request and stays:

==================  ==========  =============================================
Pin                 Branch      Role
==================  ==========  =============================================
``_140756_/B``      start       AND2 into ``drift_start_q``'s D (with reset)
``_140755_/A1``     start       OA331 into ``drift_phase_q[0]``'s D
``_140755_/B1``     start       same gate, second term
``_141734_/B3``     clear       OA332 into ``drift_pending_q``'s D, unchanged
==================  ==========  =============================================

``drift_last`` reaches T_ref through the buffer net ``net6214``, which also
feeds ``drift_done_q``. Two of its three loads lie in the fan-in of the
twelve ``tref_q`` flops and none of them in that of ``drift_done_q``: the
OR3 ``_123520_/B``, which forms the load enable, and the AND3
``remap10513/C``, which selects T_now. Both move to ``_019878_``, the output
of the inverter that already stands on ``drift_begin_q``'s QN, so fault B
needs no spare cell. The loads of ``drift_done_q`` are unchanged.

2 Spare Cells Taken
===================

Group 12, 3 um from the drift logic at (34.7 to 40.9, 31.9) um, holds the
whole fix. Its cells are used as listed in the following table.

===============  ==================================  ====================================
Cell             Function                            Inputs
===============  ==================================  ====================================
``u_nand2_0``    tref_load | tref_write              QN of ``tref_load_q`` and
                                                     ``tref_write_q``
``u_oai22``      ~(rst_n & (ref_valid | set)), the   Reset net ``net4595``, own tie,
                 flop's D                            flop's QN, the NAND2
``u_dff_0``      Reference-valid state, stored       The OAI22; clock pin on ``clk_core``
                 inverted, so QN is ref_valid        as in 2.0
``u_ao21``       drift_go & ref_valid, the start     ``_081103_``, flop's QN, own tie
                 branch
===============  ==================================  ====================================

The spare map of release 2.1 (``doc/images/spares_2_1.svg``, drawn by
``make eco2-picture``) marks group 12. The other 99 groups, and 11 cells of
group 12 (both NOR2, both inverters, the second NAND2, AOI22, XOR2, buffer,
``u_dff_1`` and both ties), keep their release 2.0 connections. The spare
check gives the reach to the nearest whole group without group 12 as
14.38 um, against 14.30 um with it.

3 Nets
======

The stage moved 16 pins (8 spare inputs, 3 start-branch pins, 2 T_ref
select pins and the three version bits) and touched 18 nets. The version
bits 0 and 1 moved from TIEHI to TIELO and bit 2 from TIELO to TIEHI, so ID
reads 0xD9DA_0404. The three open nets of the pairs carry one pin and no
wire, so 15 nets were rerouted. A comparison of the DEF's nets of release
2.0 and 2.1 found routes changed on exactly the 15 nets whose connections
changed, and on no other net: the router moved no neighbour, unlike release
1.1 (52 rerouted for 46 touched). The router reported 0 violations, total
wire 689,679 um (+50 um).

.. code-block:: text

   eco2: drift_go is _081103_, 3 pins start a step
   eco2: drift_last is net6214, 2 pins select T_ref; drift_begin_q is _019878_
   eco2: 4 spare cells taken, 16 pins moved, 18 nets touched

4 Sign-off and Timing
=====================

The trial sign-off (``signoff run signoff/dpd_adapter_eco2.toml -j 8``,
21 minutes) passed every check of the layout, the logic and the timing.
The bench, coverage, mutant and gate-simulation checks failed as they must
while the testbench still expected version 0x03 (``ID: 0x000 reads
0xd9da0404, expected 0xd9da0304``), and the record check had no row.

.. code-block:: text

   PASS  frozen 7 of 7 (base_layers, ports, pins, pin_order, outline,
         placement, clock_tree: 0 changes), equiv, rtl, structure,
         crossings, slack 36 of 36, clocks, electrical, routing, drc, lvs,
         power, ir, goals 10 of 10, and the rest of the layout checks
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0
         nets_rerouted=15 setup_slack_ns=0.018768 hold_slack_ns=0.008226
         power_mw=158.29 wire_length_um=6.8968e+05

The sign-off figures before and after the fix are compared in the following
table.

=====================  ================  ================
Figure                 2.0 (R26)         2.1 (this run)
=====================  ================  ================
Setup, worst (SS)      +19.9 ps          +18.8 ps
Hold, worst (FF)       +8.2 ps           +8.2 ps
Cells                  92,161            92,161
Wire                   689,629 um        689,679 um
Power                  158.3 mW          158.3 mW
=====================  ================  ================

The worst paths through the fix were read with the flow's timer on the
final layouts and their SPEF (5% derates, propagated clocks), in the
following table. The new gates cost the drift step's start 43.9 ps of setup
slack, which leaves over 100 ps. The reference-valid flop's own loop holds
by 30.5 ps at FF.

=================================  ======  ==========  ==========
Endpoint or point                  Check   2.0 (ps)    2.1 (ps)
=================================  ======  ==========  ==========
``drift_start_q`` D                setup   +163.7      +119.8
``drift_phase_q[0]`` D, via AO21   setup   +150.5      +106.8
``drift_start_q`` D                hold    +51.4       +52.2
``drift_pending_q`` D              setup   +113.3      +113.4
``spare[12].u_group.u_dff_0`` D    setup   n/a         +290.9
``spare[12].u_group.u_dff_0`` D    hold    n/a         +30.5
``tref_q`` D, from drift_begin_q   setup   n/a         +234.3
``tref_q`` D, from drift_begin_q   hold    n/a         +110.3
``tref_q`` D, worst                setup   +99.5       +127.2
=================================  ======  ==========  ==========

The worst ``tref_q`` setup path of 2.0 ran through the drift_last decode,
which no longer reaches T_ref.

Before the stage was written, the sign-off command's rtl and equiv checks
ran on the patched copy's synthesized netlist, through a scratch
configuration and a DEF written from that netlist. Both passed, and no
register of ``spare[12]`` was among the 457 points left to random runs
(``points.txt`` lists only lane accumulators, as in release 2.0), so the
reused flop was proved under its own name. A scratch copy of the patch that
wrote the state as a new register ``ref_valid_q`` with every spare flop tied
also passed the rtl check against the fixed layout: the check paired the
renamed and inverted register by its function. The patch keeps the flop's
name all the same, so both sides hold the same flops. The equivalence run of
``make equiv`` in the build of release 2.1 proved the routed netlist equal
to the patched RTL in 28 s. As a wrong input, the same recipe on release
2.0's final netlist against the patched RTL failed after 12 minutes with no
proof (exit 2), as release 1.1's did.

With the testbench part of the patch in place, every project check under
``checks/`` passed on the layout of release 2.1 in the fix's own make (40 s),
among them the following lines.

.. code-block:: text

   pass: eco/dpd_adapter_eco2.spares read, 15 pins in spare[12]
   pass: every listed spare pin connected as listed, every other spare output
         unloaded and input on a tie of its own group
   pass: farthest point of the standard-cell area, at (74.32, 104.36), lies
         14.30 um from a group, limit 15.0 um, ... and 14.38 um at
         (44.83, 22.27) from a group that the fix leaves untaken
   pass: layout version 0x04, testbench ID 0xD9DA0404 (version 0x04) in
         build/dpd_adapter_eco2/source/tb/dpd_adapter_tb.sv
   slow: clk_core insertion at 16316 flops: mean 346.3 ps, min 329.3 ps,
         max 363.8 ps, skew 34.6 ps

The spare check failed on the fixed layout with the list emptied, on a
scratch copy of the fixed database with ``u_ao21/A1`` moved back to its tie
(``spare[12].u_group.u_ao21/A1 is driven by spare[12].u_group.u_tielo_1/L,
listed as signal drift_go``), and the revision check on the 2.1 layout
against the 2.0 testbench (``FAIL: layout version 0x04, testbench ID
0xD9DA0304``).

5 The FF XOR and XNOR Timing Groups
===================================

The layout tool warns that it passes by a timing group of the kit's FF RVT
XOR2 and XNOR2 x1 and x2 cells (``tools/log_excerpts.rst``, section 6). Only the FF RVT simple-cell
view carries it: it is a newer characterization of the kit than every other
view, and each input of XOR2 and XNOR2 (xp5, x1, x2) and HAxp5 has a third,
non-unate group with no condition besides the positive- and negative-unate
groups, each conditional on the other input. The SS and TT RVT views and the
LVT and SLVT views at every corner hold only the two conditional groups. The
warning comes only when FF is read as the second corner after SS, as the
flow reads them, and it names input A alone. How the sign-off command, which
times one corner at a time, reads the group was not examined.

The tables were read from the kit's Liberty files by a scratch script. Every
table of the third group equals one of the two kept ones exactly, and at
none of its 2,744 points is it below the smaller kept value. It only pairs
one table with both input edges, which an XOR gate cannot do, so dropping it
removes arrivals that are earlier than any real one, by up to the figures in
the following table.

==========  =========  ===============================================
Cell        Largest    At 10 to 40 ps input slew and 1.4 to 2.9 fF
==========  =========  ===============================================
XOR2x2      0.5 ps     0.0 to 0.3 ps
XNOR2x2     6.2 ps     0.0 to 6.1 ps
XOR2x1      33.4 ps    5.1 to 12.1 ps
XNOR2x1     32.2 ps    2.8 to 11.3 ps
==========  =========  ===============================================

So hold at FF is not optimistic through these cells. A timer that kept the
third group would be pessimistic by the figures above. In a test netlist of
one flop, an XOR2x1 and one flop, the FF-only session placed the early
arrival 9.9 ps earlier, and the hold slack of that path was the same in
both sessions. The routed netlist holds 1,735 such cells (976 XOR2x2, 483
XNOR2x2, 151 XOR2x1, 125 XNOR2x1), and the spare XOR2x2 of every group is
among them. Hold of the whole block with the third group kept was not
timed, and two inputs switching together, which no group models, were not
studied.

6 Not Run
=========

* The testbench part of the patch, and with it the bench, coverage, mutant
  and gate-simulation checks of release 2.1, came after this trial (R28).
  The sign-off of the whole patch is R30.
* Scan does not test the reused flop, which is in no chain, nor the gates
  around it.
* The stage's structural search was tried on this layout only. On another
  layout, a search that finds no net or more than one stops the stage.

.. ===========================================================================
.. R44_signoff_3_1_pass.rst: release 3.1 signed off at both levels
.. ===========================================================================

=================================================
R44: Release 3.1 Signed Off at Both Levels
=================================================

Two changes came after R43. The model's ID took version 0x06 and the
vectors were regenerated (commit 9cdbc3a), so the basic run reads release
3.1's ID 0xD9DA_0608. The clock tree stage resizes the leaf buffers of the
top's port registers (commit 4fdac3d, finding 47). The working checkout at
commit 8bbea0e, with the ten basic-run rows taken out of
``signoff/pending``, ran the steps of ``make signoff`` at eight threads on a
new machine with an empty build folder, the sign-off command with
``--record`` at both levels, in 79 minutes. It rewrote
``runs/signoff.csv``. Power and static drop are estimates on the SRAMs'
typical-only views.

1 Sign-off
==========

Both levels gave SIGNOFF PASS. Bench, gate simulation, coverage and mutants
passed at both levels, so the ten basic-run rows were left out of
``signoff/pending`` with this run as their evidence.

.. code-block:: text

   SIGNOFF PASS dpd_lane_tile: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dpd_adapter_l8: 30 passed; not applicable: antenna, rebuilt, faults, record

The figures are listed in the following table, with those of R42.

===========================  ==============  ==============  ==============  ==============
Figure                       Tile, R42       Tile, R44       Top, R42        Top, R44
===========================  ==============  ==============  ==============  ==============
Setup at SS                  +7.8 ps         +7.8 ps         +19.5 ps        +16.3 ps
Hold at FF                   +9.4 ps         +9.4 ps         +6.7 ps         +7.9 ps
Power at TT, workload        13.03 mW        13.03 mW        126.89 mW       126.80 mW
Static drop VDD, VSS         0.56%, 0.35%    0.56%, 0.35%    1.10%, 1.06%    1.10%, 1.06%
Clock slew at TT             24.5 ps         24.5 ps         26.2 ps         42.4 ps
Placed cells                 12,420          12,420          47,538          46,886
Cell area                    1,846 um2       1,846 um2       7,032 um2       6,964 um2
Bench runs                   11 of 12        12 of 12        11 of 12        12 of 12
Gate simulation runs         22 of 24        24 of 24        22 of 24        24 of 24
Lines, branches covered      not measured    100%, 100%      not measured    99.6%, 99.5%
Mutants caught, all          not measured    28 of 30        not measured    27 of 30
Mutants caught, control      not measured    18 of 20        not measured    17 of 20
===========================  ==============  ==============  ==============  ==============

The tile's figures equal R42's, since nothing of the tile changed, and its
layout picture drew the same file. The top's power by class is 3.68 mW
clock, 5.23 mW sequential, 4.85 mW combinational, 113.04 mW macro (the
tiles at 13.03 mW each) and 0.82 mW leakage. The top's bars are 85% of all
mutants and 70% of the control mutants, and the tile's the same.

The surviving mutants are listed in the following table with the reason
why the bench misses each. The bench stays locked until the release, so a
better test for each is work after release 3.1.

=====  =======  ==========================================  ===========================================
Level  Mutant   Change                                      Why the bench misses it
=====  =======  ==========================================  ===========================================
Tile   3        Bank read gate's test enable stuck at 1     The gate stays open, so the bank's read
                                                            clock runs every cycle; the bank reads only
                                                            when its enable is high, so only power
                                                            changes, which the bench does not measure.
Tile   9        Lane reset held off for ``bank_rd_en_q``    The register loads the read valid in
                                                            every cycle, which the reset registers
                                                            ahead of it hold low during reset, so it
                                                            takes 0 in the reset's cycles anyway.
Tile   95       Lane reset held off for ``stage_p1_q``      The register shifts in the sequencer's
                (control)                                   valid, which is low during reset, so
                                                            nine cycles of reset clear it anyway.
Tile   105      ``row_end_6`` stuck at 1 for                The right scale is taken again in every
                ``pipe_scale_right_q`` (control)            cycle with the value that it takes at the
                                                            row's end, which no run tells apart.
Top    9        A bank read gate's clock inverted at a      Registers behind the gate load on the other
                coefficient gate                            edge, half a cycle apart, which the bench's
                                                            zero-delay runs do not see.
Top    13       A bank write gate's test enable stuck at 1  As tile mutant 3: only power changes.
Top    14       Tile 5's reset register held off            Tile 5 is never reset. The simulator
                                                            starts registers at zero, which equals
                                                            their reset values; after a reset in
                                                            mid-run the lane's state is likely
                                                            flushed before it is read.
Top    104      ``coef_pending_q`` cleared to 1 (control)   The pending flag is set again by the next
                                                            set in every run before it is read.
Top    106      ``recip_valid`` inverted for ``v_limit_q``  The limit flag reads the same in the runs'
                (control)                                   operating range, where no limit is hit.
Top    110      ``sum_index_q``'s condition inverted        The index is cleared by the next sum's
                (control)                                   start in every run before it is used.
=====  =======  ==========================================  ===========================================

The reasons of the tile's mutants 3, 9 and 95 and the top's 13 were read in
the RTL; those of the tile's 105 and the top's 9, 14, 104, 106 and 110 are
the likely cause from the mutant's place, and were not traced in a waveform.
How tile 5's state clears after the bench's resets in mid-run (top mutant
14) was not traced.

2 Port Register Window
======================

Flat timing of R42 put the top's 228 port registers from -30.9 to +8.0 ps
about the mean clock arrival at SS, against a window of 33.9 ps (5% of the
period). The clock tree stage's report of R42's layout, which the new step's
report reproduces in its first column, shows why: the leaf nets that hold
port registers lay from -20.7 to +14.0 ps about the top flops' mean. The
register gates put about a third of the flops behind a gate's delay, which
draws the mean late, and the tree builder balances the gated branches
coarsely, so some port leaves came out early and others late. The clock
tree stage now resizes the buffer of each such leaf, among six buffer sizes,
to the one that brings its port registers' mean arrival nearest the top
flops' mean, where it lies more than 6 ps off. The other flops of each leaf
move with it. The report is ``reports/cts/port_clock.rpt``.

========================================  ====================  ====================
Figure                                    R42                   R44
========================================  ====================  ====================
Port leaves from the top flops' mean,     -20.7 to +14.0 ps     -4.3 to +5.6 ps
clock tree stage (22 leaves)                                    (17 resized)
Flat timing, port registers, SS           -30.9 to +8.0 ps      -18.6 to -1.7 ps
Flat timing, port registers, FF           -24.3 to +6.6 ps      -18.9 to -3.8 ps
Inside the 33.9 ps window, SS and FF      3.0 ps and 9.6 ps     15.3 ps and 15.0 ps
Top, clock tree stage, setup and hold     +1.5 ps, n/a          +0.8 ps, +0.4 ps
Top, routed stage (CI), setup and hold    +15.7 ps, +4.7 ps     +15.4 ps, +7.8 ps
Top, sign-off setup at SS, hold at FF     +19.5 ps, +6.7 ps     +16.3 ps, +7.9 ps
Flat setup at SS, hold at FF              +13.2 ps, +6.7 ps     +13.2 ps, +8.1 ps
SRAM lead at the top, SS                  76.9 to 102.4 ps      74.3 to 98.9 ps
SRAM lead at the top, FF                  33.8 to 43.7 ps       31.6 to 40.9 ps
Top power                                 126.89 mW             126.80 mW
Top clock slew at TT                      26.2 ps               42.4 ps
========================================  ====================  ====================

Shift mode gives the same figures as functional mode. The port registers
now lie on the early side of the mean, since the stage aims at the top
flops' mean and the tiles' flops arrive 9.6 ps (SS) and 15.0 ps (FF) later
than the top's, which draws the mean of every flop late. Four figures got
worse, each within what its check allows:

* The top's sign-off setup at SS fell by 3.2 ps, to +16.3 ps. Flat setup at
  SS is unchanged at +13.2 ps, so the loss is in the top's own paths that
  the top's repair closes with less margin.
* The SRAM leads at the top fell by 2.6 to 3.5 ps at SS and by 2.2 to 2.8 ps
  at FF. Every lead is still at least 74.3 ps at SS against the designed
  60 ps.
* The top's clock slew at TT rose from 26.2 to 42.4 ps, at
  ``u_basis.partial_carry_q[3]``, against the limit of 60 ps. The early
  leaves took smaller buffers (BUFx3 and BUFx4), which delay their flops by
  driving them with a slower edge.
* None in power: the top's power fell by 0.09 mW.

Hold at FF gained 1.2 ps at the top and 1.4 ps flat. The frozen checks of
both levels passed (ports, pin order, pins and outline: 0 changes each).

3 Project Checks and Flat Timing
================================

All 13 project checks passed at both levels. Flat timing passed at SS and
FF in both modes:

.. code-block:: text

   flat_timing: func SS: setup 13.2 ps (TNS 0.0 ps), hold 23.7 ps (TNS 0.0 ps)
   flat_timing: func SS: 228 port registers from -18.6 to -1.7 ps about the mean (cap_data_q[7]$_DFF_P_, coef_data_q[18]$_DFF_P_)
   flat_timing: func FF: setup 140.4 ps (TNS 0.0 ps), hold 8.1 ps (TNS 0.0 ps)
   flat_timing: func FF: 228 port registers from -18.9 to -3.8 ps about the mean (cap_data_q[7]$_DFF_P_, coef_data_q[137]$_DFF_P_)
   flat_timing: both levels meet setup and hold at SS and FF in both modes, every endpoint constrained, port registers within 33.9 ps of the mean

The clock report puts the SRAM branch's lead at 70.9 ps (SS) and 42.3 ps
(FF) in the tile, and at 74.3 to 98.9 ps (SS) and 31.6 to 40.9 ps (FF) at
the top. The floorplan check reads 63.4% over both levels, the scan chains
hold 944 and 945 flops, the revision check reads 0x06 and ID 0xD9DA0608,
and the capture routes are at most 205.5 um with 66.4 ps of slack or more.
The sign-off rtl check left 88 of the top's 26,060 compare points
(``u_coefficients.p1_q``) and 70 of the tile's 5,641 on random cycles.

Four figures of these checks were not written into this record at the time.
The same checks on layouts rebuilt with final DEFs equal to this run's (run
R47) read an SLVT share of 21.39% of 146,246 cells over both levels (21.44% of
the tile's 12,420, 21.28% at the top), every slice register 0.000 um from its
site on every stage (1,503 in the tile, 214 at the top), a die of 174.798 by
244.620 um at 1.3994:1 with the west edge long, and signal wiring on M7 and
below (M6 in the tile).

4 Earlier Releases
==================

``make release-3-0`` built release 3.0's layouts for the frozen checks. The
machine's earlier build folders were gone, so they were not compared with
R39's files; their MD5 sums are 70ebd1eccc9f8ab395e680f3f38b2591 (tile) and
4bb284dd0bf0e30a86bf2ea2291631e3 (top), against which the release run
compares its own build. ``make release-2-1 THREADS=4`` built release 2.1's
final DEF with the MD5 sum bd43baec3f090d69be74789cdb61af7e, equal to that
of the release run R31 (record R33).

5 Equivalence and Lockstep
==========================

After the sign-off steps, in the same checkout, ``make equiv`` at both
levels proved the routed netlists (``5_route.v``) equivalent to the RTL in
functional mode, with the scan inputs held low; the verdict lines are in
``tools/log_excerpts.rst``.

``make lockstep`` passed 12 of 12 runs with 0 mismatches against release
3.0's RTL, and ``make lockstep-bad`` found a mismatch in 12 of 12 runs with
the bank read gate enabled a cycle late.

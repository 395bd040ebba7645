.. ===========================================================================
.. R41_first_pass_3_1.rst: release 3.1, clock gating and its first full pass
.. ===========================================================================

=====================================================
R41: Clock Gating of Release 3.1 and its First Pass
=====================================================

Release 3.1 takes the power of release 3.0 down by clock gates on every SRAM
clock pin and on registers that load under one enable. The reason is the
power report of release 3.0's sign-off (R40): the kit's SRAM views charge
each clock edge whether or not the memory is accessed, and every SRAM pin
hung on the ungated core clock, 7.93 of a tile's 17.15 mW and 19.84 of the
top's own 45.7 mW. This record covers the trials on the way and the first
full pass, ``make signoff THREADS=8`` from a clean clone of commit c2d8199
with the locked limits beside it (40.5 minutes). Power and static drop rest
on the SRAMs' typical-only views and are estimates.

1 Trials
========

Register gating was first tried alone, on release 3.0's RTL (commits 67b6fbe
and c41cffb). Synthesis gated 337 bits of the tile behind 18 gates and 1,852
bits of the top behind 94, and the equivalence check proved the tile's
netlist with the gates read as enables. The tile routed at +11.0 ps setup
and +9.9 ps hold in the flow, the top at +15.2 and +9.1 ps.

=====================  ============  ============  ============  ============
Synthesis              Tile, 3.0     Tile, gated   Top, 3.0      Top, gated
=====================  ============  ============  ============  ============
Cells                  11,350        10,937        29,927        27,015
Area (um2)             1,900.7       1,867.6       24,759.5      24,402.8
=====================  ============  ============  ============  ============

The scan stage joined the test enable of each of the 18 tile gates to
``scan_en``, and the scan shift simulation passed its three chains of 602
flops. With one gate's test enable held low in a copy of the final netlist
(``clockgate$_1``, SE to 1'b0) it failed as it should:

.. code-block:: text

   FAIL: chain 1 is broken: no shift of the input reaches scan_out[1]; after 602 shifts 257 of 257 outputs are unknown and 0 wrong
   scan_shift: 2 failures

With the memory gates of release 3.1's RTL, the clock tree stage found the
tile's two bank pins and the top's five SRAM pins behind their gates. The
tile's branch leads its flops by 73 to 76 ps at the pins, gate included. At
the top the branch could not be tapped early enough: the leads at the clock
tree stage are 37.6 to 46.3 ps against the 60 ps design, and the read paths
hold the difference (section 3).

2 Bench and Lockstep
====================

The bench passes 11 of 12 runs on release 3.1's RTL. The basic run fails
one check, its first script word, which reads the ID against the locked
vector's 0xD9DA_0508, while release 3.1 reads 0xD9DA_0608:

.. code-block:: text

   CHECK FAILED at 76.860 ns [basic]: script word 0 READ: 0x000 reads 0xd9da0608, expected 0xd9da0508 under mask 0xffffffff

The vectors are locked, so the run stays in as a listed miss. The sign-off
command's coverage and mutant checks need every run to pass before they
measure, so at both levels they stop at that run and give no figure; both
stand in the pending list. Gate simulation fails the same word on both
netlists and passes the other eleven runs.

``make lockstep`` compares release 3.0's RTL with 3.1's on all twelve runs,
at every output that the interface defines, from the end of the first reset,
with 0 mismatches, and holds every one of the 21 memory gates' enables equal
to its SRAM's enable pin in every cycle. ``make lockstep-bad``, with the
covariance bank's read gate enabled a cycle late, reports mismatches in all
twelve runs (the first at 1,577 to 52,052 ns) and gate faults. Both take
about 5 s.

As a probe, and not as sign-off, the coverage and mutant checks ran in a
scratch clone whose two design files leave the basic run out. Coverage
passed at both levels. The mutant draws met their bars:

==========  ========================  ==========================================
Level       Caught (all, control)     Survivors
==========  ========================  ==========================================
Tile        28 of 30, 18 of 20        test enable of the bank's read gate stuck
                                      at 1 (gate held open); ``u_lane.rst_n``
                                      stuck at 1 in the logic of bank_rd_en_q
                                      and of stage_p1_q; row_end_6 stuck at 1
                                      in the logic of pipe_scale_right_q
Top         27 of 30, 17 of 20        ``clk`` inverted at a clock gate's CLK
                                      pin; test enable of lane 0's bank gate
                                      stuck at 1 (gate held open); lane 5's
                                      ``rst_n_q`` stuck at 1; coef_pending_q's
                                      clear inverted; recip_valid inverted in
                                      the logic of v_limit_q; the condition of
                                      sum_index_q inverted
==========  ========================  ==========================================

One tile mutant was set aside by the command's rule without proof: the test
enable of the lane's clock gate stuck at 0, which shows only in scan mode.
No mutant of either draw held a memory's gate closed. Holding each kind of
memory gate closed by hand in a copy of the RTL failed the bench: the
covariance bank's read or write gate in 10 runs, capture bank ref1's gate in
7 and the slope table's gate in 5.

3 First Full Pass
=================

Both levels gave SIGNOFF FAIL. Every failure of the tile was the basic run's
ID word (bench, gatesim, coverage, mutants) or the run record, which still
held release 3.0's figures. The top failed the same, and its levels check
failed on the tile's FAIL. Every layout, timing, power, drop, equivalence,
crossing and frozen check passed at both levels.

======================  ============  ============  ============  ============
Sign-off figure         Tile, R39     Tile, R41     Top, R39      Top, R41
======================  ============  ============  ============  ============
Setup at SS (ps)        +19.8         +7.8          +19.3         +3.5
Hold at FF (ps)         +10.2         +9.4          +8.4          +7.8
Power (mW)              17.15         13.03         182.9         127.0
Clock power (mW)        1.307         1.329         4.769         3.947
Sequential (mW)         3.500         3.153         8.087         5.232
Combinational (mW)      2.772         2.755         4.697         4.798
Macro (mW)              9.569         5.796         165.371       113.039
Leakage (mW)            0.160         0.161         0.789         0.805
Static drop, VDD        0.65%         0.56%         1.45%         1.10%
Utilization             78.6%         77.5%         64.2%         64.2%
======================  ============  ============  ============  ============

The top's macro power counts each tile at its own run's power (8 x 13.03 mW),
so the top's own part fell from 45.7 to 22.8 mW. Both power goals are met:
13.03 against 13.5 mW for the tile and 127.0 against 135 mW for the top,
which equals the plan's estimate. The worst drop moved to the tiles of
column A (7.7 mV, 1.10%). The tile's worst setup path is its static
``lane_index`` input into an inferred gate's enable (+7.8 ps), and its
clock slew is at most 24.5 ps at TT. The top's clock slew is at most 22.2 ps
at TT, and its port registers lie from -22.8 to +15.4 ps about the mean at
SS.

The project checks passed at the tile. At the top two failed:

.. code-block:: text

   FAIL: 403 connections between u_capture and the spine, outside 50 to 400
   FAIL: setup slack -5.9 ps

The first is the capture routes check's sanity range: the capture banks'
early gate enables read the sequencer's next read enable, whose logic
reaches them from about 140 more sequencer registers, and the range was
widened to 500 with that reason. The second is ``ci_route.tcl`` on the
routed stage, and flat timing also failed at SS:

.. code-block:: text

   flat_timing: func SS: setup -2.4 ps (TNS -11.4 ps), hold 13.9 ps (TNS 0.0 ps)
   flat_timing: func SS: 228 port registers from -27.1 to +11.1 ps about the mean

The failing paths run from ``u_coefficients.sum_valid_q`` through the
32-entry coefficient read into ``w_rd_data_q``, and from the drift
multiplier's operands ``y1_q``/``y2_q`` into ``p1_q``/``p2_q``; the RTL of
both is release 3.0's. The top's routed stage lost 13.5 ps from global
route to the extracted wires (+0.3 to -13.2 ps), and the repair then
stopped at -3.6 ps with the tool's note that further steps cost more area
than they gain, with 4,946 um2 free. The top's repairs now take a price of
20 area for 1 period in place of the default 2.7 (the layout tool hook in
``tools/``).

The project checks that load a routed layout for timing now read the
parasitics before the constraints, as flat timing does, so that the port
budgets count from the register nearest the mean arrival with the wires.
On R39's layouts the reference register moved (in the tile from
``u_lane.pipe_operand_q[22]`` to ``u_lane.pipe_difference_imag_q[29]``, at
the top from ``tdd_rx_strobe_q`` to ``u_basis.tap_q[19][29]``), and the
four checks (capture routes, clock report, clock slew, Liberty views) gave
the same result lines and reports in either order, since none of their
figures rests on a port budget.

The sign-off command's rtl check still rests part of each level's proof on
random cycles, as in release 3.0: 88 of 26,060 compare points at the top
(``u_coefficients.p1_q``) and 70 of 5,641 in the tile
(``u_lane.acc_imag_q``). Synthesis under its most provable setting, tried
on the tile, left 67 of 5,641; it was not taken. The project's own
equivalence check, which takes synthesis's stages and hints, proved the
tile's routed netlist of release 3.1 in full in CI's first run; the top's
did not run there (section 4).

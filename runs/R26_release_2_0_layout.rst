.. ===========================================================================
.. R26_release_2_0_layout.rst: layout and sign-off of release 2.0
.. ===========================================================================

==========================================
R26: Layout and Sign-off of Release 2.0
==========================================

Release 2.0 is a new set of base layers with 100 spare groups and a version
field from eight tie pairs (``doc/specification.rst``, section 9), on the
frozen outline and pins of release 1.1. Its RTL folds in the change of
release 1.1. The layout was built with ``make finish views THREADS=8`` from
synthesis to the hand-off views in 3 minutes 16 seconds, and the whole
sign-off ran on it with ``signoff run signoff/dpd_adapter.toml -j 8
--record`` (21 minutes). The design files are those of commit 0cacf12.
An earlier layout of the same files with six threads gave the same stage
figures to the tenth of a picosecond.

1 Sign-off
==========

.. code-block:: text

   PASS  lock 2 of 2, placement, size, grid, structure, design, crossings,
         frozen 4 of 4, equiv, parasitics, electrical, slack 36 of 36,
         corners, lvs, bench 16 of 16, coverage, macros, exceptions,
         constrained, clocks, sdc, routing, power, gatesim 24 of 24, drc, ir,
         rtl, mutants, goals 5 of 5
   SIGNOFF PASS dpd_adapter: 29 passed; not applicable: antenna, rebuilt,
         levels, faults, record

The frozen check compared the layout with release 1.1's final DEF, which
``make release-1-1`` rebuilt from commit 9945362 byte for byte equal to that
of run R25: ports, pins, pin order and outline show 0 changes. The structure
check found no unlisted latch, loop, constant output, unread input,
undriven pin or contended net, so no spare or revision cell needs an
``[[allow]]`` entry. The constrained check passed, so the spare flops' tied
D pins leave no unconstrained endpoint. ``record`` wrote the run's figures
to ``runs/signoff.csv`` in place of those of R21.

Every project check under ``checks/`` passed on the same layout
(``make checks``). The two new ones gave the following lines.

.. code-block:: text

   pass: 100 spare groups of 15 cells, masters unchanged, placed and fixed
   pass: every group one run in one row, 6.372 to 6.372 um wide
   pass: spare flops unchanged, unloaded and on their clocks, fabric groups
         on the south row nearest the middle, 195 on clk_core, 5 on hclk
   pass: farthest point of the standard-cell area, at (74.32, 104.36), lies
         14.30 um from a group, limit 15.0 um, raster 0.500 x 0.270 um
   pass: every version bit driven directly by one cell of its pair, the
         other cell unloaded
   pass: layout version 0x03, testbench ID 0xD9DA0304 (version 0x03)

Each was seen to fail on a bad input: on release 1.1's layout, which has no
spare or revision cell, every item of both fails, and on scratch copies of a
2.0 layout with one group moved, a spare output loaded, a spare flop swapped
for a scan flop, a version net on a buffer or moved to the other cell of its
pair, the matching item fails (for example ``FAIL: layout version 0x07,
testbench ID 0xD9DA0304 (version 0x03)``). The clock report now also gives
the spare flops on each tree, and fails on release 1.1's layout for want of
them.

The reference model cleared ARMED when a capture started even with
AUTO_ARM set, unlike section 4.1 of the specification, while the RTL keeps
it set. The model now sets ARMED to AUTO_ARM at a capture's start, which
changed no vector, since no run read STATUS during a capture with AUTO_ARM
set. The run ``alternate_s``, which has AUTO_ARM set, now polls STATUS after
each of its four HALF steps while the capture runs. With vectors generated
from the old model, that poll fails on the RTL, in the simulator and in
Verilator alike:

.. code-block:: text

   CHECK FAILED at 27551.860 ns [alternate_s]: script word 10 POLL: 0x014
     still reads 0x00040011 after 40000 core cycles, expected 0x00040081
     under mask 0xffffffff
   BENCH FAIL alternate_s: 1 failed checks

The poll prints its last read, taken after the capture and its update had
ended. With the fixed model's vectors the run passes, and in the sign-off
run above every bench run passed on the RTL and on both netlists, with
99.6% of lines and 99.5% of branches covered and 29 of 30 and 17 of 20
mutants caught. The four survivors are those that the README explains.

2 Cost of the Spares
====================

The figures are compared with release 1.0 (R21), whose layout release 1.1
changed by 15 gates only, in the following table. The IR drop and the power
rest on the typical-only SRAM views and are estimates.

===============================  ===============  ===============
Figure                           R21 (1.0)        R26 (2.0)
===============================  ===============  ===============
Synthesized cells                75,362           77,211
Placed standard cells            90,508           92,161
Cell area, sign-off              13,854 um2       14,039 um2
Utilization                      62.9%            63.5%
Setup slack, sign-off            +19.6 ps         +19.9 ps
Hold slack, sign-off             +7.5 ps          +8.2 ps
Wire length                      673,445 um       689,629 um
Power, TT (estimate)             157.1 mW         158.3 mW
Flops on clk_core's tree         16,121           16,316
clk_core skew at the flops, SS   23.5 ps          34.6 ps
clk_core mean insertion, SS      350.5 ps         346.3 ps
Port register spread, SS         10.0 ps          13.7 ps
Macro clock lead, SS             46 to 60 ps      48 to 59 ps
SLVT share                       17.3%            16.6%
IR drop, VDD and VSS             1.40%, 1.18%     1.26%, 1.44%
Scan chains                      675 to 676       675 to 676
===============================  ===============  ===============

The 1,516 spare and revision cells are 1.6% of the placed cells and 172 um2,
1.2% of the cell area. The rest of the growth is the RTL of release 1.1 and
the flow's own repair. The 195 spare flops on clk_core and the 5 on hclk are
sinks of their trees, which spreads clk_core's leaves wider: the skew at the
flops rose by 11 ps, while the port registers stay within 13.7 ps of their
mean against the limit of 33.9 ps. The spare flops arrive between 330.0 and
358.0 ps on clk_core and between 91.1 and 93.1 ps on hclk at SS.

Twenty of the 100 grid points fall on a macro or its halo, and those groups
moved by up to 15.6 um. The others were placed on their points before the
slice registers. In a first layout, with the slice registers placed first,
the lane columns pushed two groups 4.3 um west, and the farthest point of
the standard-cell area was 16.1 um from a group. The revision pairs lie at
x = 44.8 to 48.2 um and y = 21.3 to 30.2 um, beside the gates that read
them in the south band.

3 Worst Paths
=============

The five worst setup paths at SS, all in mode func and group clk_core, are
listed in the following table with what would be tried next on each.

=====  =======================================  =======================================  ==========================================
Slack  Start                                    End                                      Next step
=====  =======================================  =======================================  ==========================================
+19.9  ``u_coefficients.p4_q[1]``               ``u_coefficients.sum_q_q[34]``           19 of 21 gates are SLVT already. The
                                                                                         launch leaf arrives 52 ps after the
                                                                                         capture leaf: move the capture flop to a
                                                                                         later leaf.
+20.4  ``u_basis.digits_q[1]``                  ``u_basis.partial_sum_q[18]``            13 gates, one SLVT. Swap the adder chain
                                                                                         to SLVT before touching the clock.
+20.6  ``tdd_rx_strobe`` (port)                 ``tdd_rx_strobe_q``                      Three hold buffers (110 ps) guard the
                                                                                         input at FF, and the register's leaf is
                                                                                         67 ps early. A later leaf would need
                                                                                         fewer of them.
+21.7  ``u_coefficients.y4_q[6]``               ``u_coefficients.p4_q[19]``              Multiplier into p4_q, 10 of 18 gates
                                                                                         SLVT. Finish the SLVT swap of the
                                                                                         partial-product tree.
+21.7  ``lane[1].u_lane.pipe_scale_imag_rows_   ``lane[1].u_lane.pipe_scaled_imag_q``    Shift-and-scale of the lane, launch leaf
       q[9]``                                   ``[35]``                                 63 ps after capture. Useful skew on the
                                                                                         capture column.
=====  =======================================  =======================================  ==========================================

The five worst hold paths at FF are scan links from a flop's output to the
SI pin of the next flop of its chain, which the kit's scan flop checks in
every mode. They are listed in the following table.

=====  ==========================================  =======================================  ==========================================
Slack  Start                                       End                                      Next step
=====  ==========================================  =======================================  ==========================================
+8.2   ``lane[1].u_lane.stage_address_q[2][6]``    ``lane[1].u_lane.stage_p1_q[3]``         Capture leaf 33 ps after launch. Stitch
                                                                                            the chain along leaf clusters.
+9.0   ``lane[2].u_lane.v_digits_q[2]``            ``lane[2].u_lane.stage_p1_q[1]``         As above, 32 ps of skew.
+9.1   ``u_basis.tap_q[23][14]``                   ``u_basis.tap_q[25][5]``                 As above, 31 ps of skew.
+9.2   ``u_coefficients.write_wa_q[15]``           ``u_coefficients.write_wa_q[21]``        As above, 32 ps of skew.
+9.2   ``lane[2].u_lane.pipe_row_g_q[1][7]``       ``lane[2].u_lane.pipe_row_g_q[2][7]``    As above, 31 ps of skew.
=====  ==========================================  =======================================  ==========================================

The same five hold paths read the same slack in mode shift. The register
bus paths under a maximum delay had 93.8 ps or more to spare at SS.

4 Not Run
=========

No metal-only change of release 2.0 has been made yet, so the spare cells
and revision cells are tested by the project's checks and by reading the
layout, not by a fix. The worst paths were not worked on, since every limit
is met. Flat timing of the block inside a chip was not run.

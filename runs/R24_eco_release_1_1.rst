.. ===========================================================================
.. R24_eco_release_1_1.rst: functional ECO of release 1.1
.. ===========================================================================

=====================================
R24: Functional ECO of Release 1.1
=====================================

A reading review of release 1.0 found that a drift step in the cycle after a
capture's last beat leaves ARMED clear with AUTO_ARM clear, so the discarded
capture is not repeated (``doc/design_review.rst``, section 5). Release 1.1
fixes it by an ECO on the released routed database. The RTL change, the ID
version 0x02 and the new bench case are one patch,
``eco/dpd_adapter_eco1.patch``, which make applies to a copy under
``build/dpd_adapter_eco1/source``. The layout and its sign-off are those of
commit 5139b05.

1 Bench First
=============

The sweep was appended to the ``drift_stale`` run, since the sign-off
command allows twelve bench runs and the list was full. The new script step
RXLAST places ``tdd_rx_strobe`` -3 to +3 cycles from the port cycle of the
next capture's last beat. Each offset is run with AUTO_ARM clear and then
set, with ENABLE clear during the swept capture, so the outcome is the same
at every offset: the drift set, COMMIT_COUNT + 1, STATUS with ARMED set and
CAPTURING and both HALFn_FULL clear, then a capture after the next
``tdd_tx_strobe`` without ARM, its processed half and its set. The run grew
from 30,755 to 93,797 core cycles.

With the patched bench and vectors on the RTL of release 1.0, the run fails
at the first swept offset that shows the fault, d = -1 with AUTO_ARM clear,
where the discard falls on the last write in flight:

.. code-block:: text

   CHECK FAILED at 28131.860 ns [drift_stale]: script word 185 READMASK: 0x014
     reads 0x00040001, expected 0x00000010 under mask 0x000000f0
   CHECK FAILED at 55277.001 ns [drift_stale]: coefficient set 15 did not
     appear within 40000 core cycles
   BENCH FAIL drift_stale: 2 failed checks

The repeat's set then times out and ends the run. Scratch scripts of one
offset each (not committed) mapped every offset on the RTL of release 1.0:
only d = -1 with AUTO_ARM clear fails. At d = -3 the step falls inside the
capture, at -2 on the last beat, and at 0 to +3 on the full half. With
AUTO_ARM set, ARMED is set again by the last beat itself, so that half of
the sweep cannot show the fault and checks only the discard and the repeat.
A scratch script expecting ARMED clear failed on the patched RTL, as it
should. On the patched RTL all twelve runs pass in the simulator and in
Verilator (7.3 s together), and in the sign-off run below on the
resynthesized netlist and the ECO's routed netlist (gatesim 24 of 24).

2 The ECO
=========

``flow/eco1.tcl`` reads the released routed database and its SPEF, adds
the patch as 15 kit gates by hand, and reconnects the D pins of
``u_capture.armed_q``, ``u_registers.rdata_q[8]`` and ``rdata_q[9]``. Each
register is read through its QN, since the kit's scan flops have no Q.

=======================  ==================================================
Change                   Gates
=======================  ==================================================
armed_q                  OR4 twice (write_addr_q not all ones), NAND2
                         (write_use_q), NOR3 (with drift_start_q), AO31 with
                         the nearest core reset net into the old D
rdata_q[8] and [9]       AND4, AND3, AND4, AND3 (access_addr_q zero, no
                         write, no unit request), AND4, INV and AND2 beside
                         state_q (EXEC), NAND2, AND2 into bit 8, AO21 into
                         bit 9
=======================  ==================================================

The fill is taken out, the gates start at the middle of their drivers and
loads, and legalization moves only them, with every released cell locked.
Repair runs with every released cell and every untouched net held, and
added nothing. The 46 touched nets (15 new, 28 tapped register outputs and
reset, 3 old D nets) lose their wires and are routed incrementally. The
router's first pass had 13 violations, which it cleared in three passes by
moving 6 neighbouring nets as well. The finish stage fills the rows again
and writes the GDS, and every hand-off view is written from this database.

The first trial placed the state decode beside the read data registers, so
state_q[1], which starts the worst bus paths, drove 35 um more wire, and
the flow's setup slack fell from 12.9 to 9.5 ps. The decode was moved
beside state_q, and the flow's figure became 11.2 ps.

3 Sign-off
==========

``signoff run signoff/dpd_adapter_eco1.toml -j 8 --record`` gave SIGNOFF
PASS in 21 minutes and wrote the figures of ``dpd_adapter_eco1`` into
``runs/signoff.csv``. The equivalence check proved the layout equal to the
resynthesized patched RTL, and the rtl check to the patched RTL.

.. code-block:: text

   PASS  frozen       6 of 6 items passed (ports, pins, pin_order, outline,
         placement, clock_tree: 0 changes)
   figures: cells_added=15 cells_removed=0 cells_resized=0 cells_moved=0
         nets_rerouted=52
   PASS  goals        8 of 8 items passed
   PASS  mutants      29 of 30 caught, 17 of 20 in control logic
   PASS  coverage     99.625 % of lines, 99.534 % of branches
   SIGNOFF PASS dpd_adapter_eco1: 29 passed; not applicable: antenna,
         rebuilt, levels, faults, record

The goals on the ECO's size were set from the patch: 15 cells added and
none moved. The goal on rerouted nets was first the patch's 46, and a trial
of the frozen check counted 52, the 6 neighbours included. It was set to 52
before this run, with the reason in the configuration.

The figures before and after, from sign-off, are listed in the following
table. Release 1.0's come from R23.

=======================  ===============  ===============
Figure                   Release 1.0      Release 1.1
=======================  ===============  ===============
Setup, worst (SS)        +19.6 ps         +16.2 ps
Hold, worst (FF)         +7.5 ps          +7.5 ps
Port register spread     10.0 ps          10.0 ps
Placed cells             90,508           90,523
Cell area                13,854 um2       13,856 um2
Power (estimate)         157.1 mW         157.1 mW
IR drop, VDD and VSS     1.40%, 1.18%     1.40%, 1.18%
=======================  ===============  ===============

The five worst setup paths at SS and the five worst hold paths at FF of the
ECO layout, over both modes, are listed in the following table (functional
mode unless marked).

=====  =====================================  =====================================  ==========  ============
Check  Start                                  End                                    Group       Slack (ps)
=====  =====================================  =====================================  ==========  ============
Setup  ``u_registers.access_addr_q[4]``       ``u_coefficients.coef_rdata_q[1]``     clk_core    +16.2
Setup  ``temp_code[3]``                       ``temp_code_q[3]``                     clk_core    +17.4
Setup  ``u_registers.access_addr_q[4]``       ``u_coefficients.coef_rdata_q[8]``     clk_core    +18.5
Setup  ``u_coefficients.y1_q[5]``             ``u_coefficients.p1_q[14]``            clk_core    +19.6
Setup  ``u_coefficients.y2_q[1]``             ``u_coefficients.p2_q[15]``            clk_core    +20.1
Hold   ``hwdata[15]``                         ``u_ahb_slave.hold_wdata_q[15]``       clk_fabric  +7.5 (both)
Hold   ``lane[0].u_lane.stage_address_q[1]``  ``lane[0].u_lane.acc_real_q[3]``       clk_core    +9.1 (both)
       ``[4]``
Hold   ``lane[1].u_lane.stage_address_q``     ``lane[1].u_lane.stage_address_q``     clk_core    +9.4 (both)
       ``[11][6]``                            ``[9][6]``
Hold   ``u_capture.bus_write_q``              ``u_capture.bus_bank_q[1]``            clk_core    +9.6
Hold   ``lane[3].u_lane.pipe_row_g_q[2][2]``  ``lane[3].u_lane.pipe_phi_row_q[37]``  clk_core    +9.6
=====  =====================================  =====================================  ==========  ============

Two setup paths are new among the worst. The ID decode's AND3 loads
access_addr_q[3] to [5], which also start the coefficient readback, and
that path lost 3.4 ps. The input ``temp_code[3]`` counts its budget from a
register at the mean clock arrival, and the register nearest the mean
changed from ``u_coefficients.partial_second_q`` to
``lane[2].u_lane.pipe_row_g_q[0][26]`` with the new extraction. The hold
paths are those of release 1.0.

4 Project Checks and Equivalence
================================

Every project check passed on the ECO layout in 61 s, through the second
make of the Makefile with the ECO's database: utilization 62.9%, 24 chains
of 675 to 676 flops, slice registers 0.000 um from their sites, every macro
clock ahead of the flops' mean at every corner, clock slew within the limit,
the LEF view's pins in order, 40 Liberty arcs within 2.0 ps of flat timing,
the scan shift through all 24 chains, SLVT 17.29% of 90,523 cells and no
unknown control output after reset.

``make equiv`` in the ECO's make proved the ECO's routed netlist equal to
the patched RTL in 24 s. Run on the released netlist against the patched
RTL, as a wrong input, it failed after 9 minutes with no proof (exit 2,
1,239 differing points), not with a clean NOT-EQUIVALENT.

5 Not Run or Open
=================

* The sign-off command's bench, gate simulation and mutant checks ran on
  the patched copy, and the bench on the RTL of release 1.0 ran only in the
  simulator and Verilator outside the sign-off command.
* A failing offset ends the ``drift_stale`` run, so the bench itself shows
  only the first one. The map of every offset rests on the scratch scripts.
* The reference model clears ARMED when a capture starts even with
  AUTO_ARM set, unlike section 4.1 of the specification. No script reads
  STATUS at that point, so no expected value depends on it.
* The 6 neighbouring nets that the router moved were not chosen by the
  script and are not held by any rule. The goal bounds their count.

# ============================================================================
# dpd_adapter_eco2.spares: spare cells taken by release 2.1
# ============================================================================
#
# One row for each pin of each spare cell that the fix takes. The last
# columns name the net that the pin is on in the fixed layout:
#
#   register NAME    QN of the register NAME (the kit's scan flops have QN only)
#   reset            core reset, asserted low, from the reset synchronizer
#   clock NAME       clock tree of the port NAME, as in release 2.0
#   tie              the group's own TIELO, as in release 2.0
#   spare CELL PIN   the net of that pin of another cell in this list
#   signal NAME      a net of the design's logic, found by the eco stage
#
# Every spare cell that is not listed keeps its release 2.0 connections.

# Reference valid: set by a half taken (tref_load) or a TEMP_REF write
# (tref_write), cleared by a core reset, stored inverted in the flop
spare[12].u_group.u_nand2_0   A    register u_sequencer.tref_load_q
spare[12].u_group.u_nand2_0   B    register u_registers.tref_write_q
spare[12].u_group.u_nand2_0   Y    spare spare[12].u_group.u_oai22 B2

spare[12].u_group.u_oai22     A1   reset
spare[12].u_group.u_oai22     A2   tie
spare[12].u_group.u_oai22     B1   spare spare[12].u_group.u_dff_0 QN
spare[12].u_group.u_oai22     B2   spare spare[12].u_group.u_nand2_0 Y
spare[12].u_group.u_oai22     Y    spare spare[12].u_group.u_dff_0 D

spare[12].u_group.u_dff_0     CLK  clock clk_core
spare[12].u_group.u_dff_0     D    spare spare[12].u_group.u_oai22 Y
spare[12].u_group.u_dff_0     QN   spare spare[12].u_group.u_ao21 A2

# Drift step start, allowed only with a valid reference
spare[12].u_group.u_ao21      A1   signal drift_go
spare[12].u_group.u_ao21      A2   spare spare[12].u_group.u_dff_0 QN
spare[12].u_group.u_ao21      B    tie
spare[12].u_group.u_ao21      Y    signal drift_go_start

// ============================================================================
// dpd_spare_group.v: spare cells for metal-only fixes
// ============================================================================

module dpd_spare_group #(
  parameter integer FABRIC_FLOP = 0
) (
  input  wire clk_core,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire clk_fabric
  /* verilator lint_on UNUSEDSIGNAL */
);

  // Every input is tied low and every output is left open until a metal
  // change connects the cell.
  wire low_a;
  wire low_b;

  /* verilator lint_off PINCONNECTEMPTY */

  // Ties
  TIELOx1_ASAP7_75t_R u_tielo_0 (.L (low_a));
  TIELOx1_ASAP7_75t_R u_tielo_1 (.L (low_b));

  // Gates
  NAND2x1_ASAP7_75t_R u_nand2_0 (.A (low_a), .B (low_a), .Y ());
  NAND2x1_ASAP7_75t_R u_nand2_1 (.A (low_a), .B (low_a), .Y ());
  NOR2x1_ASAP7_75t_R  u_nor2_0  (.A (low_a), .B (low_a), .Y ());
  NOR2x1_ASAP7_75t_R  u_nor2_1  (.A (low_a), .B (low_a), .Y ());
  INVx1_ASAP7_75t_R   u_inv_0   (.A (low_a), .Y ());
  INVx1_ASAP7_75t_R   u_inv_1   (.A (low_a), .Y ());
  AOI22x1_ASAP7_75t_R u_aoi22   (.A1 (low_a), .A2 (low_a), .B1 (low_a), .B2 (low_b), .Y ());
  OAI22x1_ASAP7_75t_R u_oai22   (.A1 (low_b), .A2 (low_b), .B1 (low_b), .B2 (low_b), .Y ());
  XOR2x2_ASAP7_75t_R  u_xor2    (.A (low_b), .B (low_b), .Y ());
  AO21x1_ASAP7_75t_R  u_ao21    (.A1 (low_b), .A2 (low_b), .B (low_b), .Y ());
  BUFx2_ASAP7_75t_R   u_buf     (.A (low_b), .Y ());

  // Flops
  wire second_clock = (FABRIC_FLOP != 0) ? clk_fabric : clk_core;

  DFFHQNx1_ASAP7_75t_R u_dff_0 (.CLK (clk_core), .D (low_b), .QN ());
  DFFHQNx1_ASAP7_75t_R u_dff_1 (.CLK (second_clock), .D (low_b), .QN ());

  /* verilator lint_on PINCONNECTEMPTY */

endmodule

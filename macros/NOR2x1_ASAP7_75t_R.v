// ============================================================================
// NOR2x1_ASAP7_75t_R.v: behavioral model of the kit's two-input NOR for RTL runs
// ============================================================================

module NOR2x1_ASAP7_75t_R (
  input  wire A,
  input  wire B,
  output wire Y
);

  assign Y = ~(A | B);

endmodule

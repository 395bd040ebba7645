// ============================================================================
// OAI22x1_ASAP7_75t_R.v: behavioral model of the kit's OR-AND-invert gate for RTL runs
// ============================================================================

module OAI22x1_ASAP7_75t_R (
  input  wire A1,
  input  wire A2,
  input  wire B1,
  input  wire B2,
  output wire Y
);

  assign Y = ~((A1 | A2) & (B1 | B2));

endmodule

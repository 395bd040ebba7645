// ============================================================================
// BUFx2_ASAP7_75t_R.v: behavioral model of the kit's buffer for RTL runs
// ============================================================================

module BUFx2_ASAP7_75t_R (
  input  wire A,
  output wire Y
);

  assign Y = A;

endmodule

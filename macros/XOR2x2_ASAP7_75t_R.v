// ============================================================================
// XOR2x2_ASAP7_75t_R.v: behavioral model of the kit's two-input XOR for RTL runs
// ============================================================================

module XOR2x2_ASAP7_75t_R (
  input  wire A,
  input  wire B,
  output wire Y
);

  assign Y = A ^ B;

endmodule

// ============================================================================
// TIEHIx1_ASAP7_75t_R.v: behavioral model of the kit's tie-high cell for RTL runs
// ============================================================================

module TIEHIx1_ASAP7_75t_R (
  output wire H
);

  assign H = 1'b1;

endmodule

// ============================================================================
// INVx1_ASAP7_75t_R.v: behavioral model of the kit's inverter for RTL runs
// ============================================================================

module INVx1_ASAP7_75t_R (
  input  wire A,
  output wire Y
);

  assign Y = ~A;

endmodule

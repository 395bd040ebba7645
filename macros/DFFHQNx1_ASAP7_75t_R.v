// ============================================================================
// DFFHQNx1_ASAP7_75t_R.v: model of the kit's inverting flip-flop for RTL runs
// ============================================================================

module DFFHQNx1_ASAP7_75t_R (
  input  wire CLK,
  input  wire D,
  output reg  QN
);

  always @(posedge CLK) begin
    QN <= ~D;
  end

endmodule

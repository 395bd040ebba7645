// ============================================================================
// ICGx8DC_ASAP7_75t_R.v: behavioral model of the kit's x8 clock gate
// ============================================================================

module ICGx8DC_ASAP7_75t_R (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule

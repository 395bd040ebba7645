// ============================================================================
// dpd_memory_clock_gate.v: clock gate at an SRAM clock pin
// ============================================================================

module dpd_memory_clock_gate (
  input  wire clk,
  input  wire enable,
  input  wire test_enable,
  output wire gated_clk
);

  // The x8 gate drives the SRAM's 25 fF clock pin within the clock slew
  // limit, which an x1 gate misses by about four times.
  ICGx8DC_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule

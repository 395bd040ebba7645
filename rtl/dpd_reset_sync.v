// ============================================================================
// dpd_reset_sync.v: two-stage reset synchronizer, bypassed in scan
// ============================================================================

module dpd_reset_sync (
  input  wire clk,
  input  wire rst_in_n,
  input  wire scan_mode,
  output wire rst_out_n
);

  reg  stage1_q;
  reg  stage2_q;
  wire scan_mode_n;

  // Both edges pass the two stages, because every register behind this
  // synchronizer takes its reset synchronously and the clock runs in reset.
  always @(posedge clk) begin
    stage1_q <= rst_in_n;
    stage2_q <= stage1_q;
  end

  // Bypass mux from kit cells, so that synthesis adds no consensus term
  // through which the raw reset would reach the registers in functional mode
  INVx1_ASAP7_75t_R u_scan_mode_inverter (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (scan_mode),
    .A2 (rst_in_n),
    .B1 (scan_mode_n),
    .B2 (stage2_q),
    .Y  (rst_out_n)
  );

endmodule

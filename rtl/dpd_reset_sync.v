// ============================================================================
// dpd_reset_sync.v: two-stage reset synchronizer, bypassed in scan
// ============================================================================

module dpd_reset_sync (
  input  wire clk,
  input  wire rst_in_n,
  input  wire scan_mode,
  output wire rst_out_n
);

  reg stage1_q;
  reg stage2_q;

  // Both edges pass the two stages, because every register behind this
  // synchronizer takes its reset synchronously and the clock runs in reset.
  always @(posedge clk) begin
    stage1_q <= rst_in_n;
    stage2_q <= stage1_q;
  end

  assign rst_out_n = scan_mode ? rst_in_n : stage2_q;

endmodule

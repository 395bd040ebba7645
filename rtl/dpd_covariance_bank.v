// ============================================================================
// dpd_covariance_bank.v: one 128x64 covariance bank, 1R1W
// ============================================================================

module dpd_covariance_bank (
  input  wire        clk,
  input  wire        test_enable,
  input  wire        rd_clock_enable,
  input  wire        rd_en,
  input  wire [6:0]  rd_addr,
  output wire [63:0] rd_data,
  input  wire        wr_clock_enable,
  input  wire        wr_en,
  input  wire [6:0]  wr_addr,
  input  wire [63:0] wr_data
);

  wire rd_clk;
  wire wr_clk;

  dpd_memory_clock_gate u_rd_gate (
    .clk         (clk),
    .enable      (rd_clock_enable),
    .test_enable (test_enable),
    .gated_clk   (rd_clk)
  );

  dpd_memory_clock_gate u_wr_gate (
    .clk         (clk),
    .enable      (wr_clock_enable),
    .test_enable (test_enable),
    .gated_clk   (wr_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (rd_clk),
    .wclk      (wr_clk),
    .ren_in    (rd_en),
    .raddr_in  (rd_addr),
    .rdata_out (rd_data),
    .wen_in    (wr_en),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule

// ============================================================================
// dpd_capture_bank.v: one 256x64 single-port capture bank
// ============================================================================

module dpd_capture_bank (
  input  wire        clk,
  input  wire        test_enable,
  input  wire        clock_enable,
  input  wire        en,
  input  wire        wr,
  input  wire [7:0]  addr,
  input  wire [63:0] wr_data,
  output wire [63:0] rd_data
);

  wire bank_clk;

  dpd_memory_clock_gate u_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_enable),
    .gated_clk   (bank_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (bank_clk),
    .ce_in   (en),
    .we_in   (wr),
    .addr_in (addr),
    .wd_in   (wr_data),
    .rd_out  (rd_data)
  );

endmodule

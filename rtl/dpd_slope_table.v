// ============================================================================
// dpd_slope_table.v: 32x46 single-port slope table
// ============================================================================

module dpd_slope_table (
  input  wire        clk,
  input  wire        test_enable,
  input  wire        clock_enable,
  input  wire        en,
  input  wire        wr,
  input  wire [4:0]  addr,
  input  wire [45:0] wr_data,
  output wire [45:0] rd_data
);

  wire table_clk;

  dpd_memory_clock_gate u_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_enable),
    .gated_clk   (table_clk)
  );

  fakeram_32x46 u_macro (
    .clk     (table_clk),
    .ce_in   (en),
    .we_in   (wr),
    .addr_in (addr),
    .wd_in   (wr_data),
    .rd_out  (rd_data)
  );

endmodule

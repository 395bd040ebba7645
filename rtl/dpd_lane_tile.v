// ============================================================================
// dpd_lane_tile.v: hardened lane tile with its bank and spares
// ============================================================================

module dpd_lane_tile (
  input  wire        clk_core,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire [2:0]  lane_index,
  input  wire        seq_lane_enable,
  input  wire        seq_p1_valid,
  input  wire        seq_p2_valid,
  input  wire        seq_init_valid,
  input  wire [1:0]  seq_group,
  input  wire [4:0]  seq_col,
  input  wire [3:0]  seq_s,
  input  wire [15:0] seq_p0,
  input  wire [35:0] bcast_q,
  input  wire        v_valid,
  input  wire [17:0] v_mant,
  input  wire [4:0]  v_tshift,
  input  wire [4:0]  v_hshift,
  input  wire        v_limit,
  output wire        lane_limit,
  output wire        lane_row_valid,
  output wire [35:0] lane_g,
  output wire [36:0] lane_alpha,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [2:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [2:0]  scan_out
);

  // ==========================================================================
  // Reset
  // ==========================================================================

  // The top's synchronized reset is taken at one register at the tile's pin,
  // so the tile leaves reset one cycle after the top.
  reg rst_n_q;

  always @(posedge clk_core) begin
    rst_n_q <= rst_n;
  end

  // ==========================================================================
  // Lane
  // ==========================================================================

  dpd_lane u_lane (
    .clk             (clk_core),
    .rst_n           (rst_n_q),
    .scan_en         (scan_en),
    .lane_index      (lane_index),
    .seq_lane_enable (seq_lane_enable),
    .seq_p1_valid    (seq_p1_valid),
    .seq_p2_valid    (seq_p2_valid),
    .seq_init_valid  (seq_init_valid),
    .seq_group       (seq_group),
    .seq_col         (seq_col),
    .seq_s           (seq_s),
    .seq_p0          (seq_p0),
    .bcast_q         (bcast_q),
    .v_valid         (v_valid),
    .v_mant          (v_mant),
    .v_tshift        (v_tshift),
    .v_hshift        (v_hshift),
    .v_limit         (v_limit),
    .lane_limit      (lane_limit),
    .lane_row_valid  (lane_row_valid),
    .lane_g          (lane_g),
    .lane_alpha      (lane_alpha)
  );

  // ==========================================================================
  // Spare cells
  // ==========================================================================

  // Every group of the tile is on the core clock
  localparam integer SPARE_GROUPS = 16;

  genvar g;
  generate
    for (g = 0; g < SPARE_GROUPS; g = g + 1) begin : spare
      dpd_spare_group #(
        .FABRIC_FLOP (0)
      ) u_group (
        .clk_core   (clk_core),
        .clk_fabric (clk_core)
      );
    end
  endgenerate

  // ==========================================================================
  // Scan
  // ==========================================================================

  // The scan chains are stitched in the netlist
  assign scan_out = 3'd0;

endmodule

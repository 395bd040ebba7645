// ============================================================================
// dpd_adapter.v: DPD adapter top level with port registers
// ============================================================================

module dpd_adapter #(
  parameter integer LANES = 8
) (
  input  wire         cap_valid,
  input  wire [63:0]  cap_data,
  output wire         coef_valid,
  output wire [2:0]   coef_beat,
  output wire [143:0] coef_data,
  output wire         coef_commit,
  input  wire         tdd_tx_strobe,
  input  wire         tdd_rx_strobe,
  input  wire [11:0]  temp_code,
  input  wire         hclk,
  input  wire         hresetn,
  input  wire         hsel,
  input  wire [11:0]  haddr,
  input  wire [1:0]   htrans,
  input  wire         hwrite,
  input  wire [2:0]   hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [2:0]   hburst,
  input  wire [3:0]   hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire [31:0]  hwdata,
  input  wire         hready,
  output wire         hreadyout,
  output wire         hresp,
  output wire [31:0]  hrdata,
  output wire         irq,
  input  wire         clk_core,
  input  wire         rst_core_n,
  input  wire         scan_en,
  input  wire         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [23:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [23:0]  scan_out
);

  generate
    if (LANES != 8) begin : lanes_check
      $error("dpd_adapter: LANES must be 8");
    end
  endgenerate

  // ==========================================================================
  // Core reset
  // ==========================================================================

  wire rst_n;

  dpd_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_n)
  );

  // ==========================================================================
  // Port registers
  // ==========================================================================

  reg          cap_valid_q;
  reg  [63:0]  cap_data_q;
  reg          tdd_tx_strobe_q;
  reg          tdd_rx_strobe_q;
  reg  [11:0]  temp_code_q;
  reg          coef_valid_q;
  reg  [2:0]   coef_beat_q;
  reg  [143:0] coef_data_q;
  reg          coef_commit_q;

  wire         set_valid;
  wire [2:0]   set_beat;
  wire [143:0] set_data;
  wire         set_commit;

  // Valid and strobe bits
  always @(posedge clk_core) begin
    if (!rst_n) begin
      cap_valid_q     <= 1'b0;
      tdd_tx_strobe_q <= 1'b0;
      tdd_rx_strobe_q <= 1'b0;
      coef_valid_q    <= 1'b0;
      coef_beat_q     <= 3'd0;
      coef_commit_q   <= 1'b0;
    end else begin
      cap_valid_q     <= cap_valid;
      tdd_tx_strobe_q <= tdd_tx_strobe;
      tdd_rx_strobe_q <= tdd_rx_strobe;
      coef_valid_q    <= set_valid;
      coef_beat_q     <= set_beat;
      coef_commit_q   <= set_commit;
    end
  end

  // Data
  always @(posedge clk_core) begin
    cap_data_q  <= cap_data;
    temp_code_q <= temp_code;
    coef_data_q <= set_data;
  end

  assign coef_valid  = coef_valid_q;
  assign coef_beat   = coef_beat_q;
  assign coef_data   = coef_data_q;
  assign coef_commit = coef_commit_q;

  // The scan chains are stitched in the netlist
  assign scan_out = 24'd0;

  // ==========================================================================
  // Register bus
  // ==========================================================================

  wire         cross_req;
  wire         cross_write;
  wire [9:0]   cross_addr;
  wire [31:0]  cross_wdata;
  wire         fabric_ready;
  wire         cross_ack;
  wire [31:0]  cross_rdata;
  wire         core_ready;
  wire         core_irq;

  dpd_ahb_slave u_ahb_slave (
    .hclk         (hclk),
    .hresetn      (hresetn),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hready),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .hrdata       (hrdata),
    .irq          (irq),
    .cross_req    (cross_req),
    .cross_write  (cross_write),
    .cross_addr   (cross_addr),
    .cross_wdata  (cross_wdata),
    .fabric_ready (fabric_ready),
    .cross_ack    (cross_ack),
    .cross_rdata  (cross_rdata),
    .core_ready   (core_ready),
    .core_irq     (core_irq)
  );

  // ==========================================================================
  // Register file
  // ==========================================================================

  wire         ctrl_enable;
  wire         ctrl_auto_arm;
  wire         ctrl_drift_auto;
  wire [3:0]   cfg_s;
  wire [2:0]   cfg_b3;
  wire [2:0]   cfg_b5;
  wire [2:0]   cfg_b7;
  wire [8:0]   cfg_updates;
  wire [15:0]  cfg_p0;
  wire         cmd_restart;
  wire         cmd_arm;
  wire         cmd_drift;
  wire         tref_write;
  wire [11:0]  tref_write_value;

  wire         initialized;
  wire         busy;
  wire         restart_pending;
  wire         drift_pending;
  wire         update_done;
  wire [7:0]   turnaround;
  wire         sts_armed;
  wire         sts_capturing;
  wire         sts_overrun;
  wire         alpha_negative;
  wire         limit_event;
  wire [11:0]  tref;

  wire         cap_bus_req;
  wire         cap_bus_write;
  wire [9:0]   cap_bus_addr;
  wire [63:0]  cap_bus_wdata;
  wire         cap_bus_ack;
  wire [63:0]  cap_bus_rdata;
  wire         slope_bus_req;
  wire         slope_bus_write;
  wire [4:0]   slope_bus_index;
  wire [45:0]  slope_bus_wdata;
  wire         slope_bus_ack;
  wire [45:0]  slope_bus_rdata;
  wire         coef_bus_req;
  wire [4:0]   coef_bus_index;
  wire         coef_bus_ack;
  wire [35:0]  coef_bus_rdata;

  wire [1:0]   cap_half_full;

  dpd_registers #(
    .LANES (LANES)
  ) u_registers (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .cross_req        (cross_req),
    .cross_write      (cross_write),
    .cross_addr       (cross_addr),
    .cross_wdata      (cross_wdata),
    .fabric_ready     (fabric_ready),
    .cross_ack        (cross_ack),
    .cross_rdata      (cross_rdata),
    .core_ready       (core_ready),
    .irq              (core_irq),
    .ctrl_enable      (ctrl_enable),
    .ctrl_auto_arm    (ctrl_auto_arm),
    .ctrl_drift_auto  (ctrl_drift_auto),
    .cfg_s            (cfg_s),
    .cfg_b3           (cfg_b3),
    .cfg_b5           (cfg_b5),
    .cfg_b7           (cfg_b7),
    .cfg_updates      (cfg_updates),
    .cfg_p0           (cfg_p0),
    .cmd_restart      (cmd_restart),
    .cmd_arm          (cmd_arm),
    .cmd_drift        (cmd_drift),
    .tref_write       (tref_write),
    .tref_write_value (tref_write_value),
    .initialized      (initialized),
    .busy             (busy),
    .restart_pending  (restart_pending),
    .drift_pending    (drift_pending),
    .update_done      (update_done),
    .turnaround       (turnaround),
    .armed            (sts_armed),
    .half_full        (cap_half_full),
    .capturing        (sts_capturing),
    .overrun          (sts_overrun),
    .alpha_negative   (alpha_negative),
    .limit            (limit_event),
    .commit           (set_commit),
    .tref             (tref),
    .cap_bus_req      (cap_bus_req),
    .cap_bus_write    (cap_bus_write),
    .cap_bus_addr     (cap_bus_addr),
    .cap_bus_wdata    (cap_bus_wdata),
    .cap_bus_ack      (cap_bus_ack),
    .cap_bus_rdata    (cap_bus_rdata),
    .slope_bus_req    (slope_bus_req),
    .slope_bus_write  (slope_bus_write),
    .slope_bus_index  (slope_bus_index),
    .slope_bus_wdata  (slope_bus_wdata),
    .slope_bus_ack    (slope_bus_ack),
    .slope_bus_rdata  (slope_bus_rdata),
    .coef_bus_req     (coef_bus_req),
    .coef_bus_index   (coef_bus_index),
    .coef_bus_ack     (coef_bus_ack),
    .coef_bus_rdata   (coef_bus_rdata)
  );

  // ==========================================================================
  // Capture
  // ==========================================================================

  wire         cap_rd_en;
  wire         cap_rd_half;
  wire         cap_rd_en_next;
  wire         cap_rd_half_next;
  wire [8:0]   cap_rd_index;
  wire [31:0]  cap_rd_ref;
  wire [31:0]  cap_rd_obs;
  wire [23:0]  cap_half_temp;
  wire         cap_release;
  wire         cap_release_half;
  wire         cap_discard;
  wire         cap_discard_half;

  dpd_capture u_capture (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .cap_valid        (cap_valid_q),
    .cap_data         (cap_data_q),
    .tdd_tx_strobe    (tdd_tx_strobe_q),
    .temp_code        (temp_code_q),
    .cmd_arm          (cmd_arm),
    .ctrl_auto_arm    (ctrl_auto_arm),
    .cap_rd_en        (cap_rd_en),
    .cap_rd_half      (cap_rd_half),
    .cap_rd_en_next   (cap_rd_en_next),
    .cap_rd_half_next (cap_rd_half_next),
    .cap_rd_index     (cap_rd_index),
    .cap_rd_ref       (cap_rd_ref),
    .cap_rd_obs       (cap_rd_obs),
    .cap_half_full    (cap_half_full),
    .cap_half_temp    (cap_half_temp),
    .cap_release      (cap_release),
    .cap_release_half (cap_release_half),
    .cap_discard      (cap_discard),
    .cap_discard_half (cap_discard_half),
    .cap_bus_req      (cap_bus_req),
    .cap_bus_write    (cap_bus_write),
    .cap_bus_addr     (cap_bus_addr),
    .cap_bus_wdata    (cap_bus_wdata),
    .cap_bus_ack      (cap_bus_ack),
    .cap_bus_rdata    (cap_bus_rdata),
    .sts_armed        (sts_armed),
    .sts_capturing    (sts_capturing),
    .sts_overrun      (sts_overrun)
  );

  // ==========================================================================
  // Basis
  // ==========================================================================

  wire         basis_load;
  wire [31:0]  basis_sample;
  wire         basis_ready;
  wire         basis_shift;
  wire [2:0]   basis_b3;
  wire [2:0]   basis_b5;
  wire [2:0]   basis_b7;
  wire [4:0]   phi_index;
  wire [35:0]  phi_data;

  dpd_basis u_basis (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .basis_load   (basis_load),
    .basis_sample (basis_sample),
    .basis_b3     (basis_b3),
    .basis_b5     (basis_b5),
    .basis_b7     (basis_b7),
    .basis_ready  (basis_ready),
    .basis_shift  (basis_shift),
    .phi_index    (phi_index),
    .phi_data     (phi_data)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  wire         seq_p1_valid;
  wire         seq_p2_valid;
  wire         seq_init_valid;
  wire [2:0]   seq_group;
  wire [4:0]   seq_col;
  // No unit takes the last-slot flag of the pass
  /* verilator lint_off UNUSEDSIGNAL */
  wire         seq_last;
  /* verilator lint_on UNUSEDSIGNAL */
  wire [3:0]   seq_s;
  wire [15:0]  seq_p0;
  wire         seq_launch;
  wire [31:0]  seq_ref;
  wire         seq_lane_enable;

  wire         v_valid;
  wire [17:0]  v_mant;
  wire [4:0]   v_tshift;
  wire [4:0]   v_hshift;
  wire         v_limit;

  wire         upd_done;
  wire         drift_done;
  wire         send_busy;
  wire         coef_restart;
  wire         drift_start;
  wire         tref_load;
  wire [11:0]  tref_value;
  wire         send_set;

  dpd_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .ctrl_enable      (ctrl_enable),
    .ctrl_drift_auto  (ctrl_drift_auto),
    .cfg_s            (cfg_s),
    .cfg_b3           (cfg_b3),
    .cfg_b5           (cfg_b5),
    .cfg_b7           (cfg_b7),
    .cfg_updates      (cfg_updates),
    .cfg_p0           (cfg_p0),
    .cmd_restart      (cmd_restart),
    .cmd_drift        (cmd_drift),
    .tref_write       (tref_write),
    .tdd_rx_strobe    (tdd_rx_strobe_q),
    .update_done      (update_done),
    .turnaround       (turnaround),
    .busy             (busy),
    .initialized      (initialized),
    .restart_pending  (restart_pending),
    .drift_pending    (drift_pending),
    .cap_half_full    (cap_half_full),
    .cap_half_temp    (cap_half_temp),
    .cap_rd_en        (cap_rd_en),
    .cap_rd_half      (cap_rd_half),
    .cap_rd_en_next   (cap_rd_en_next),
    .cap_rd_half_next (cap_rd_half_next),
    .cap_rd_index     (cap_rd_index),
    .cap_rd_ref       (cap_rd_ref),
    .cap_rd_obs       (cap_rd_obs),
    .cap_release      (cap_release),
    .cap_release_half (cap_release_half),
    .cap_discard      (cap_discard),
    .cap_discard_half (cap_discard_half),
    .basis_load       (basis_load),
    .basis_sample     (basis_sample),
    .basis_ready      (basis_ready),
    .basis_shift      (basis_shift),
    .basis_b3         (basis_b3),
    .basis_b5         (basis_b5),
    .basis_b7         (basis_b7),
    .seq_p1_valid     (seq_p1_valid),
    .seq_p2_valid     (seq_p2_valid),
    .seq_init_valid   (seq_init_valid),
    .seq_group        (seq_group),
    .seq_col          (seq_col),
    .seq_last         (seq_last),
    .seq_s            (seq_s),
    .seq_p0           (seq_p0),
    .seq_launch       (seq_launch),
    .seq_ref          (seq_ref),
    .seq_lane_enable  (seq_lane_enable),
    .v_valid          (v_valid),
    .upd_done         (upd_done),
    .drift_done       (drift_done),
    .send_busy        (send_busy),
    .coef_restart     (coef_restart),
    .drift_start      (drift_start),
    .tref_load        (tref_load),
    .tref_value       (tref_value),
    .send_set         (send_set)
  );

  // ==========================================================================
  // Lane tiles
  // ==========================================================================

  wire [35:0]          bcast_q;
  wire [36*LANES-1:0]  lane_g;
  wire [37*LANES-1:0]  lane_alpha;
  wire [LANES-1:0]     lane_limit;

  // Every lane reports its rows alike, so lane 0 stands for all of them
  /* verilator lint_off UNUSEDSIGNAL */
  wire [LANES-1:0] lane_row_valid;
  /* verilator lint_on UNUSEDSIGNAL */

  // The flow stitches each tile's three segments into the middle of the
  // top's chains, whose ends stay beside the scan pins, so the tiles' scan
  // inputs are tied low until then.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [3*LANES-1:0] tile_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  genvar l;

  generate
    for (l = 0; l < LANES; l = l + 1) begin : lane
      dpd_lane_tile u_tile (
        .clk_core        (clk_core),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .lane_index      (l[2:0]),
        .seq_lane_enable (seq_lane_enable),
        .seq_p1_valid    (seq_p1_valid),
        .seq_p2_valid    (seq_p2_valid),
        .seq_init_valid  (seq_init_valid),
        .seq_group       (seq_group[1:0]),
        .seq_col         (seq_col),
        .seq_s           (seq_s),
        .seq_p0          (seq_p0),
        .bcast_q         (bcast_q),
        .v_valid         (v_valid),
        .v_mant          (v_mant),
        .v_tshift        (v_tshift),
        .v_hshift        (v_hshift),
        .v_limit         (v_limit),
        .lane_limit      (lane_limit[l]),
        .lane_row_valid  (lane_row_valid[l]),
        .lane_g          (lane_g[36*l +: 36]),
        .lane_alpha      (lane_alpha[37*l +: 37]),
        .scan_in         (3'b000),
        .scan_out        (tile_scan_out[3*l +: 3])
      );
    end
  endgenerate

  // ==========================================================================
  // Gain unit
  // ==========================================================================

  wire [4:0]   w_rd_index;
  wire [35:0]  w_rd_data;
  wire         upd_valid;
  wire [4:0]   upd_index;
  wire [35:0]  upd_k;
  wire [35:0]  upd_e;

  dpd_gain #(
    .LANES (LANES)
  ) u_gain (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .seq_p1_valid   (seq_p1_valid),
    .seq_p2_valid   (seq_p2_valid),
    .seq_group      (seq_group),
    .seq_col        (seq_col),
    .seq_s          (seq_s),
    .seq_launch     (seq_launch),
    .seq_ref        (seq_ref),
    .bcast_q        (bcast_q),
    .lane_row_valid (lane_row_valid[0]),
    .lane_g         (lane_g),
    .lane_alpha     (lane_alpha),
    .lane_limit     (lane_limit),
    .v_valid        (v_valid),
    .v_mant         (v_mant),
    .v_tshift       (v_tshift),
    .v_hshift       (v_hshift),
    .v_limit        (v_limit),
    .phi_index      (phi_index),
    .phi_data       (phi_data),
    .w_rd_index     (w_rd_index),
    .w_rd_data      (w_rd_data),
    .upd_valid      (upd_valid),
    .upd_index      (upd_index),
    .upd_k          (upd_k),
    .upd_e          (upd_e),
    .alpha_negative (alpha_negative),
    .limit_event    (limit_event)
  );

  // ==========================================================================
  // Coefficient store
  // ==========================================================================

  dpd_coefficients u_coefficients (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .w_rd_index       (w_rd_index),
    .w_rd_data        (w_rd_data),
    .upd_valid        (upd_valid),
    .upd_index        (upd_index),
    .upd_k            (upd_k),
    .upd_e            (upd_e),
    .upd_done         (upd_done),
    .coef_restart     (coef_restart),
    .drift_start      (drift_start),
    .drift_done       (drift_done),
    .temp_code        (temp_code_q),
    .tref_load        (tref_load),
    .tref_value       (tref_value),
    .send_set         (send_set),
    .send_busy        (send_busy),
    .set_valid        (set_valid),
    .set_beat         (set_beat),
    .set_data         (set_data),
    .set_commit       (set_commit),
    .coef_bus_req     (coef_bus_req),
    .coef_bus_index   (coef_bus_index),
    .coef_bus_ack     (coef_bus_ack),
    .coef_bus_rdata   (coef_bus_rdata),
    .slope_bus_req    (slope_bus_req),
    .slope_bus_write  (slope_bus_write),
    .slope_bus_index  (slope_bus_index),
    .slope_bus_wdata  (slope_bus_wdata),
    .slope_bus_ack    (slope_bus_ack),
    .slope_bus_rdata  (slope_bus_rdata),
    .tref_write       (tref_write),
    .tref_write_value (tref_write_value),
    .tref             (tref)
  );

  // ==========================================================================
  // Spare cells
  // ==========================================================================

  // The groups on the south band's row of the grid around the bus slave
  // come first, and each has one flop on the fabric clock.
  localparam integer SPARE_GROUPS        = 85;
  localparam integer SPARE_FABRIC_GROUPS = 5;

  genvar group;
  generate
    for (group = 0; group < SPARE_GROUPS; group = group + 1) begin : spare
      dpd_spare_group #(
        .FABRIC_FLOP ((group < SPARE_FABRIC_GROUPS) ? 1 : 0)
      ) u_group (
        .clk_core   (clk_core),
        .clk_fabric (hclk)
      );
    end
  endgenerate

endmodule

// ============================================================================
// dpd_registers.v: register file and core half of crossing
// ============================================================================

module dpd_registers #(
  parameter integer LANES = 8
) (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        cross_req,
  input  wire        cross_write,
  input  wire [9:0]  cross_addr,
  input  wire [31:0] cross_wdata,
  input  wire        fabric_ready,
  output wire        cross_ack,
  output wire [31:0] cross_rdata,
  output wire        core_ready,
  output wire        irq,

  output wire        ctrl_enable,
  output wire        ctrl_auto_arm,
  output wire        ctrl_drift_auto,
  output wire [3:0]  cfg_s,
  output wire [2:0]  cfg_b3,
  output wire [2:0]  cfg_b5,
  output wire [2:0]  cfg_b7,
  output wire [8:0]  cfg_updates,
  output wire [15:0] cfg_p0,
  output wire        cmd_restart,
  output wire        cmd_arm,
  output wire        cmd_drift,
  output wire        tref_write,
  output wire [11:0] tref_write_value,

  input  wire        initialized,
  input  wire        busy,
  input  wire        restart_pending,
  input  wire        drift_pending,
  input  wire        update_done,
  input  wire [7:0]  turnaround,
  input  wire        armed,
  input  wire [1:0]  half_full,
  input  wire        capturing,
  input  wire        overrun,
  input  wire        alpha_negative,
  input  wire        limit,
  input  wire        commit,
  input  wire [11:0] tref,

  output wire        cap_bus_req,
  output wire        cap_bus_write,
  output wire [9:0]  cap_bus_addr,
  output wire [63:0] cap_bus_wdata,
  input  wire        cap_bus_ack,
  input  wire [63:0] cap_bus_rdata,

  output wire        slope_bus_req,
  output wire        slope_bus_write,
  output wire [4:0]  slope_bus_index,
  output wire [45:0] slope_bus_wdata,
  input  wire        slope_bus_ack,
  input  wire [45:0] slope_bus_rdata,

  output wire        coef_bus_req,
  output wire [4:0]  coef_bus_index,
  input  wire        coef_bus_ack,
  input  wire [35:0] coef_bus_rdata
);

  localparam [1:0] STATE_IDLE = 2'd0;
  localparam [1:0] STATE_EXEC = 2'd1;
  localparam [1:0] STATE_UNIT = 2'd2;
  localparam [1:0] STATE_DONE = 2'd3;

  localparam [5:0] WORD_ID              = 6'h00;
  localparam [5:0] WORD_CTRL            = 6'h01;
  localparam [5:0] WORD_CONFIG          = 6'h02;
  localparam [5:0] WORD_P0              = 6'h03;
  localparam [5:0] WORD_CMD             = 6'h04;
  localparam [5:0] WORD_STATUS          = 6'h05;
  localparam [5:0] WORD_UPDATE_COUNT    = 6'h06;
  localparam [5:0] WORD_OVERRUN_COUNT   = 6'h07;
  localparam [5:0] WORD_TURNAROUND      = 6'h08;
  localparam [5:0] WORD_ALPHA_NEG_COUNT = 6'h09;
  localparam [5:0] WORD_COMMIT_COUNT    = 6'h0A;
  localparam [5:0] WORD_TEMP_REF        = 6'h0B;
  localparam [5:0] WORD_CAP_INDEX       = 6'h0C;
  localparam [5:0] WORD_CAP_DATA_LO     = 6'h0D;
  localparam [5:0] WORD_CAP_DATA_HI     = 6'h0E;

  localparam [3:0] PAGE_REGISTERS   = 4'h0;
  localparam [3:0] PAGE_COEFFICIENT = 4'h1;
  localparam [3:0] PAGE_SLOPE       = 4'h2;

  // Version field from the revision cells
  wire [7:0] version;

  dpd_revision u_revision (
    .version (version)
  );

  wire [31:0] id_value = {16'hD9DA, version, LANES[7:0]};

  // Fabric view
  wire req_sync;
  wire fabric_ready_sync;

  // The request reads as high until its true level is known, so a request
  // left high across a core reset is never taken as new.
  dpd_sync #(
    .RESET_VALUE (1)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cross_req),
    .q     (req_sync)
  );

  dpd_sync #(
    .RESET_VALUE (0)
  ) u_fabric_ready_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (fabric_ready),
    .q     (fabric_ready_sync)
  );

  // Handshake
  wire request_taken;
  wire request_dropped;

  reg  [1:0]  state_q;
  reg         core_ready_q;
  reg         ack_q;
  reg         req_low_seen_q;
  reg         abandoned_q;

  assign request_taken   = (state_q == STATE_IDLE) & req_sync & req_low_seen_q & fabric_ready_sync;
  assign request_dropped = ~req_sync | ~fabric_ready_sync | req_low_seen_q | abandoned_q;

  // Access registers, loaded from the fabric holding registers once the
  // request has passed its synchronizer
  reg         access_write_q;
  reg  [9:0]  access_addr_q;
  reg  [31:0] access_wdata_q;

  always @(posedge clk) begin
    if (request_taken) begin
      access_write_q <= cross_write;
      access_addr_q  <= cross_addr;
      access_wdata_q <= cross_wdata;
    end
  end

  // Decode
  wire [3:0] access_page;
  wire [5:0] access_word;
  wire       access_pair_high;
  wire       exec_write;
  wire       page_registers;
  wire       page_coefficient;
  wire       page_slope;
  wire       unit_cap;
  wire       unit_slope;
  wire       unit_coef;
  wire       unit_access;

  assign access_page      = access_addr_q[9:6];
  assign access_word      = access_addr_q[5:0];
  assign access_pair_high = access_addr_q[0];
  assign exec_write       = (state_q == STATE_EXEC) & access_write_q;
  assign page_registers   = (access_page == PAGE_REGISTERS);
  assign page_coefficient = (access_page == PAGE_COEFFICIENT);
  assign page_slope       = (access_page == PAGE_SLOPE);

  assign unit_cap   = page_registers & (access_word == WORD_CAP_DATA_LO) & ~access_write_q
                    | page_registers & (access_word == WORD_CAP_DATA_HI) & access_write_q;
  assign unit_slope = page_slope & ~access_pair_high & ~access_write_q
                    | page_slope & access_pair_high & access_write_q;
  assign unit_coef  = page_coefficient & ~access_pair_high & ~access_write_q;

  assign unit_access = unit_cap | unit_slope | unit_coef;

  // Unit requests
  reg         cap_bus_req_q;
  reg         slope_bus_req_q;
  reg         coef_bus_req_q;

  wire        unit_ack;

  assign unit_ack = (cap_bus_req_q & cap_bus_ack)
                  | (slope_bus_req_q & slope_bus_ack)
                  | (coef_bus_req_q & coef_bus_ack);

  always @(posedge clk) begin
    if (!rst_n) begin
      cap_bus_req_q   <= 1'b0;
      slope_bus_req_q <= 1'b0;
      coef_bus_req_q  <= 1'b0;
    end else if (state_q == STATE_EXEC) begin
      cap_bus_req_q   <= unit_cap;
      slope_bus_req_q <= unit_slope;
      coef_bus_req_q  <= unit_coef;
    end else if (unit_ack) begin
      cap_bus_req_q   <= 1'b0;
      slope_bus_req_q <= 1'b0;
      coef_bus_req_q  <= 1'b0;
    end
  end

  // Handshake control
  wire access_finished;

  assign access_finished = (state_q == STATE_EXEC) & ~unit_access
                         | (state_q == STATE_UNIT) & unit_ack;

  always @(posedge clk) begin
    if (!rst_n) begin
      state_q        <= STATE_IDLE;
      core_ready_q   <= 1'b0;
      ack_q          <= 1'b0;
      req_low_seen_q <= 1'b0;
      abandoned_q    <= 1'b0;
    end else begin
      core_ready_q <= 1'b1;

      if (request_taken) begin
        req_low_seen_q <= 1'b0;
      end else if (!req_sync) begin
        req_low_seen_q <= 1'b1;
      end

      if (request_taken) begin
        abandoned_q <= 1'b0;
      end else if (!fabric_ready_sync) begin
        abandoned_q <= 1'b1;
      end

      case (state_q)
        STATE_IDLE: begin
          if (request_taken) begin
            state_q <= STATE_EXEC;
          end
        end

        STATE_DONE: begin
          if (!req_sync) begin
            state_q <= STATE_IDLE;
            ack_q   <= 1'b0;
          end
        end

        default: begin
          if (access_finished && request_dropped) begin
            state_q <= STATE_IDLE;
          end else if (access_finished) begin
            state_q <= STATE_DONE;
            ack_q   <= 1'b1;
          end else if (state_q == STATE_EXEC) begin
            state_q <= STATE_UNIT;
          end
        end
      endcase
    end
  end

  // Control registers
  wire write_registers;

  reg  [4:0]  ctrl_q;
  reg  [3:0]  cfg_s_q;
  reg  [2:0]  cfg_b3_q;
  reg  [2:0]  cfg_b5_q;
  reg  [2:0]  cfg_b7_q;
  reg  [8:0]  cfg_updates_q;
  reg  [15:0] cfg_p0_q;
  reg  [9:0]  cap_index_q;

  assign write_registers = exec_write & page_registers;

  always @(posedge clk) begin
    if (!rst_n) begin
      ctrl_q        <= 5'd0;
      cfg_s_q       <= 4'd8;
      cfg_b3_q      <= 3'd2;
      cfg_b5_q      <= 3'd4;
      cfg_b7_q      <= 3'd6;
      cfg_updates_q <= 9'd505;
      cfg_p0_q      <= 16'h1000;
      cap_index_q   <= 10'd0;
    end else if (write_registers) begin
      if (access_word == WORD_CTRL) begin
        ctrl_q <= access_wdata_q[4:0];
      end
      if (access_word == WORD_CONFIG) begin
        cfg_s_q       <= access_wdata_q[3:0];
        cfg_b3_q      <= access_wdata_q[6:4];
        cfg_b5_q      <= access_wdata_q[10:8];
        cfg_b7_q      <= access_wdata_q[14:12];
        cfg_updates_q <= access_wdata_q[24:16];
      end
      if (access_word == WORD_P0) begin
        cfg_p0_q <= access_wdata_q[15:0];
      end
      if (access_word == WORD_CAP_INDEX) begin
        cap_index_q <= access_wdata_q[9:0];
      end
    end
  end

  // Command pulses
  wire write_cmd;
  wire write_status;
  wire write_temp_ref;

  reg         cmd_restart_q;
  reg         cmd_arm_q;
  reg         cmd_drift_q;
  reg         tref_write_q;

  assign write_cmd      = write_registers & (access_word == WORD_CMD);
  assign write_status   = write_registers & (access_word == WORD_STATUS);
  assign write_temp_ref = write_registers & (access_word == WORD_TEMP_REF);

  always @(posedge clk) begin
    if (!rst_n) begin
      cmd_restart_q <= 1'b0;
      cmd_arm_q     <= 1'b0;
      cmd_drift_q   <= 1'b0;
      tref_write_q  <= 1'b0;
    end else begin
      cmd_restart_q <= write_cmd & access_wdata_q[0];
      cmd_arm_q     <= write_cmd & access_wdata_q[1];
      cmd_drift_q   <= write_cmd & access_wdata_q[2];
      tref_write_q  <= write_temp_ref;
    end
  end

  // Sticky flags, a set wins over a clear in the same cycle
  reg         flag_alpha_negative_q;
  reg         flag_overrun_q;
  reg         flag_commit_q;
  reg         flag_limit_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      flag_alpha_negative_q <= 1'b0;
      flag_overrun_q        <= 1'b0;
      flag_commit_q         <= 1'b0;
      flag_limit_q          <= 1'b0;
    end else begin
      flag_alpha_negative_q <= alpha_negative | (flag_alpha_negative_q & ~(write_status & access_wdata_q[16]));
      flag_overrun_q        <= overrun        | (flag_overrun_q        & ~(write_status & access_wdata_q[17]));
      flag_commit_q         <= commit         | (flag_commit_q         & ~(write_status & access_wdata_q[18]));
      flag_limit_q          <= limit          | (flag_limit_q          & ~(write_status & access_wdata_q[19]));
    end
  end

  // Counters
  reg  [31:0] update_count_q;
  reg  [15:0] overrun_count_q;
  reg  [15:0] alpha_negative_count_q;
  reg  [15:0] commit_count_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      update_count_q         <= 32'd0;
      overrun_count_q        <= 16'd0;
      alpha_negative_count_q <= 16'd0;
      commit_count_q         <= 16'd0;
    end else begin
      if (update_done) begin
        update_count_q <= update_count_q + 32'd1;
      end
      if (overrun && overrun_count_q != 16'hFFFF) begin
        overrun_count_q <= overrun_count_q + 16'd1;
      end
      if (alpha_negative && alpha_negative_count_q != 16'hFFFF) begin
        alpha_negative_count_q <= alpha_negative_count_q + 16'd1;
      end
      if (commit) begin
        commit_count_q <= commit_count_q + 16'd1;
      end
    end
  end

  // Interrupt level
  reg irq_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= (flag_commit_q & ctrl_q[3])
             | ((flag_overrun_q | flag_alpha_negative_q) & ctrl_q[4]);
    end
  end

  // Pair registers
  reg  [31:0] cap_low_hold_q;
  reg  [31:0] cap_high_latch_q;
  reg  [17:0] coef_q_latch_q;
  reg  [22:0] slope_i_hold_q;
  reg  [22:0] slope_q_latch_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      cap_low_hold_q   <= 32'd0;
      cap_high_latch_q <= 32'd0;
      coef_q_latch_q   <= 18'd0;
      slope_i_hold_q   <= 23'd0;
      slope_q_latch_q  <= 23'd0;
    end else begin
      if (write_registers && access_word == WORD_CAP_DATA_LO) begin
        cap_low_hold_q <= access_wdata_q;
      end
      if (cap_bus_req_q && cap_bus_ack && !access_write_q) begin
        cap_high_latch_q <= cap_bus_rdata[63:32];
      end
      if (coef_bus_req_q && coef_bus_ack) begin
        coef_q_latch_q <= coef_bus_rdata[35:18];
      end
      if (exec_write && page_slope && !access_pair_high) begin
        slope_i_hold_q <= access_wdata_q[22:0];
      end
      if (slope_bus_req_q && slope_bus_ack && !access_write_q) begin
        slope_q_latch_q <= slope_bus_rdata[45:23];
      end
    end
  end

  // Read data
  reg  [31:0] register_data;
  reg  [31:0] read_data;
  reg  [31:0] rdata_q;

  always @(*) begin
    case (access_word)
      WORD_ID:              register_data = id_value;
      WORD_CTRL:            register_data = {27'd0, ctrl_q};
      WORD_CONFIG:          register_data = {7'd0, cfg_updates_q, 1'b0, cfg_b7_q, 1'b0, cfg_b5_q, 1'b0, cfg_b3_q, cfg_s_q};
      WORD_P0:              register_data = {16'd0, cfg_p0_q};
      WORD_CMD:             register_data = {29'd0, drift_pending, armed, restart_pending};
      WORD_STATUS:          register_data = {12'd0, flag_limit_q, flag_commit_q, flag_overrun_q, flag_alpha_negative_q,
                                             8'd0, capturing, half_full, armed,
                                             drift_pending, restart_pending, busy, initialized};
      WORD_UPDATE_COUNT:    register_data = update_count_q;
      WORD_OVERRUN_COUNT:   register_data = {16'd0, overrun_count_q};
      WORD_TURNAROUND:      register_data = {24'd0, turnaround};
      WORD_ALPHA_NEG_COUNT: register_data = {16'd0, alpha_negative_count_q};
      WORD_COMMIT_COUNT:    register_data = {16'd0, commit_count_q};
      WORD_TEMP_REF:        register_data = {20'd0, tref};
      WORD_CAP_INDEX:       register_data = {22'd0, cap_index_q};
      WORD_CAP_DATA_HI:     register_data = cap_high_latch_q;
      default:              register_data = 32'd0;
    endcase
  end

  always @(*) begin
    if (cap_bus_req_q) begin
      read_data = cap_bus_rdata[31:0];
    end else if (slope_bus_req_q) begin
      read_data = {{9{slope_bus_rdata[22]}}, slope_bus_rdata[22:0]};
    end else if (coef_bus_req_q) begin
      read_data = {{14{coef_bus_rdata[17]}}, coef_bus_rdata[17:0]};
    end else if (page_coefficient) begin
      read_data = {{14{coef_q_latch_q[17]}}, coef_q_latch_q};
    end else if (page_slope) begin
      read_data = {{9{slope_q_latch_q[22]}}, slope_q_latch_q};
    end else if (page_registers) begin
      read_data = register_data;
    end else begin
      read_data = 32'd0;
    end
  end

  always @(posedge clk) begin
    if (access_finished) begin
      rdata_q <= access_write_q ? 32'd0 : read_data;
    end
  end

  // Outputs
  assign cross_ack        = ack_q;
  assign cross_rdata      = rdata_q;
  assign core_ready       = core_ready_q;
  assign irq              = irq_q;

  assign ctrl_enable      = ctrl_q[0];
  assign ctrl_auto_arm    = ctrl_q[1];
  assign ctrl_drift_auto  = ctrl_q[2];
  assign cfg_s            = cfg_s_q;
  assign cfg_b3           = cfg_b3_q;
  assign cfg_b5           = cfg_b5_q;
  assign cfg_b7           = cfg_b7_q;
  assign cfg_updates      = cfg_updates_q;
  assign cfg_p0           = cfg_p0_q;
  assign cmd_restart      = cmd_restart_q;
  assign cmd_arm          = cmd_arm_q;
  assign cmd_drift        = cmd_drift_q;
  assign tref_write       = tref_write_q;
  assign tref_write_value = access_wdata_q[11:0];

  assign cap_bus_req      = cap_bus_req_q;
  assign cap_bus_write    = access_write_q;
  assign cap_bus_addr     = cap_index_q;
  assign cap_bus_wdata    = {access_wdata_q, cap_low_hold_q};
  assign slope_bus_req    = slope_bus_req_q;
  assign slope_bus_write  = access_write_q;
  assign slope_bus_index  = access_addr_q[5:1];
  assign slope_bus_wdata  = {access_wdata_q[22:0], slope_i_hold_q};
  assign coef_bus_req     = coef_bus_req_q;
  assign coef_bus_index   = access_addr_q[5:1];

endmodule

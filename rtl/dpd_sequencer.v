// ============================================================================
// dpd_sequencer.v: update schedule, restart and drift control
// ============================================================================

module dpd_sequencer #(
  parameter integer LANES = 8
) (
  input  wire        clk,
  input  wire        rst_n,

  // Register file
  input  wire        ctrl_enable,
  input  wire        ctrl_drift_auto,
  input  wire [3:0]  cfg_s,
  input  wire [2:0]  cfg_b3,
  input  wire [2:0]  cfg_b5,
  input  wire [2:0]  cfg_b7,
  input  wire [8:0]  cfg_updates,
  input  wire [15:0] cfg_p0,
  input  wire        cmd_restart,
  input  wire        cmd_drift,
  input  wire        tref_write,
  input  wire        tdd_rx_strobe,
  output wire        update_done,
  output wire [7:0]  turnaround,
  output wire        busy,
  output wire        initialized,
  output wire        restart_pending,
  output wire        drift_pending,

  // Capture unit
  input  wire [1:0]  cap_half_full,
  input  wire [23:0] cap_half_temp,
  output wire        cap_rd_en,
  output wire        cap_rd_half,
  output wire        cap_rd_en_next,
  output wire        cap_rd_half_next,
  output wire [8:0]  cap_rd_index,
  input  wire [31:0] cap_rd_ref,
  input  wire [31:0] cap_rd_obs,
  output wire        cap_release,
  output wire        cap_release_half,
  output wire        cap_discard,
  output wire        cap_discard_half,

  // Basis
  output wire        basis_load,
  output wire [31:0] basis_sample,
  input  wire        basis_ready,
  output wire        basis_shift,
  output wire [2:0]  basis_b3,
  output wire [2:0]  basis_b5,
  output wire [2:0]  basis_b7,

  // Lanes and gain unit
  output wire        seq_p1_valid,
  output wire        seq_p2_valid,
  output wire        seq_init_valid,
  output wire [2:0]  seq_group,
  output wire [4:0]  seq_col,
  output wire        seq_last,
  output wire [3:0]  seq_s,
  output wire [15:0] seq_p0,
  output wire        seq_launch,
  output wire [31:0] seq_ref,
  output wire        seq_lane_enable,
  input  wire        v_valid,

  // Coefficient store
  input  wire        upd_done,
  input  wire        drift_done,
  input  wire        send_busy,
  output wire        coef_restart,
  output wire        drift_start,
  output wire        tref_load,
  output wire [11:0] tref_value,
  output wire        send_set
);

  // Slots of a pass, one per entry of a lane's rows
  localparam integer SLOTS     = 1024 / LANES;
  localparam integer SLOT_BITS = $clog2(SLOTS);

  localparam integer SLOT_LIMIT = SLOTS - 1;
  localparam integer SLOT_AHEAD = SLOTS - 2;

  localparam [SLOT_BITS-1:0] FIRST_SLOT       = {SLOT_BITS{1'b0}};
  localparam [SLOT_BITS-1:0] LAST_SLOT        = SLOT_LIMIT[SLOT_BITS-1:0];
  localparam [SLOT_BITS-1:0] BEFORE_LAST_SLOT = SLOT_AHEAD[SLOT_BITS-1:0];

  // First pass-two slot after the last pass-one slot
  localparam [4:0] PASS2_OFFSET = 5'd20;

  // A lane reads an entry one cycle after its pass-one slot and nine cycles
  // after its pass-two slot, so the next pass one starts nine cycles after
  // the last pass-two slot, or the two reads would meet at the bank.
  localparam integer PASS2_READ_DELAY = 9;
  localparam [3:0]   PASS1_GAP        = 4'd9;

  // The gain unit has a fixed length, so v_valid comes 23 cycles after the
  // last pass-one slot. A lane first uses v (hshift) in stage 6 of a
  // pass-two slot, so it is needed by slot 5, 25 cycles after that slot.
  localparam integer V_DELAY = 23;

  // Cycles from a lane's last slot until its pipeline is empty
  localparam [4:0] LANE_DEPTH = 5'd16;

  // Clock-enable lead before the first slot from rest
  localparam [1:0] LEAD_CYCLES = 2'd2;

  localparam [8:0] MAX_UPDATES = 9'd505;
  localparam [3:0] PRIME_SAMPLES = 4'd7;

  // Slot generator states
  localparam [2:0] SLOT_IDLE  = 3'd0;
  localparam [2:0] SLOT_LEAD  = 3'd1;
  localparam [2:0] SLOT_PASS1 = 3'd2;
  localparam [2:0] SLOT_TURN  = 3'd3;
  localparam [2:0] SLOT_PASS2 = 3'd4;
  localparam [2:0] SLOT_INIT  = 3'd5;

  // Sample fetch states
  localparam [1:0] FETCH_IDLE  = 2'd0;
  localparam [1:0] FETCH_DATA  = 2'd1;
  localparam [1:0] FETCH_TERMS = 2'd2;

  // Restart and drift phases
  localparam [1:0] RESTART_IDLE  = 2'd0;
  localparam [1:0] RESTART_SLOTS = 2'd1;
  localparam [1:0] RESTART_COEF  = 2'd2;
  localparam [1:0] RESTART_SEND  = 2'd3;
  localparam [1:0] DRIFT_IDLE    = 2'd0;
  localparam [1:0] DRIFT_RUN     = 2'd1;
  localparam [1:0] DRIFT_SEND    = 2'd2;

  function automatic [3:0] clamp_s;
    input [3:0] value;
    begin
      if (value < 4'd4) begin
        clamp_s = 4'd4;
      end else if (value > 4'd12) begin
        clamp_s = 4'd12;
      end else begin
        clamp_s = value;
      end
    end
  endfunction

  // ==========================================================================
  // State
  // ==========================================================================

  reg [2:0]           slot_state_q;
  reg [SLOT_BITS-1:0] slot_index_q;
  reg [1:0]           lead_count_q;
  reg                 lead_init_q;
  reg [4:0]           turn_count_q;
  reg [3:0]           holdoff_q;
  reg [4:0]           drain_q;
  reg                 lane_enable_q;
  reg                 p1_valid_q;
  reg                 p2_valid_q;
  reg                 init_valid_q;
  reg                 last_q;
  reg                 launch_q;

  reg                        p1_read_last_q;
  reg [PASS2_READ_DELAY:1]   p2_first_q;
  reg [7:0]                  read_gap_q;
  reg [7:0]                  turnaround_q;

  reg [1:0]  half_full_q;
  reg        half_active_q;
  reg        half_q;
  reg        next_half_q;
  reg [8:0]  updates_q;
  reg [8:0]  launched_q;
  reg [8:0]  finished_q;
  reg [3:0]  s_half_q;
  reg [3:0]  seq_s_q;
  reg [15:0] seq_p0_q;
  reg [2:0]  b3_q;
  reg [2:0]  b5_q;
  reg [2:0]  b7_q;

  reg [1:0]  fetch_state_q;
  reg [8:0]  fetch_index_q;
  reg [1:0]  fetch_wait_q;
  reg        taps_ahead_q;
  reg        cap_rd_en_q;
  reg [8:0]  cap_rd_index_q;
  reg        basis_load_q;
  reg        basis_shift_q;
  reg [31:0] basis_sample_q;
  reg [31:0] ref_fetched_q;
  reg [31:0] seq_ref_q;

  reg        initialized_q;
  reg        restart_pending_q;
  reg        drift_pending_q;
  reg        ref_valid_q;
  reg [1:0]  restart_phase_q;
  reg [1:0]  drift_phase_q;
  reg [1:0]  phase_wait_q;
  reg        set_request_q;
  reg [1:0]  set_guard_q;
  reg        send_set_q;
  reg        coef_restart_q;
  reg        drift_start_q;
  reg        tref_load_q;
  reg [11:0] tref_value_q;
  reg        cap_release_q;
  reg        update_done_q;

  // ==========================================================================
  // Decisions
  // ==========================================================================

  wire slot_idle       = slot_state_q == SLOT_IDLE;
  wire lanes_drained   = slot_idle & (drain_q == 5'd0);
  wire restart_active  = restart_phase_q != RESTART_IDLE;
  wire drift_active    = drift_phase_q != DRIFT_IDLE;
  wire updates_open    = launched_q != finished_q;

  // send_busy rises the cycle after send_set; the guard covers that cycle
  wire set_busy        = send_busy | (set_guard_q != 2'd0) | set_request_q;

  // The taps are in use from the launch until the turnaround ends
  wire taps_busy       = (slot_state_q == SLOT_PASS1)
                       | (slot_state_q == SLOT_TURN)
                       | ((slot_state_q == SLOT_LEAD) & ~lead_init_q);

  wire restart_go      = restart_pending_q & ~restart_active & ~drift_active & lanes_drained;

  wire launch_go       = half_active_q & taps_ahead_q & (launched_q != updates_q)
                       & ~restart_pending_q & ~restart_active & slot_idle
                       & (holdoff_q == 4'd0);

  wire take_go         = ctrl_enable & initialized_q & ~restart_pending_q & ~drift_pending_q
                       & ~half_active_q & ~restart_active & ~drift_active
                       & half_full_q[next_half_q] & (fetch_state_q == FETCH_IDLE);

  wire drift_go        = drift_pending_q & ~restart_pending_q & ~restart_active & ~drift_active
                       & ~half_active_q & lanes_drained & ~updates_open & ~set_busy;

  wire half_done       = half_active_q & (finished_q == updates_q);

  wire last_fetch      = fetch_index_q == updates_q + 9'd6;
  wire shift_allowed   = ~taps_busy & ((fetch_index_q < {5'd0, PRIME_SAMPLES}) | ~taps_ahead_q);


  // ==========================================================================
  // Slot generator
  // ==========================================================================

  always @(posedge clk) begin
    if (!rst_n) begin
      slot_state_q <= SLOT_IDLE;
      slot_index_q <= FIRST_SLOT;
      lead_count_q <= 2'd0;
      lead_init_q  <= 1'b0;
      turn_count_q <= 5'd0;
      holdoff_q    <= 4'd0;
      p1_valid_q   <= 1'b0;
      p2_valid_q   <= 1'b0;
      init_valid_q <= 1'b0;
      last_q       <= 1'b0;
      launch_q     <= 1'b0;
    end else begin
      launch_q <= 1'b0;

      if (holdoff_q != 4'd0) begin
        holdoff_q <= holdoff_q - 4'd1;
      end

      case (slot_state_q)
        SLOT_IDLE: begin
          if (restart_go) begin
            slot_state_q <= SLOT_LEAD;
            lead_count_q <= LEAD_CYCLES - 2'd1;
            lead_init_q  <= 1'b1;
          end else if (launch_go & ~lane_enable_q) begin
            slot_state_q <= SLOT_LEAD;
            lead_count_q <= LEAD_CYCLES - 2'd1;
            lead_init_q  <= 1'b0;
          end else if (launch_go) begin
            slot_state_q <= SLOT_PASS1;
            slot_index_q <= FIRST_SLOT;
            p1_valid_q   <= 1'b1;
            launch_q     <= 1'b1;
          end
        end

        SLOT_LEAD: begin
          if (lead_count_q != 2'd0) begin
            lead_count_q <= lead_count_q - 2'd1;
          end else if (lead_init_q) begin
            slot_state_q <= SLOT_INIT;
            slot_index_q <= FIRST_SLOT;
            init_valid_q <= 1'b1;
          end else begin
            slot_state_q <= SLOT_PASS1;
            slot_index_q <= FIRST_SLOT;
            p1_valid_q   <= 1'b1;
            launch_q     <= 1'b1;
          end
        end

        // v of this update comes after its last pass-one slot
        SLOT_PASS1: begin
          if (slot_index_q == LAST_SLOT) begin
            slot_state_q <= SLOT_TURN;
            p1_valid_q   <= 1'b0;
            last_q       <= 1'b0;
            turn_count_q <= 5'd1;
          end else begin
            slot_index_q <= slot_index_q + 1'b1;
            last_q       <= slot_index_q == BEFORE_LAST_SLOT;
          end
        end

        SLOT_TURN: begin
          turn_count_q <= turn_count_q + 5'd1;
          if (turn_count_q == PASS2_OFFSET - 5'd1) begin
            slot_state_q <= SLOT_PASS2;
            slot_index_q <= FIRST_SLOT;
            p2_valid_q   <= 1'b1;
          end
        end

        SLOT_PASS2: begin
          holdoff_q <= PASS1_GAP - 4'd2;
          if (slot_index_q == LAST_SLOT) begin
            slot_state_q <= SLOT_IDLE;
            p2_valid_q   <= 1'b0;
            last_q       <= 1'b0;
          end else begin
            slot_index_q <= slot_index_q + 1'b1;
            last_q       <= slot_index_q == BEFORE_LAST_SLOT;
          end
        end

        SLOT_INIT: begin
          if (slot_index_q == LAST_SLOT) begin
            slot_state_q <= SLOT_IDLE;
            init_valid_q <= 1'b0;
            last_q       <= 1'b0;
          end else begin
            slot_index_q <= slot_index_q + 1'b1;
            last_q       <= slot_index_q == BEFORE_LAST_SLOT;
          end
        end

        default: begin
          slot_state_q <= SLOT_IDLE;
        end
      endcase
    end
  end

  // Pass two never waits for v, so its arrival is asserted: 23 cycles after
  // the last pass-one slot, two cycles before a lane first uses it.
  wire p1_last_slot = (slot_state_q == SLOT_PASS1) & (slot_index_q == LAST_SLOT);

  v_in_time: assert property (@(posedge clk) disable iff (!rst_n) $past(p1_last_slot, V_DELAY) |-> v_valid);

  // Turnaround: cycles from the last pass-one read to the first pass-two
  // read, with the lane's read delays.
  always @(posedge clk) begin
    if (!rst_n) begin
      p1_read_last_q <= 1'b0;
      p2_first_q     <= {PASS2_READ_DELAY{1'b0}};
      read_gap_q     <= 8'd0;
      turnaround_q   <= 8'd0;
    end else begin
      p1_read_last_q <= p1_valid_q & last_q;
      p2_first_q     <= {p2_first_q[PASS2_READ_DELAY-1:1], p2_valid_q & (slot_index_q == FIRST_SLOT)};
      if (p1_read_last_q) begin
        read_gap_q <= 8'd1;
      end else if (read_gap_q != 8'hFF) begin
        read_gap_q <= read_gap_q + 8'd1;
      end
      if (p2_first_q[PASS2_READ_DELAY]) begin
        turnaround_q <= read_gap_q;
      end
    end
  end

  // Lane clock enable: from the lead or the first slot until the lanes have
  // drained. It is on in reset, so that the lanes take their reset.
  always @(posedge clk) begin
    if (!rst_n) begin
      drain_q       <= LANE_DEPTH;
      lane_enable_q <= 1'b1;
    end else begin
      if (!slot_idle) begin
        drain_q <= LANE_DEPTH;
      end else if (drain_q != 5'd0) begin
        drain_q <= drain_q - 5'd1;
      end
      lane_enable_q <= !slot_idle | (drain_q != 5'd0) | restart_go | launch_go;
    end
  end

  // ==========================================================================
  // Half and updates
  // ==========================================================================

  // Only the engine empties a half, so the registered full bits are never
  // stale in the direction that matters.
  always @(posedge clk) begin
    if (!rst_n) begin
      half_full_q <= 2'b00;
    end else begin
      half_full_q <= cap_half_full;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      half_active_q <= 1'b0;
      half_q        <= 1'b0;
      next_half_q   <= 1'b0;
      launched_q    <= 9'd0;
      finished_q    <= 9'd0;
      tref_load_q   <= 1'b0;
      cap_release_q <= 1'b0;
    end else begin
      tref_load_q   <= 1'b0;
      cap_release_q <= 1'b0;

      if (take_go) begin
        half_active_q <= 1'b1;
        half_q        <= next_half_q;
        launched_q    <= 9'd0;
        finished_q    <= 9'd0;
        tref_load_q   <= 1'b1;
      end else if (half_done) begin
        half_active_q <= 1'b0;
        next_half_q   <= ~half_q;
        cap_release_q <= 1'b1;
      end else begin
        if (launch_go) begin
          launched_q <= launched_q + 9'd1;
        end
        if (upd_done & half_active_q) begin
          finished_q <= finished_q + 9'd1;
        end
      end
    end
  end

  // CONFIG follows the register file until a half is taken, so that it
  // holds the values of the cycle of the take.
  always @(posedge clk) begin
    if (!half_active_q) begin
      s_half_q     <= clamp_s(cfg_s);
      b3_q         <= cfg_b3;
      b5_q         <= cfg_b5;
      b7_q         <= cfg_b7;
      tref_value_q <= next_half_q ? cap_half_temp[23:12] : cap_half_temp[11:0];
      if (cfg_updates == 9'd0 || cfg_updates > MAX_UPDATES) begin
        updates_q <= MAX_UPDATES;
      end else begin
        updates_q <= cfg_updates;
      end
    end
  end

  // s of each update, and P0 of a restart
  always @(posedge clk) begin
    if (restart_go) begin
      seq_p0_q <= cfg_p0;
    end
    if (launch_go) begin
      seq_s_q <= s_half_q;
    end
  end

  // ==========================================================================
  // Samples to the basis
  // ==========================================================================

  wire fetch_shift = (fetch_state_q == FETCH_TERMS) & (fetch_wait_q == 2'd0) & basis_ready & shift_allowed;

  // The capture banks' clock gates are enabled a cycle early, so the read
  // enable and read half of the next cycle go to the capture unit as well.
  wire read_en_next   = ((fetch_state_q == FETCH_IDLE) & take_go) | (fetch_shift & ~last_fetch);
  wire read_half_next = take_go ? next_half_q : half_q;

  // Samples 0 to 6 prime the tap line, and sample i + 7 is shifted in for
  // update i once the taps of update i - 1 are no longer in use.
  always @(posedge clk) begin
    if (!rst_n) begin
      fetch_state_q <= FETCH_IDLE;
      fetch_index_q <= 9'd0;
      fetch_wait_q  <= 2'd0;
      taps_ahead_q  <= 1'b0;
      cap_rd_en_q   <= 1'b0;
      basis_load_q  <= 1'b0;
      basis_shift_q <= 1'b0;
    end else begin
      cap_rd_en_q   <= read_en_next;
      basis_load_q  <= 1'b0;
      basis_shift_q <= 1'b0;

      if (launch_go) begin
        taps_ahead_q <= 1'b0;
      end

      case (fetch_state_q)
        FETCH_IDLE: begin
          if (take_go) begin
            fetch_state_q  <= FETCH_DATA;
            fetch_index_q  <= 9'd0;
            fetch_wait_q   <= 2'd2;
          end
        end

        // The samples arrive two cycles after the read
        FETCH_DATA: begin
          if (fetch_wait_q != 2'd0) begin
            fetch_wait_q <= fetch_wait_q - 2'd1;
          end else begin
            fetch_state_q <= FETCH_TERMS;
            fetch_wait_q  <= 2'd2;
            basis_load_q  <= 1'b1;
          end
        end

        // basis_ready falls the cycle after basis_load and is looked at from
        // the cycle after that.
        FETCH_TERMS: begin
          if (fetch_wait_q != 2'd0) begin
            fetch_wait_q <= fetch_wait_q - 2'd1;
          end else if (basis_ready & shift_allowed) begin
            basis_shift_q <= 1'b1;
            if (fetch_index_q >= {5'd0, PRIME_SAMPLES}) begin
              taps_ahead_q <= 1'b1;
            end
            if (last_fetch) begin
              fetch_state_q <= FETCH_IDLE;
            end else begin
              fetch_state_q <= FETCH_DATA;
              fetch_index_q <= fetch_index_q + 9'd1;
              fetch_wait_q  <= 2'd2;
            end
          end
        end

        default: begin
          fetch_state_q <= FETCH_IDLE;
        end
      endcase
    end
  end

  always @(posedge clk) begin
    if (take_go) begin
      cap_rd_index_q <= 9'd0;
    end else if (fetch_shift) begin
      cap_rd_index_q <= fetch_index_q + 9'd1;
    end
    if (fetch_state_q == FETCH_DATA & fetch_wait_q == 2'd0) begin
      basis_sample_q <= cap_rd_obs;
      ref_fetched_q  <= cap_rd_ref;
    end
    if (fetch_state_q == FETCH_TERMS & fetch_wait_q == 2'd0 & basis_ready & shift_allowed
        & (fetch_index_q >= {5'd0, PRIME_SAMPLES})) begin
      seq_ref_q <= ref_fetched_q;
    end
  end

  // ==========================================================================
  // Restart and drift
  // ==========================================================================

  always @(posedge clk) begin
    if (!rst_n) begin
      initialized_q     <= 1'b0;
      restart_pending_q <= 1'b0;
      drift_pending_q   <= 1'b0;
      restart_phase_q   <= RESTART_IDLE;
      drift_phase_q     <= DRIFT_IDLE;
      phase_wait_q      <= 2'd0;
      coef_restart_q    <= 1'b0;
      drift_start_q     <= 1'b0;
    end else begin
      coef_restart_q <= 1'b0;
      drift_start_q  <= 1'b0;

      restart_pending_q <= (restart_pending_q & ~restart_go) | cmd_restart;
      drift_pending_q   <= (drift_pending_q & ~drift_go) | cmd_drift | (tdd_rx_strobe & ctrl_drift_auto);

      if (phase_wait_q != 2'd0) begin
        phase_wait_q <= phase_wait_q - 2'd1;
      end

      // A restart writes Q after the last pass-two write in flight, then
      // waits for the coefficient updates in flight before w is reset.
      case (restart_phase_q)
        RESTART_IDLE: begin
          if (restart_go) begin
            restart_phase_q <= RESTART_SLOTS;
          end
        end

        // A half that ends now sends its set before w is reset
        RESTART_SLOTS: begin
          if (lanes_drained & ~updates_open & ~half_done & ~set_busy) begin
            restart_phase_q <= RESTART_COEF;
            coef_restart_q  <= 1'b1;
            phase_wait_q    <= 2'd2;
          end
        end

        RESTART_COEF: begin
          if (phase_wait_q == 2'd0) begin
            restart_phase_q <= RESTART_SEND;
          end
        end

        default: begin
          if (~set_request_q) begin
            restart_phase_q <= RESTART_IDLE;
            initialized_q   <= 1'b1;
          end
        end
      endcase

      // Without a valid T_ref the request is dropped, and DRIFT_PENDING
      // clears as for a step.
      case (drift_phase_q)
        DRIFT_IDLE: begin
          if (drift_go & ref_valid_q) begin
            drift_phase_q <= DRIFT_RUN;
            drift_start_q <= 1'b1;
          end
        end

        DRIFT_RUN: begin
          if (drift_done) begin
            drift_phase_q <= DRIFT_SEND;
          end
        end

        default: begin
          if (~set_request_q) begin
            drift_phase_q <= DRIFT_IDLE;
          end
        end
      endcase
    end
  end

  // T_ref is valid once a half is taken or TEMP_REF is written. A restart
  // leaves it, since the half in hand still fits w at T_ref.
  always @(posedge clk) begin
    if (!rst_n) begin
      ref_valid_q <= 1'b0;
    end else if (tref_load_q | tref_write) begin
      ref_valid_q <= 1'b1;
    end
  end

  // ==========================================================================
  // Coefficient sets
  // ==========================================================================

  // One set after each half, restart and drift step
  wire set_wanted = half_done
                  | ((restart_phase_q == RESTART_COEF) & (phase_wait_q == 2'd0))
                  | ((drift_phase_q == DRIFT_RUN) & drift_done);

  always @(posedge clk) begin
    if (!rst_n) begin
      set_request_q <= 1'b0;
      set_guard_q   <= 2'd0;
      send_set_q    <= 1'b0;
      update_done_q <= 1'b0;
    end else begin
      send_set_q    <= 1'b0;
      update_done_q <= upd_done;
      if (set_guard_q != 2'd0) begin
        set_guard_q <= set_guard_q - 2'd1;
      end
      if (set_wanted) begin
        set_request_q <= 1'b1;
      end else if (set_request_q & ~send_busy & (set_guard_q == 2'd0)) begin
        set_request_q <= 1'b0;
        send_set_q    <= 1'b1;
        set_guard_q   <= 2'd2;
      end
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  generate
    if (LANES != 8) begin : lanes_check
      $error("dpd_sequencer: LANES must be 8");
    end
  endgenerate

  assign seq_group        = {1'b0, slot_index_q[6:5]};
  assign update_done      = update_done_q;
  assign turnaround       = turnaround_q;
  assign busy             = half_active_q | restart_active | drift_active;
  assign initialized      = initialized_q;
  assign restart_pending  = restart_pending_q;
  assign drift_pending    = drift_pending_q;

  assign cap_rd_en        = cap_rd_en_q;
  assign cap_rd_half      = half_q;
  assign cap_rd_en_next   = read_en_next;
  assign cap_rd_half_next = read_half_next;
  assign cap_rd_index     = cap_rd_index_q;
  assign cap_release      = cap_release_q;
  assign cap_release_half = half_q;
  assign cap_discard      = drift_start_q;
  assign cap_discard_half = next_half_q;

  assign basis_load       = basis_load_q;
  assign basis_sample     = basis_sample_q;
  assign basis_shift      = basis_shift_q;
  assign basis_b3         = b3_q;
  assign basis_b5         = b5_q;
  assign basis_b7         = b7_q;

  assign seq_p1_valid     = p1_valid_q;
  assign seq_p2_valid     = p2_valid_q;
  assign seq_init_valid   = init_valid_q;
  assign seq_col          = slot_index_q[4:0];
  assign seq_last         = last_q;
  assign seq_s            = seq_s_q;
  assign seq_p0           = seq_p0_q;
  assign seq_launch       = launch_q;
  assign seq_ref          = seq_ref_q;
  assign seq_lane_enable  = lane_enable_q;

  assign coef_restart     = coef_restart_q;
  assign drift_start      = drift_start_q;
  assign tref_load        = tref_load_q;
  assign tref_value       = tref_value_q;
  assign send_set         = send_set_q;

endmodule

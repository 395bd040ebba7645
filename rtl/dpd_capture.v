// ============================================================================
// dpd_capture.v: capture writer, ping-pong halves and bank ports
// ============================================================================

module dpd_capture (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  // Capture beats and slot timing
  input  wire        cap_valid,
  input  wire [63:0] cap_data,
  input  wire        tdd_tx_strobe,
  input  wire [11:0] temp_code,

  // Arming
  input  wire        cmd_arm,
  input  wire        ctrl_auto_arm,

  // Engine side
  input  wire        cap_rd_en,
  input  wire        cap_rd_half,
  input  wire        cap_rd_en_next,
  input  wire        cap_rd_half_next,
  input  wire [8:0]  cap_rd_index,
  output wire [31:0] cap_rd_ref,
  output wire [31:0] cap_rd_obs,
  output wire [1:0]  cap_half_full,
  output wire [23:0] cap_half_temp,
  input  wire        cap_release,
  input  wire        cap_release_half,
  input  wire        cap_discard,
  input  wire        cap_discard_half,

  // Register file access to a bank word
  input  wire        cap_bus_req,
  input  wire        cap_bus_write,
  input  wire [9:0]  cap_bus_addr,
  input  wire [63:0] cap_bus_wdata,
  output wire        cap_bus_ack,
  output wire [63:0] cap_bus_rdata,

  // Status
  output wire        sts_armed,
  output wire        sts_capturing,
  output wire        sts_overrun
);

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  reg        armed_q;
  reg        capturing_q;
  reg        next_half_q;
  reg        capture_half_q;
  reg [8:0]  beat_q;
  reg        odd_beat_q;
  reg        overrun_q;
  reg [1:0]  half_full_q;
  reg [11:0] half_temp0_q;
  reg [11:0] half_temp1_q;

  reg [63:0] hold_q;
  reg [1:0]  write_use_q;
  reg [7:0]  write_addr_q;
  reg [63:0] write_ref_q;
  reg [63:0] write_obs_q;

  reg        read_en_q;
  reg        read_half_q;
  reg        read_upper_q;
  reg [31:0] read_ref_q;
  reg [31:0] read_obs_q;

  reg [3:0]  bank_gate_q;

  reg        bus_pending_q;
  reg        bus_slot_q;
  reg        bus_issued_q;
  reg        bus_wait_low_q;
  reg        bus_ack_q;
  reg        bus_write_q;
  reg [1:0]  bus_bank_q;
  reg [63:0] bus_rdata_q;
  reg [63:0] bus_word;

  // --------------------------------------------------------------------------
  // Arming and start
  // --------------------------------------------------------------------------

  wire strobe_armed    = tdd_tx_strobe && armed_q && !capturing_q && !cap_discard;
  wire next_half_full  = half_full_q[next_half_q];
  wire start_capture   = strobe_armed && !next_half_full;
  wire missed_capture  = strobe_armed && next_half_full;

  wire take_beat       = capturing_q && cap_valid;
  wire last_beat       = take_beat && (&beat_q);
  wire writer_next     = cap_valid && odd_beat_q;
  wire last_write      = (|write_use_q) && (&write_addr_q);

  wire [1:0] write_use_next;

  assign write_use_next[0] = !cap_discard && writer_next && !capture_half_q;
  assign write_use_next[1] = !cap_discard && writer_next &&  capture_half_q;

  // In the cycle after the last beat the capture has ended and its half is
  // not yet full, because the last word is still being written, so that
  // write counts as a running capture when a drift step discards.
  wire discard_any     = cap_discard && (capturing_q || last_write || (|half_full_q));

  always @(posedge clk) begin
    if (!rst_n) begin
      armed_q        <= 1'b0;
      capturing_q    <= 1'b0;
      next_half_q    <= 1'b0;
      capture_half_q <= 1'b0;
      beat_q         <= 9'd0;
      odd_beat_q     <= 1'b0;
      overrun_q      <= 1'b0;
      write_use_q    <= 2'b00;
    end else if (cap_discard) begin
      overrun_q      <= 1'b0;
      write_use_q    <= 2'b00;
      armed_q        <= armed_q || cmd_arm || discard_any;
      capturing_q    <= 1'b0;
      next_half_q    <= cap_discard_half;
      odd_beat_q     <= 1'b0;
    end else begin
      overrun_q      <= missed_capture;
      write_use_q    <= write_use_next;

      if (start_capture) begin
        armed_q <= ctrl_auto_arm;
      end else if (last_beat) begin
        armed_q <= armed_q || cmd_arm || ctrl_auto_arm;
      end else if (cmd_arm) begin
        armed_q <= 1'b1;
      end

      if (start_capture) begin
        capturing_q    <= 1'b1;
        capture_half_q <= next_half_q;
        next_half_q    <= !next_half_q;
        beat_q         <= 9'd0;
        odd_beat_q     <= 1'b0;
      end else if (take_beat) begin
        capturing_q <= !(&beat_q);
        beat_q      <= beat_q + 9'd1;
        odd_beat_q  <= !beat_q[0];
      end
    end
  end

  // Capture temperature per half
  always @(posedge clk) begin
    if (start_capture && !next_half_q) begin
      half_temp0_q <= temp_code;
    end
    if (start_capture && next_half_q) begin
      half_temp1_q <= temp_code;
    end
  end

  // --------------------------------------------------------------------------
  // Half state
  // --------------------------------------------------------------------------

  // A drift step drops every half captured before it, and the capture it
  // stops, so that no sample of the old temperature is fitted after it.
  always @(posedge clk) begin
    if (!rst_n) begin
      half_full_q <= 2'b00;
    end else if (cap_discard) begin
      half_full_q <= 2'b00;
    end else begin
      if (cap_release) begin
        half_full_q[cap_release_half] <= 1'b0;
      end
      if (last_write) begin
        half_full_q[capture_half_q] <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Word packing and bank write registers
  // --------------------------------------------------------------------------

  // The write registers serve the writer in the cycle after an odd beat and
  // the register bus in any other cycle, so each bank's data pins come
  // straight from a register and need no select. The bus address and data
  // are taken while the request is high, so the register file holds them.
  wire bus_slot_next = bus_pending_q && !writer_next;

  always @(posedge clk) begin
    if (!beat_q[0]) begin
      hold_q <= cap_data;
    end
    if (bus_slot_next) begin
      write_addr_q <= cap_bus_addr[7:0];
      write_ref_q  <= cap_bus_wdata;
      write_obs_q  <= cap_bus_wdata;
    end else begin
      write_addr_q <= beat_q[8:1];
      write_ref_q  <= {cap_data[31:0],  hold_q[31:0]};
      write_obs_q  <= {cap_data[63:32], hold_q[63:32]};
    end
  end

  // --------------------------------------------------------------------------
  // Bank users
  // --------------------------------------------------------------------------

  wire [1:0] writer_use;
  wire [1:0] engine_use;
  wire [3:0] bus_use;

  assign writer_use    = write_use_q;
  assign engine_use[0] = cap_rd_en && !cap_rd_half;
  assign engine_use[1] = cap_rd_en &&  cap_rd_half;

  // The writer leaves a bus slot free, and the engine owns a whole half
  wire bus_issue = bus_pending_q && bus_slot_q && !engine_use[bus_bank_q[0]];

  assign bus_use[0] = bus_issue && (bus_bank_q == 2'd0);
  assign bus_use[1] = bus_issue && (bus_bank_q == 2'd1);
  assign bus_use[2] = bus_issue && (bus_bank_q == 2'd2);
  assign bus_use[3] = bus_issue && (bus_bank_q == 2'd3);

  // --------------------------------------------------------------------------
  // Bank ports
  // --------------------------------------------------------------------------

  wire [7:0]  half0_addr = engine_use[0] ? cap_rd_index[8:1] : write_addr_q;
  wire [7:0]  half1_addr = engine_use[1] ? cap_rd_index[8:1] : write_addr_q;
  wire [63:0] ref0_rd_data;
  wire [63:0] ref1_rd_data;
  wire [63:0] obs0_rd_data;
  wire [63:0] obs1_rd_data;

  dpd_capture_bank u_bank_ref0 (
    .clk          (clk),
    .test_enable  (scan_en),
    .clock_enable (bank_gate_q[0]),
    .en           (writer_use[0] || engine_use[0] || bus_use[0]),
    .wr           (writer_use[0] || (bus_use[0] && bus_write_q)),
    .addr         (half0_addr),
    .wr_data      (write_ref_q),
    .rd_data      (ref0_rd_data)
  );

  dpd_capture_bank u_bank_ref1 (
    .clk          (clk),
    .test_enable  (scan_en),
    .clock_enable (bank_gate_q[1]),
    .en           (writer_use[1] || engine_use[1] || bus_use[1]),
    .wr           (writer_use[1] || (bus_use[1] && bus_write_q)),
    .addr         (half1_addr),
    .wr_data      (write_ref_q),
    .rd_data      (ref1_rd_data)
  );

  dpd_capture_bank u_bank_obs0 (
    .clk          (clk),
    .test_enable  (scan_en),
    .clock_enable (bank_gate_q[2]),
    .en           (writer_use[0] || engine_use[0] || bus_use[2]),
    .wr           (writer_use[0] || (bus_use[2] && bus_write_q)),
    .addr         (half0_addr),
    .wr_data      (write_obs_q),
    .rd_data      (obs0_rd_data)
  );

  dpd_capture_bank u_bank_obs1 (
    .clk          (clk),
    .test_enable  (scan_en),
    .clock_enable (bank_gate_q[3]),
    .en           (writer_use[1] || engine_use[1] || bus_use[3]),
    .wr           (writer_use[1] || (bus_use[3] && bus_write_q)),
    .addr         (half1_addr),
    .wr_data      (write_obs_q),
    .rd_data      (obs1_rd_data)
  );

  // --------------------------------------------------------------------------
  // Engine read data
  // --------------------------------------------------------------------------

  wire [63:0] ref_word = read_half_q ? ref1_rd_data : ref0_rd_data;
  wire [63:0] obs_word = read_half_q ? obs1_rd_data : obs0_rd_data;

  always @(posedge clk) begin
    if (!rst_n) begin
      read_en_q <= 1'b0;
    end else begin
      read_en_q <= cap_rd_en;
    end
  end

  always @(posedge clk) begin
    if (cap_rd_en) begin
      read_half_q  <= cap_rd_half;
      read_upper_q <= cap_rd_index[0];
    end
    if (read_en_q) begin
      read_ref_q <= read_upper_q ? ref_word[63:32] : ref_word[31:0];
      read_obs_q <= read_upper_q ? obs_word[63:32] : obs_word[31:0];
    end
  end

  // --------------------------------------------------------------------------
  // Register bus handshake
  // --------------------------------------------------------------------------

  wire bus_idle         = !bus_pending_q && !bus_issued_q && !bus_wait_low_q;
  wire bus_accept       = cap_bus_req && bus_idle;
  wire bus_pending_next = bus_accept || (bus_pending_q && !bus_issue);

  // A request is taken again only after cap_bus_req has been seen low
  always @(posedge clk) begin
    if (!rst_n) begin
      bus_pending_q  <= 1'b0;
      bus_slot_q     <= 1'b0;
      bus_issued_q   <= 1'b0;
      bus_wait_low_q <= 1'b0;
      bus_ack_q      <= 1'b0;
    end else begin
      bus_slot_q   <= bus_slot_next;
      bus_issued_q <= bus_issue;
      bus_ack_q    <= bus_issued_q;

      bus_pending_q <= bus_pending_next;

      if (bus_issued_q) begin
        bus_wait_low_q <= 1'b1;
      end else if (!cap_bus_req) begin
        bus_wait_low_q <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (bus_accept) begin
      bus_write_q <= cap_bus_write;
      bus_bank_q  <= cap_bus_addr[9:8];
    end
  end

  always @(*) begin
    case (bus_bank_q)
      2'd0:    bus_word = ref0_rd_data;
      2'd1:    bus_word = ref1_rd_data;
      2'd2:    bus_word = obs0_rd_data;
      default: bus_word = obs1_rd_data;
    endcase
  end

  always @(posedge clk) begin
    if (bus_issued_q && !bus_write_q) begin
      bus_rdata_q <= bus_word;
    end
  end

  // --------------------------------------------------------------------------
  // Bank clock gates
  // --------------------------------------------------------------------------

  // A bank's clock leads the registers' clocks, so its gate must be enabled
  // straight from a register. bank_gate_q loads each bank's en a cycle early,
  // formed from the inputs of the registers behind en.
  wire [1:0] bus_bank_next = bus_accept ? cap_bus_addr[9:8] : bus_bank_q;
  wire [1:0] engine_use_next;
  wire [3:0] bus_use_next;

  assign engine_use_next[0] = cap_rd_en_next && !cap_rd_half_next;
  assign engine_use_next[1] = cap_rd_en_next &&  cap_rd_half_next;

  wire bus_issue_next = bus_pending_next && bus_slot_next && !engine_use_next[bus_bank_next[0]];

  assign bus_use_next[0] = bus_issue_next && (bus_bank_next == 2'd0);
  assign bus_use_next[1] = bus_issue_next && (bus_bank_next == 2'd1);
  assign bus_use_next[2] = bus_issue_next && (bus_bank_next == 2'd2);
  assign bus_use_next[3] = bus_issue_next && (bus_bank_next == 2'd3);

  always @(posedge clk) begin
    if (!rst_n) begin
      bank_gate_q <= 4'b0000;
    end else begin
      bank_gate_q[0] <= write_use_next[0] || engine_use_next[0] || bus_use_next[0];
      bank_gate_q[1] <= write_use_next[1] || engine_use_next[1] || bus_use_next[1];
      bank_gate_q[2] <= write_use_next[0] || engine_use_next[0] || bus_use_next[2];
      bank_gate_q[3] <= write_use_next[1] || engine_use_next[1] || bus_use_next[3];
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  assign cap_rd_ref    = read_ref_q;
  assign cap_rd_obs    = read_obs_q;
  assign cap_half_full = half_full_q;
  assign cap_half_temp = {half_temp1_q, half_temp0_q};
  assign cap_bus_ack   = bus_ack_q;
  assign cap_bus_rdata = bus_rdata_q;
  assign sts_armed     = armed_q;
  assign sts_capturing = capturing_q;
  assign sts_overrun   = overrun_q;

endmodule

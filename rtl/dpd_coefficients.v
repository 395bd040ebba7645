// ============================================================================
// dpd_coefficients.v: coefficient store, update, drift step and set bus
// ============================================================================

module dpd_coefficients (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  // Coefficient reads for the a priori error
  input  wire [4:0]   w_rd_index,
  output wire [35:0]  w_rd_data,

  // Coefficient update
  input  wire         upd_valid,
  input  wire [4:0]   upd_index,
  input  wire [35:0]  upd_k,
  input  wire [35:0]  upd_e,
  output wire         upd_done,

  // Restart, drift step and temperature reference
  input  wire         coef_restart,
  input  wire         drift_start,
  output wire         drift_done,
  input  wire [11:0]  temp_code,
  input  wire         tref_load,
  input  wire [11:0]  tref_value,

  // Coefficient set
  input  wire         send_set,
  output wire         send_busy,
  output wire         set_valid,
  output wire [2:0]   set_beat,
  output wire [143:0] set_data,
  output wire         set_commit,

  // Register file
  input  wire         coef_bus_req,
  input  wire [4:0]   coef_bus_index,
  output wire         coef_bus_ack,
  output wire [35:0]  coef_bus_rdata,
  input  wire         slope_bus_req,
  input  wire         slope_bus_write,
  input  wire [4:0]   slope_bus_index,
  input  wire [45:0]  slope_bus_wdata,
  output wire         slope_bus_ack,
  output wire [45:0]  slope_bus_rdata,
  input  wire         tref_write,
  input  wire [11:0]  tref_write_value,
  output wire [11:0]  tref
);

  // --------------------------------------------------------------------------
  // Narrowing
  // --------------------------------------------------------------------------

  // rnd(c, 4) of a 37-bit product sum, as the upper bits plus a carry
  function automatic [36:0] round_update;
    input [36:0] value;
    reg          carry;
    begin
      carry        = value[3] && (!value[36] || (|value[2:0]));
      round_update = {{4{value[36]}}, value[36:4]} + {36'd0, carry};
    end
  endfunction

  // sat(x, 30) of a 38-bit sum
  function automatic [29:0] saturate;
    input [37:0] value;
    begin
      if (!value[37] && (value[36:29] != 8'd0)) begin
        saturate = 30'h1FFFFFFF;
      end else if (value[37] && ((value[36:29] != 8'hFF) || (value[28:0] == 29'd0))) begin
        saturate = 30'h20000001;
      end else begin
        saturate = value[29:0];
      end
    end
  endfunction

  // rs(wa, 12, 18), the coefficient as the error uses it
  function automatic [17:0] narrow;
    input [29:0] value;
    reg          carry;
    begin
      carry = value[11] && (!value[29] || (|value[10:0]));
      if (value[29:12] == 18'h1FFFF) begin
        narrow = 18'h1FFFF;
      end else if (value[29:12] == 18'h20000) begin
        narrow = 18'h20001;
      end else begin
        narrow = value[29:12] + {17'd0, carry};
      end
    end
  endfunction

  // -rs(wa, 12, 18) for the Q part of c = conj(w), with -(f + carry) formed
  // as ~f + !carry in one adder
  function automatic [17:0] narrow_negated;
    input [29:0] value;
    reg          carry;
    begin
      carry = value[11] && (!value[29] || (|value[10:0]));
      if (value[29:12] == 18'h1FFFF) begin
        narrow_negated = 18'h20001;
      end else if (value[29:12] == 18'h20000) begin
        narrow_negated = 18'h1FFFF;
      end else begin
        narrow_negated = ~value[29:12] + {17'd0, !carry};
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  wire [59:0] wa [0:31];

  reg         operand_valid_q;
  reg         operand_second_q;
  reg         operand_drift_q;
  reg [4:0]   operand_index_q;
  reg [17:0]  x1_q;
  reg [17:0]  x2_q;
  reg [9:0]   y1_q;
  reg [9:0]   y2_q;
  reg [9:0]   y3_q;
  reg [9:0]   y4_q;

  reg         partial_valid_q;
  reg         partial_second_q;
  reg         partial_drift_q;
  reg [4:0]   partial_index_q;
  reg [27:0]  p1_q;
  reg [27:0]  p2_q;
  reg [27:0]  p3_q;
  reg [27:0]  p4_q;

  reg         sum_valid_q;
  reg         sum_drift_q;
  reg [4:0]   sum_index_q;
  reg [36:0]  sum_i_q;
  reg [36:0]  sum_q_q;

  reg         modify_valid_q;
  reg         modify_drift_q;
  reg [4:0]   modify_index_q;
  reg [36:0]  delta_i_q;
  reg [36:0]  delta_q_q;
  reg [59:0]  wa_old_q;
  reg [35:0]  w_rd_data_q;

  reg         write_valid_q;
  reg         write_drift_q;
  reg [4:0]   write_index_q;
  reg [59:0]  write_wa_q;

  reg [4:0]   update_count_q;
  reg         update_done_q;

  reg         drift_busy_q;
  reg         drift_begin_q;
  reg         drift_reading_q;
  reg         drift_phase_q;
  reg [4:0]   drift_read_index_q;
  reg         slope_valid_q;
  reg [4:0]   slope_index_q;
  reg [11:0]  temp_now_q;
  reg [12:0]  temp_delta_q;
  reg         drift_done_q;
  reg [11:0]  tref_q;

  reg         send_active_q;
  reg         send_pending_q;
  reg [2:0]   send_count_q;
  reg         send_busy_q;
  reg         set_valid_q;
  reg [2:0]   set_beat_q;
  reg [143:0] set_data_q;
  reg         set_commit_q;

  reg         coef_pending_q;
  reg         coef_wait_low_q;
  reg         coef_ack_q;
  reg [35:0]  coef_rdata_q;

  reg         slope_gate_q;
  reg         slope_pending_q;
  reg         slope_issued_q;
  reg         slope_wait_low_q;
  reg         slope_ack_q;
  reg         slope_write_q;
  reg [4:0]   slope_bus_index_q;
  reg [45:0]  slope_wdata_q;
  reg [45:0]  slope_rdata_q;

  // --------------------------------------------------------------------------
  // Operands
  // --------------------------------------------------------------------------

  // One product sum takes two cycles, I then Q, on four 18 x 10 multipliers.
  // The update takes k_i, k_q on x against the 9-bit digits of e_i, e_q on y
  // and swaps x for Q. The drift step takes dT on x against the 9-bit digits
  // of the I slope, then of the Q slope. The gain unit therefore leaves at
  // least one cycle between two upd_valid pulses.
  wire [45:0] slope_rd_data;
  wire [22:0] slope_i = slope_rd_data[22:0];
  wire [22:0] slope_q = slope_rd_data[45:23];
  wire [17:0] delta_x = {{5{temp_delta_q[12]}}, temp_delta_q};

  wire load_update = upd_valid && !coef_restart;
  wire load_drift  = slope_valid_q;
  wire load_second = operand_valid_q && !operand_second_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      operand_valid_q  <= 1'b0;
      operand_second_q <= 1'b0;
      operand_drift_q  <= 1'b0;
    end else if (load_second) begin
      operand_valid_q  <= operand_drift_q || !coef_restart;
      operand_second_q <= 1'b1;
    end else begin
      operand_valid_q  <= load_update || load_drift;
      operand_second_q <= 1'b0;
      operand_drift_q  <= load_drift;
    end
  end

  always @(posedge clk) begin
    if (load_second && operand_drift_q) begin
      y1_q <= {1'b0, slope_q[8:0]};
      y2_q <= {1'b0, slope_q[17:9]};
      y3_q <= {{5{slope_q[22]}}, slope_q[22:18]};
    end else if (load_second) begin
      x1_q <= x2_q;
      x2_q <= x1_q;
    end else if (load_drift) begin
      operand_index_q <= slope_index_q;
      x1_q            <= delta_x;
      x2_q            <= delta_x;
      y1_q            <= {1'b0, slope_i[8:0]};
      y2_q            <= {1'b0, slope_i[17:9]};
      y3_q            <= {{5{slope_i[22]}}, slope_i[22:18]};
      y4_q            <= 10'd0;
    end else if (load_update) begin
      operand_index_q <= upd_index;
      x1_q            <= upd_k[17:0];
      x2_q            <= upd_k[35:18];
      y1_q            <= {1'b0, upd_e[8:0]};
      y2_q            <= {upd_e[17], upd_e[17:9]};
      y3_q            <= {1'b0, upd_e[26:18]};
      y4_q            <= {upd_e[35], upd_e[35:27]};
    end
  end

  // --------------------------------------------------------------------------
  // Partial products
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!rst_n) begin
      partial_valid_q <= 1'b0;
    end else begin
      partial_valid_q <= operand_valid_q && (operand_drift_q || !coef_restart);
    end
  end

  always @(posedge clk) begin
    if (operand_valid_q) begin
      partial_second_q <= operand_second_q;
      partial_drift_q  <= operand_drift_q;
      partial_index_q  <= operand_index_q;
      p1_q             <= $signed(x1_q) * $signed(y1_q);
      p2_q             <= $signed(x1_q) * $signed(y2_q);
      p3_q             <= $signed(x2_q) * $signed(y3_q);
      p4_q             <= $signed(x2_q) * $signed(y4_q);
    end
  end

  // --------------------------------------------------------------------------
  // Sums: c = k conj(e), or slope times dT
  // --------------------------------------------------------------------------

  wire [36:0] p1_wide = {{9{p1_q[27]}}, p1_q};
  wire [36:0] p2_wide = {{9{p2_q[27]}}, p2_q};
  wire [36:0] p3_wide = {{9{p3_q[27]}}, p3_q};
  wire [36:0] p4_wide = {{9{p4_q[27]}}, p4_q};

  // c_i = k_i e_i + k_q e_q, c_q = k_q e_i - k_i e_q; every result fits 37
  // bits, so the sums may wrap in between
  wire [36:0] low_pair  = p1_wide + (p2_wide << 9);
  wire [36:0] high_pair = partial_drift_q ? (p3_wide << 18) : p3_wide + (p4_wide << 9);
  wire [36:0] sum       = (partial_second_q && !partial_drift_q) ? low_pair - high_pair
                                                                 : low_pair + high_pair;

  always @(posedge clk) begin
    if (!rst_n) begin
      sum_valid_q <= 1'b0;
    end else begin
      sum_valid_q <= partial_valid_q && partial_second_q && (partial_drift_q || !coef_restart);
    end
  end

  always @(posedge clk) begin
    if (partial_valid_q && !partial_second_q) begin
      sum_i_q <= sum;
    end
    if (partial_valid_q && partial_second_q) begin
      sum_q_q     <= sum;
      sum_drift_q <= partial_drift_q;
      sum_index_q <= partial_index_q;
    end
  end

  // --------------------------------------------------------------------------
  // Rounding and coefficient read
  // --------------------------------------------------------------------------

  // The update and the drift step take the read port from the gain unit,
  // whose error reads never fall inside either of them
  wire [4:0]  read_index = sum_valid_q ? sum_index_q : w_rd_index;
  wire [59:0] read_entry = wa[read_index];

  always @(posedge clk) begin
    w_rd_data_q <= {narrow(read_entry[59:30]), narrow(read_entry[29:0])};
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      modify_valid_q <= 1'b0;
    end else begin
      modify_valid_q <= sum_valid_q && (sum_drift_q || !coef_restart);
    end
  end

  always @(posedge clk) begin
    if (sum_valid_q) begin
      modify_drift_q <= sum_drift_q;
      modify_index_q <= sum_index_q;
      wa_old_q       <= read_entry;
      delta_i_q      <= sum_drift_q ? sum_i_q : round_update(sum_i_q);
      delta_q_q      <= sum_drift_q ? 37'd0 - sum_q_q : round_update(sum_q_q);
    end
  end

  // --------------------------------------------------------------------------
  // Coefficient accumulators
  // --------------------------------------------------------------------------

  // The drift step adds the conjugate of the slope product exactly
  wire [37:0] new_sum_i = {{8{wa_old_q[29]}}, wa_old_q[29:0]}  + {delta_i_q[36], delta_i_q};
  wire [37:0] new_sum_q = {{8{wa_old_q[59]}}, wa_old_q[59:30]} + {delta_q_q[36], delta_q_q};

  always @(posedge clk) begin
    if (!rst_n) begin
      write_valid_q <= 1'b0;
    end else begin
      write_valid_q <= modify_valid_q && (modify_drift_q || !coef_restart);
    end
  end

  always @(posedge clk) begin
    if (modify_valid_q) begin
      write_drift_q <= modify_drift_q;
      write_index_q <= modify_index_q;
      write_wa_q    <= {saturate(new_sum_q), saturate(new_sum_i)};
    end
  end

  wire write_wa = write_valid_q && (write_drift_q || !coef_restart);

  // Each entry sits behind its own clock gate, which opens for a write, a
  // restart and a reset, so the entries need no hold or clear logic
  wire        clear_wa    = !rst_n || coef_restart;
  wire [59:0] write_value = clear_wa ? 60'd0 : write_wa_q;
  wire [59:0] first_value = clear_wa ? {32'd0, rst_n, 27'd0} : write_wa_q;

  genvar slot;

  generate
    for (slot = 0; slot < 32; slot = slot + 1) begin : gen_entry
      wire       entry_clk;
      reg [59:0] entry_q;

      dpd_clock_gate u_gate (
        .clk         (clk),
        .enable      (clear_wa || (write_wa && (write_index_q == slot))),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry_q <= (slot == 0) ? first_value : write_value;
      end

      assign wa[slot] = entry_q;
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Update and drift completion
  // --------------------------------------------------------------------------

  wire write_update = write_wa && !write_drift_q;
  wire write_drift  = write_wa &&  write_drift_q;
  wire drift_last   = write_drift && (&write_index_q);

  always @(posedge clk) begin
    if (!rst_n) begin
      update_count_q <= 5'd0;
      update_done_q  <= 1'b0;
      drift_done_q   <= 1'b0;
    end else begin
      update_done_q <= write_update && (&update_count_q);
      drift_done_q  <= drift_last;

      if (coef_restart) begin
        update_count_q <= 5'd0;
      end else if (write_update) begin
        update_count_q <= update_count_q + 5'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Drift step control
  // --------------------------------------------------------------------------

  wire drift_accept       = drift_start && !drift_busy_q;
  wire drift_read         = drift_reading_q && !drift_phase_q;
  wire drift_reading_next = drift_accept || (drift_reading_q && !(drift_phase_q && (&drift_read_index_q)));
  wire drift_phase_next   = !drift_accept && (drift_reading_q ? !drift_phase_q : drift_phase_q);

  always @(posedge clk) begin
    if (!rst_n) begin
      drift_busy_q       <= 1'b0;
      drift_begin_q      <= 1'b0;
      drift_reading_q    <= 1'b0;
      drift_phase_q      <= 1'b0;
      drift_read_index_q <= 5'd0;
      slope_valid_q      <= 1'b0;
    end else begin
      drift_begin_q   <= drift_accept;
      slope_valid_q   <= drift_read;
      drift_reading_q <= drift_reading_next;
      drift_phase_q   <= drift_phase_next;

      if (drift_accept) begin
        drift_busy_q <= 1'b1;
      end else if (drift_done_q) begin
        drift_busy_q <= 1'b0;
      end

      if (drift_accept) begin
        drift_read_index_q <= 5'd0;
      end else if (drift_reading_q && drift_phase_q) begin
        drift_read_index_q <= drift_read_index_q + 5'd1;
      end
    end
  end

  // Temperature now and its change
  always @(posedge clk) begin
    if (drift_accept) begin
      temp_now_q <= temp_code;
    end
    if (drift_begin_q) begin
      temp_delta_q <= {1'b0, temp_now_q} - {1'b0, tref_q};
    end
    if (drift_read) begin
      slope_index_q <= drift_read_index_q;
    end
  end

  // The engine's loads win over a bus write in the same cycle
  always @(posedge clk) begin
    if (!rst_n) begin
      tref_q <= 12'd0;
    end else if (tref_load) begin
      tref_q <= tref_value;
    end else if (drift_begin_q) begin
      tref_q <= temp_now_q;
    end else if (tref_write) begin
      tref_q <= tref_write_value;
    end
  end

  // --------------------------------------------------------------------------
  // Set words, shared by the set bus and the register file
  // --------------------------------------------------------------------------

  wire [2:0]  word_index = send_active_q ? send_count_q : coef_bus_index[4:2];
  wire [59:0] lane0      = wa[{word_index, 2'd0}];
  wire [59:0] lane1      = wa[{word_index, 2'd1}];
  wire [59:0] lane2      = wa[{word_index, 2'd2}];
  wire [59:0] lane3      = wa[{word_index, 2'd3}];

  // The predistorter applies c = conj(w)
  wire [143:0] set_word = {narrow_negated(lane3[59:30]), narrow(lane3[29:0]),
                           narrow_negated(lane2[59:30]), narrow(lane2[29:0]),
                           narrow_negated(lane1[59:30]), narrow(lane1[29:0]),
                           narrow_negated(lane0[59:30]), narrow(lane0[29:0])};

  // --------------------------------------------------------------------------
  // Coefficient set
  // --------------------------------------------------------------------------

  wire send_start = (send_set || send_pending_q) && !send_busy_q;
  wire send_last  = send_active_q && (&send_count_q);

  always @(posedge clk) begin
    if (!rst_n) begin
      send_active_q  <= 1'b0;
      send_pending_q <= 1'b0;
      send_count_q   <= 3'd0;
      send_busy_q    <= 1'b0;
      set_valid_q    <= 1'b0;
      set_beat_q     <= 3'd0;
      set_commit_q   <= 1'b0;
    end else begin
      set_valid_q  <= send_active_q;
      set_beat_q   <= send_count_q;
      set_commit_q <= set_valid_q && (&set_beat_q);

      if (send_start) begin
        send_pending_q <= 1'b0;
      end else if (send_set) begin
        send_pending_q <= 1'b1;
      end

      if (send_start) begin
        send_busy_q <= 1'b1;
      end else if (set_commit_q) begin
        send_busy_q <= 1'b0;
      end

      if (send_start) begin
        send_active_q <= 1'b1;
        send_count_q  <= 3'd0;
      end else if (send_active_q) begin
        send_active_q <= !send_last;
        send_count_q  <= send_count_q + 3'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (send_active_q) begin
      set_data_q <= set_word;
    end
  end

  // --------------------------------------------------------------------------
  // Coefficient readback
  // --------------------------------------------------------------------------

  // A readback waits while a set is sent, and is taken again only after
  // coef_bus_req has been seen low
  wire coef_accept = coef_bus_req && !coef_pending_q && !coef_wait_low_q;
  wire coef_issue  = coef_pending_q && !send_active_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      coef_pending_q  <= 1'b0;
      coef_wait_low_q <= 1'b0;
      coef_ack_q      <= 1'b0;
    end else begin
      coef_ack_q <= coef_issue;

      if (coef_accept) begin
        coef_pending_q <= 1'b1;
      end else if (coef_issue) begin
        coef_pending_q <= 1'b0;
      end

      if (coef_issue) begin
        coef_wait_low_q <= 1'b1;
      end else if (!coef_bus_req) begin
        coef_wait_low_q <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (coef_issue) begin
      coef_rdata_q <= set_word[36 * coef_bus_index[1:0] +: 36];
    end
  end

  // --------------------------------------------------------------------------
  // Slope table port
  // --------------------------------------------------------------------------

  // The drift step holds the port from its first read to its last
  wire slope_accept       = slope_bus_req && !slope_pending_q && !slope_issued_q && !slope_wait_low_q;
  wire slope_issue        = slope_pending_q && !drift_reading_q;
  wire slope_pending_next = slope_accept || (slope_pending_q && !slope_issue);

  // The table's clock leads the registers' clocks, so its gate must be
  // enabled straight from a register. slope_gate_q loads the table's en a
  // cycle early, formed from the inputs of the registers behind en.
  wire slope_gate_next = (drift_reading_next && !drift_phase_next)
                      || (slope_pending_next && !drift_reading_next);

  always @(posedge clk) begin
    if (!rst_n) begin
      slope_gate_q <= 1'b0;
    end else begin
      slope_gate_q <= slope_gate_next;
    end
  end

  dpd_slope_table u_slope (
    .clk          (clk),
    .test_enable  (scan_en),
    .clock_enable (slope_gate_q),
    .en           (drift_read || slope_issue),
    .wr           (slope_issue && slope_write_q),
    .addr         (drift_reading_q ? drift_read_index_q : slope_bus_index_q),
    .wr_data      (slope_wdata_q),
    .rd_data      (slope_rd_data)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      slope_pending_q  <= 1'b0;
      slope_issued_q   <= 1'b0;
      slope_wait_low_q <= 1'b0;
      slope_ack_q      <= 1'b0;
    end else begin
      slope_issued_q <= slope_issue;
      slope_ack_q    <= slope_issued_q;

      slope_pending_q <= slope_pending_next;

      if (slope_issued_q) begin
        slope_wait_low_q <= 1'b1;
      end else if (!slope_bus_req) begin
        slope_wait_low_q <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (slope_accept) begin
      slope_write_q     <= slope_bus_write;
      slope_bus_index_q <= slope_bus_index;
      slope_wdata_q     <= slope_bus_wdata;
    end
    if (slope_issued_q && !slope_write_q) begin
      slope_rdata_q <= slope_rd_data;
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  assign w_rd_data       = w_rd_data_q;
  assign upd_done        = update_done_q;
  assign drift_done      = drift_done_q;
  assign send_busy       = send_busy_q;
  assign set_valid       = set_valid_q;
  assign set_beat        = set_beat_q;
  assign set_data        = set_data_q;
  assign set_commit      = set_commit_q;
  assign coef_bus_ack    = coef_ack_q;
  assign coef_bus_rdata  = coef_rdata_q;
  assign slope_bus_ack   = slope_ack_q;
  assign slope_bus_rdata = slope_rdata_q;
  assign tref            = tref_q;

endmodule

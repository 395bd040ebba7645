// ============================================================================
// dpd_gain.v: a priori error, alpha sum, reciprocal and gain vector
// ============================================================================

module dpd_gain #(
  parameter integer LANES = 8
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  // Schedule
  input  wire         seq_p1_valid,
  input  wire         seq_p2_valid,
  input  wire [2:0]   seq_group,
  input  wire [4:0]   seq_col,
  input  wire [3:0]   seq_s,
  input  wire         seq_launch,
  input  wire [31:0]  seq_ref,

  // Lanes
  output reg  [35:0]  bcast_q,
  input  wire         lane_row_valid,
  input  wire [36 * LANES - 1:0] lane_g,
  input  wire [37 * LANES - 1:0] lane_alpha,
  input  wire [LANES - 1:0]      lane_limit,
  output wire         v_valid,
  output wire [17:0]  v_mant,
  output wire [4:0]   v_tshift,
  output wire [4:0]   v_hshift,
  output wire         v_limit,

  // Basis
  output wire [4:0]   phi_index,
  input  wire [35:0]  phi_data,

  // Coefficient store
  output wire [4:0]   w_rd_index,
  input  wire [35:0]  w_rd_data,
  output wire         upd_valid,
  output wire [4:0]   upd_index,
  output wire [35:0]  upd_k,
  output wire [35:0]  upd_e,
  output wire         alpha_negative,
  output wire         limit_event
);

  // Row groups of a pass
  localparam integer GROUPS       = 32 / LANES;
  localparam integer GROUP_LIMIT  = GROUPS - 1;
  localparam integer LANE_LIMIT   = LANES - 1;
  localparam [2:0]   LAST_GROUP   = GROUP_LIMIT[2:0];
  localparam [2:0]   LAST_LANE    = LANE_LIMIT[2:0];

  generate
    if (LANES != 8) begin : lanes_check
      $error("dpd_gain: LANES must be 8");
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Functions
  // --------------------------------------------------------------------------

  // Row of lane l in row group j. The group counters keep a third bit,
  // which is always 0 at eight lanes.
  function automatic [4:0] row_of;
    /* verilator lint_off UNUSEDSIGNAL */
    input [2:0] group;
    /* verilator lint_on UNUSEDSIGNAL */
    input [2:0] lane;
    begin
      row_of = {group[1:0], lane};
    end
  endfunction

  function automatic [42:0] csa_sum_43;
    input [42:0] first;
    input [42:0] second;
    input [42:0] third;
    begin
      csa_sum_43 = first ^ second ^ third;
    end
  endfunction

  function automatic [42:0] csa_carry_43;
    input [42:0] first;
    input [42:0] second;
    input [42:0] third;
    begin
      csa_carry_43 = ((first & second) | (first & third) | (second & third)) << 1;
    end
  endfunction

  function automatic [36:0] csa_sum_37;
    input [36:0] first;
    input [36:0] second;
    input [36:0] third;
    begin
      csa_sum_37 = first ^ second ^ third;
    end
  endfunction

  function automatic [36:0] csa_carry_37;
    input [36:0] first;
    input [36:0] second;
    input [36:0] third;
    begin
      csa_carry_37 = ((first & second) | (first & third) | (second & third)) << 1;
    end
  endfunction

  // -sum of 2^(19 + 2i) over the Booth rows, which stands for their sign
  // extensions once each row's sign bit is inverted
  function automatic [36:0] sign_constant;
    input integer rows;
    integer       index;
    begin
      sign_constant = 37'd0;
      for (index = 0; index < rows; index = index + 1) begin
        sign_constant = sign_constant - (37'd1 << (19 + 2 * index));
      end
    end
  endfunction

  // Radix-4 Booth digits {two, one, negative} of a signed 18-bit value
  function automatic [26:0] booth_digits;
    input [17:0] value;
    reg   [18:0] padded;
    integer      digit;
    begin
      padded = {value, 1'b0};
      for (digit = 0; digit < 9; digit = digit + 1) begin
        booth_digits[3 * digit]     = padded[2 * digit + 2];
        booth_digits[3 * digit + 1] = padded[2 * digit + 1] ^ padded[2 * digit];
        booth_digits[3 * digit + 2] = (padded[2 * digit + 2] & ~padded[2 * digit + 1] & ~padded[2 * digit])
                                    | (~padded[2 * digit + 2] & padded[2 * digit + 1] & padded[2 * digit]);
      end
    end
  endfunction

  function automatic [42:0] widen_alpha;
    input [36:0] term;
    begin
      widen_alpha = {{6{term[36]}}, term};
    end
  endfunction

  function automatic [17:0] magnitude;
    input [17:0] value;
    begin
      magnitude = value[17] ? 18'd0 - value : value;
    end
  endfunction

  function automatic [17:0] saturate_18;
    input signed [36:0] value;
    begin
      if (value > 37'sd131071) begin
        saturate_18 = 18'h1FFFF;
      end else if (value < -37'sd131071) begin
        saturate_18 = 18'h20001;
      end else begin
        saturate_18 = value[17:0];
      end
    end
  endfunction

  // The accumulator holds d 2^17 - S + 2^16, so rnd(., 17) needs only the
  // step down by one on a negative tie.
  function automatic [24:0] error_round;
    input [41:0] accumulator;
    reg          negative;
    reg          tie;
    begin
      negative    = accumulator[41] | ~|accumulator[40:16];
      tie         = ~|accumulator[16:0];
      error_round = accumulator[41:17] - {24'd0, negative & tie};
    end
  endfunction

  // --------------------------------------------------------------------------
  // Slot pipeline
  // --------------------------------------------------------------------------

  reg       p1_slot_q;
  reg       p2_slot_q;
  reg       p1_operand_q;
  reg [2:0] slot_group_q;
  reg [4:0] slot_col_q;
  reg [2:0] operand_group_q;
  reg       operand_tail_next_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      p1_slot_q    <= 1'b0;
      p2_slot_q    <= 1'b0;
      p1_operand_q <= 1'b0;
    end else begin
      p1_slot_q    <= seq_p1_valid;
      p2_slot_q    <= seq_p2_valid;
      p1_operand_q <= p1_slot_q;
    end
  end

  always @(posedge clk) begin
    slot_group_q        <= seq_group;
    slot_col_q          <= seq_col;
    operand_group_q     <= slot_group_q;
    operand_tail_next_q <= slot_group_q == 3'd3 && slot_col_q == 5'd31;
  end

  assign phi_index  = slot_col_q;
  assign w_rd_index = slot_col_q;

  // Launch, taken a cycle late; the first product reaches the error sum five
  // cycles after the first slot.
  reg        launch_q;
  reg [31:0] reference_q;
  reg [12:0] forget_ones_q;
  reg [12:0] forget_ones;
  integer    ones_index;

  always @(*) begin
    for (ones_index = 0; ones_index < 13; ones_index = ones_index + 1) begin
      forget_ones[ones_index] = ones_index < seq_s;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      launch_q <= 1'b0;
    end else begin
      launch_q <= seq_launch;
    end
  end

  always @(posedge clk) begin
    if (seq_launch) begin
      reference_q   <= seq_ref;
      forget_ones_q <= forget_ones;
    end
  end

  // --------------------------------------------------------------------------
  // Row acceptance
  // --------------------------------------------------------------------------

  reg       rows_open_q;
  reg [2:0] row_count_q;

  wire              row_accept = lane_row_valid & rows_open_q;
  wire              row_last   = row_accept & (row_count_q == LAST_GROUP);
  wire [GROUPS-1:0] row_write  = {GROUPS{row_accept}} & ({{(GROUPS - 1){1'b0}}, 1'b1} << row_count_q);

  always @(posedge clk) begin
    if (!rst_n) begin
      rows_open_q <= 1'b0;
      row_count_q <= 3'd0;
    end else if (launch_q) begin
      rows_open_q <= 1'b1;
      row_count_q <= 3'd0;
    end else if (row_accept) begin
      rows_open_q <= ~row_last;
      row_count_q <= row_count_q + 3'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Product vector store
  // --------------------------------------------------------------------------

  // One clock gate per row group, so the 1152 store bits need no load mux
  wire [1151:0] g_vector;

  genvar group;
  genvar lane;
  generate
    for (group = 0; group < GROUPS; group = group + 1) begin : row_group
      wire row_clk;

      dpd_clock_gate u_gate (
        .clk         (clk),
        .enable      (row_write[group]),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
      );

      for (lane = 0; lane < LANES; lane = lane + 1) begin : entry
        reg [35:0] g_q;

        always @(posedge row_clk) begin
          g_q <= lane_g[36 * lane +: 36];
        end

        assign g_vector[36 * row_of(group, lane) +: 36] = g_q;
      end
    end
  endgenerate

  // Read port, shared by the broadcast and the magnitude scan
  reg        scan_active_q;
  reg [2:0]  scan_group_q;
  reg [2:0]  scan_lane_q;
  reg [35:0] g_read_q;

  wire [4:0] g_read_index = scan_active_q ? row_of(scan_group_q, scan_lane_q) : seq_col;

  always @(posedge clk) begin
    g_read_q <= g_vector[36 * g_read_index +: 36];
  end

  // --------------------------------------------------------------------------
  // Broadcast
  // --------------------------------------------------------------------------

  wire [17:0] g_read_conj = 18'd0 - g_read_q[35:18];

  always @(posedge clk) begin
    bcast_q <= p2_slot_q ? {g_read_conj, g_read_q[17:0]} : phi_data;
  end

  // --------------------------------------------------------------------------
  // Block exponent
  // --------------------------------------------------------------------------

  reg        scan_data_q;
  reg [17:0] magnitude_q;
  reg [4:0]  hshift_q;
  reg [4:0]  tshift_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      scan_active_q <= 1'b0;
      scan_data_q   <= 1'b0;
    end else begin
      scan_data_q <= scan_active_q;
      if (row_accept) begin
        scan_active_q <= 1'b1;
      end else if (scan_lane_q == LAST_LANE) begin
        scan_active_q <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (row_accept) begin
      scan_group_q <= row_count_q;
      scan_lane_q  <= 3'd0;
    end else begin
      scan_lane_q  <= scan_lane_q + 3'd1;
    end

    if (launch_q) begin
      magnitude_q <= 18'd0;
    end else if (scan_data_q) begin
      magnitude_q <= magnitude_q | magnitude(g_read_q[17:0]) | magnitude(g_read_q[35:18]);
    end
  end

  // eg, the bit length of M
  reg [4:0] exponent;
  integer   bit_index;

  always @(*) begin
    exponent = 5'd0;
    for (bit_index = 0; bit_index < 18; bit_index = bit_index + 1) begin
      if (magnitude_q[bit_index]) begin
        exponent = bit_index[4:0] + 5'd1;
      end
    end
  end

  wire [5:0] exponent_twice = {exponent, 1'b0};
  wire [5:0] hshift_raw     = exponent_twice - 6'd16;
  wire [4:0] vshift;
  wire [5:0] tshift_raw     = 6'd13 + {1'b0, vshift} - {1'b0, hshift_q};

  always @(posedge clk) begin
    hshift_q <= hshift_raw[5] ? 5'd0 : hshift_raw[4:0];
    tshift_q <= tshift_raw[5] ? 5'd0 : tshift_raw[4:0];
  end

  // --------------------------------------------------------------------------
  // Alpha sum
  // --------------------------------------------------------------------------

  reg [37 * LANES - 1:0] alpha_in_q;
  reg [42:0]  csa_sum_q;
  reg [42:0]  csa_carry_q;
  reg [42:0]  alpha_acc_q;
  reg         x_negative_q;
  reg [1:0]   alpha_valid_q;
  reg [1:0]   alpha_last_q;
  reg         recip_start_q;
  reg         alpha_negative_q;
  reg         limit_q;
  reg         limit_event_q;

  always @(posedge clk) begin
    alpha_in_q <= lane_alpha;
  end

  // The lane terms and the sum of the earlier row groups, 9 to 2
  wire [42:0] term [0:LANES-1];

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : alpha_term
      assign term[lane] = widen_alpha(alpha_in_q[37 * lane +: 37]);
    end
  endgenerate

  wire [42:0] alpha_level1_sum_a   = csa_sum_43  (term[0], term[1], term[2]);
  wire [42:0] alpha_level1_carry_a = csa_carry_43(term[0], term[1], term[2]);
  wire [42:0] alpha_level1_sum_b   = csa_sum_43  (term[3], term[4], term[5]);
  wire [42:0] alpha_level1_carry_b = csa_carry_43(term[3], term[4], term[5]);
  wire [42:0] alpha_level1_sum_c   = csa_sum_43  (term[6], term[7], alpha_acc_q);
  wire [42:0] alpha_level1_carry_c = csa_carry_43(term[6], term[7], alpha_acc_q);

  wire [42:0] alpha_level2_sum_a   = csa_sum_43  (alpha_level1_sum_a, alpha_level1_carry_a, alpha_level1_sum_b);
  wire [42:0] alpha_level2_carry_a = csa_carry_43(alpha_level1_sum_a, alpha_level1_carry_a, alpha_level1_sum_b);
  wire [42:0] alpha_level2_sum_b   = csa_sum_43  (alpha_level1_carry_b, alpha_level1_sum_c, alpha_level1_carry_c);
  wire [42:0] alpha_level2_carry_b = csa_carry_43(alpha_level1_carry_b, alpha_level1_sum_c, alpha_level1_carry_c);

  wire [42:0] alpha_level3_sum     = csa_sum_43  (alpha_level2_sum_a, alpha_level2_carry_a, alpha_level2_sum_b);
  wire [42:0] alpha_level3_carry   = csa_carry_43(alpha_level2_sum_a, alpha_level2_carry_a, alpha_level2_sum_b);

  wire [42:0] alpha_level4_sum     = csa_sum_43  (alpha_level3_sum, alpha_level3_carry, alpha_level2_carry_b);
  wire [42:0] alpha_level4_carry   = csa_carry_43(alpha_level3_sum, alpha_level3_carry, alpha_level2_carry_b);

  always @(posedge clk) begin
    csa_sum_q   <= alpha_level4_sum;
    csa_carry_q <= alpha_level4_carry;
  end

  // (2^s - 1) 2^8, the denominator without alpha, and -(2^s - 1) 2^25
  wire [25:0] base         = {5'd0, forget_ones_q, 8'd0};
  wire [42:0] negated_base = {5'b11111, ~forget_ones_q[12:1], 1'b1, 25'd0};

  // The accumulator starts at (2^s - 1) 2^25 + 2^16 and so ends at Y, with
  // D = Y >> 17 wherever X = A + 2^16 is not negative.
  // Only the sign of X is needed
  /* verilator lint_off UNUSEDSIGNAL */
  wire [42:0] x_value = csa_sum_q + csa_carry_q + negated_base;
  /* verilator lint_on UNUSEDSIGNAL */

  always @(posedge clk) begin
    if (launch_q) begin
      alpha_acc_q <= {base, 17'h10000};
    end else if (alpha_valid_q[1]) begin
      alpha_acc_q  <= csa_sum_q + csa_carry_q;
      x_negative_q <= x_value[42];
    end
  end

  wire alpha_at_base = alpha_acc_q == {base, 17'd0};

  always @(posedge clk) begin
    if (!rst_n) begin
      alpha_valid_q    <= 2'd0;
      alpha_last_q     <= 2'd0;
      recip_start_q    <= 1'b0;
      alpha_negative_q <= 1'b0;
      limit_event_q    <= 1'b0;
    end else begin
      alpha_valid_q    <= {alpha_valid_q[0], row_accept};
      alpha_last_q     <= {alpha_last_q[0], row_last};
      recip_start_q    <= alpha_last_q[1];
      alpha_negative_q <= recip_start_q & (x_negative_q | alpha_at_base);
      limit_event_q    <= recip_start_q & limit_q;
    end
  end

  // Every lane has read its diagonal entries by the last row of pass one
  always @(posedge clk) begin
    if (row_last) begin
      limit_q <= |lane_limit;
    end
  end

  assign alpha_negative = alpha_negative_q;
  assign limit_event    = limit_event_q;

  // --------------------------------------------------------------------------
  // Reciprocal
  // --------------------------------------------------------------------------

  wire [25:0] denominator = x_negative_q ? base : alpha_acc_q[42:17];
  wire        recip_valid;
  wire [17:0] recip_mantissa;

  dpd_reciprocal u_reciprocal (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (recip_start_q),
    .denominator  (denominator),
    .vshift       (vshift),
    .result_valid (recip_valid),
    .mantissa     (recip_mantissa)
  );

  reg        v_valid_q;
  reg [17:0] v_mant_q;
  reg [4:0]  v_tshift_q;
  reg [4:0]  v_hshift_q;
  reg        v_limit_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      v_valid_q <= 1'b0;
    end else begin
      v_valid_q <= recip_valid;
    end
  end

  always @(posedge clk) begin
    if (recip_valid) begin
      v_mant_q   <= recip_mantissa;
      v_tshift_q <= tshift_q;
      v_hshift_q <= hshift_q;
      v_limit_q  <= limit_q;
    end
  end

  assign v_valid  = v_valid_q;
  assign v_mant   = v_mant_q;
  assign v_tshift = v_tshift_q;
  assign v_limit  = v_limit_q;
  assign v_hshift = v_hshift_q;

  // --------------------------------------------------------------------------
  // Multiplier for the error sum and the gain vector
  // --------------------------------------------------------------------------

  // Each product takes a multiplicand and the Booth digits of the other
  // operand, which are negated where the product enters with a minus.
  localparam [26:0] NEGATE    = {9{3'b001}};
  localparam [36:0] SIGN_ROWS = sign_constant(9);

  // Kinds: 0 error I, 1 error Q, 2 gain I, 3 gain Q
  reg [3:0]  operand_kind_q;
  reg [3:0]  partial_kind_q;
  reg [3:0]  product_kind_q;
  reg        operand_tail_q;
  reg        partial_tail_q;
  reg        product_tail_q;
  reg [4:0]  operand_index_q;
  reg [4:0]  partial_index_q;
  reg [4:0]  product_index_q;
  reg [18:0] multiplicand_q;
  reg [26:0] digits_q;
  reg        round_q;
  reg        round_down_q;
  reg [17:0] hold_q;
  reg        hold_pending_q;
  reg [25:0] round_mask_q;

  // Error terms in row groups 0 to 3 of pass one: -w_i phi_i, -w_q phi_q
  // into I, then -w_i phi_q, w_q phi_i into Q
  wire [18:0] error_multiplicand = operand_group_q[0] ? {w_rd_data[35], w_rd_data[35:18]}
                                                      : {w_rd_data[17], w_rd_data[17:0]};
  wire [17:0] error_phi          = operand_group_q[0] ^ operand_group_q[1] ? bcast_q[35:18] : bcast_q[17:0];
  wire [26:0] error_digits       = booth_digits(error_phi) ^ (operand_group_q[1:0] == 2'd3 ? 27'd0 : NEGATE);
  wire        error_operand      = p1_operand_q & ~operand_group_q[2];

  // Gain terms: g[j] is taken whole on even j in row group 1 of pass two and
  // odd j in row group 2, I first and Q on the next cycle, with y as the
  // multiplicand. Row group 0 runs before v is out.
  wire take_gain = p2_slot_q & ((slot_group_q == 3'd1 & ~slot_col_q[0]) | (slot_group_q == 3'd2 & slot_col_q[0]));

  always @(posedge clk) begin
    if (!rst_n) begin
      operand_kind_q <= 4'd0;
      partial_kind_q <= 4'd0;
      product_kind_q <= 4'd0;
      hold_pending_q <= 1'b0;
    end else begin
      hold_pending_q <= take_gain;
      partial_kind_q <= operand_kind_q;
      product_kind_q <= partial_kind_q;
      if (error_operand) begin
        operand_kind_q <= {2'b00, operand_group_q[1], ~operand_group_q[1]};
      end else if (take_gain) begin
        operand_kind_q <= 4'b0100;
      end else if (hold_pending_q) begin
        operand_kind_q <= 4'b1000;
      end else begin
        operand_kind_q <= 4'd0;
      end
    end
  end

  always @(posedge clk) begin
    if (error_operand) begin
      multiplicand_q <= error_multiplicand;
      digits_q       <= error_digits;
      round_q        <= 1'b0;
      operand_tail_q <= operand_tail_next_q;
    end else if (take_gain) begin
      multiplicand_q  <= {1'b0, v_mant_q};
      digits_q        <= booth_digits(g_read_q[17:0]);
      round_q         <= 1'b1;
      round_down_q    <= g_read_q[17];
      hold_q          <= g_read_q[35:18];
      operand_index_q <= slot_col_q;
    end else if (hold_pending_q) begin
      digits_q     <= booth_digits(hold_q);
      round_down_q <= hold_q[17];
    end
  end

  // Nine Booth rows of 20 bits with the sign bit inverted, their increments
  // with the sign constant, and for k the rounding of rnd(., 9 + vshift):
  // 2^(8 + vshift), less one if g is negative
  reg [36:0] row [0:10];
  reg [19:0] selected;
  integer    digit;

  always @(*) begin
    row[9] = SIGN_ROWS;
    for (digit = 0; digit < 9; digit = digit + 1) begin
      if (digits_q[3 * digit + 1]) begin
        selected = {multiplicand_q[18], multiplicand_q};
      end else if (digits_q[3 * digit + 2]) begin
        selected = {multiplicand_q, 1'b0};
      end else begin
        selected = 20'd0;
      end
      selected   = selected ^ {20{digits_q[3 * digit]}};
      row[digit] = {17'd0, ~selected[19], selected[18:0]} << (2 * digit);
      row[9]     = row[9] | ({36'd0, digits_q[3 * digit]} << (2 * digit));
    end
    if (!round_q) begin
      row[10] = 37'd0;
    end else if (round_down_q) begin
      row[10] = {11'd0, round_mask_q};
    end else begin
      row[10] = {11'd0, ~round_mask_q & {round_mask_q[24:0], 1'b1}};
    end
  end

  // Eleven rows to three in four levels of full adders
  wire [36:0] row_level1_sum_a   = csa_sum_37  (row[0], row[1], row[2]);
  wire [36:0] row_level1_carry_a = csa_carry_37(row[0], row[1], row[2]);
  wire [36:0] row_level1_sum_b   = csa_sum_37  (row[3], row[4], row[5]);
  wire [36:0] row_level1_carry_b = csa_carry_37(row[3], row[4], row[5]);
  wire [36:0] row_level1_sum_c   = csa_sum_37  (row[6], row[7], row[8]);
  wire [36:0] row_level1_carry_c = csa_carry_37(row[6], row[7], row[8]);

  wire [36:0] row_level2_sum_a   = csa_sum_37  (row_level1_sum_a, row_level1_carry_a, row_level1_sum_b);
  wire [36:0] row_level2_carry_a = csa_carry_37(row_level1_sum_a, row_level1_carry_a, row_level1_sum_b);
  wire [36:0] row_level2_sum_b   = csa_sum_37  (row_level1_carry_b, row_level1_sum_c, row_level1_carry_c);
  wire [36:0] row_level2_carry_b = csa_carry_37(row_level1_carry_b, row_level1_sum_c, row_level1_carry_c);

  wire [36:0] row_level3_sum_a   = csa_sum_37  (row_level2_sum_a, row_level2_carry_a, row_level2_sum_b);
  wire [36:0] row_level3_carry_a = csa_carry_37(row_level2_sum_a, row_level2_carry_a, row_level2_sum_b);
  wire [36:0] row_level3_sum_b   = csa_sum_37  (row_level2_carry_b, row[9], row[10]);
  wire [36:0] row_level3_carry_b = csa_carry_37(row_level2_carry_b, row[9], row[10]);

  wire [36:0] row_level4_sum_a   = csa_sum_37  (row_level3_sum_a, row_level3_carry_a, row_level3_sum_b);
  wire [36:0] row_level4_carry_a = csa_carry_37(row_level3_sum_a, row_level3_carry_a, row_level3_sum_b);

  reg [36:0] partial_sum_q;
  reg [36:0] partial_carry_q;
  reg [36:0] partial_third_q;

  always @(posedge clk) begin
    partial_sum_q   <= row_level4_sum_a;
    partial_carry_q <= row_level4_carry_a;
    partial_third_q <= row_level3_carry_b;
    partial_tail_q  <= operand_tail_q;
    partial_index_q <= operand_index_q;
  end

  // Product, rounded for k
  wire [36:0] final_sum   = csa_sum_37  (partial_sum_q, partial_carry_q, partial_third_q);
  wire [36:0] final_carry = csa_carry_37(partial_sum_q, partial_carry_q, partial_third_q);

  reg [36:0] product_q;

  always @(posedge clk) begin
    product_q       <= final_sum + final_carry;
    product_tail_q  <= partial_tail_q;
    product_index_q <= partial_index_q;
  end

  // --------------------------------------------------------------------------
  // A priori error
  // --------------------------------------------------------------------------

  reg [41:0] error_real_q;
  reg [41:0] error_imag_q;
  reg        error_stage_q;
  reg [35:0] error_q;

  always @(posedge clk) begin
    if (launch_q) begin
      error_real_q <= {{9{reference_q[15]}}, reference_q[15:0], 17'h10000};
      error_imag_q <= {{9{reference_q[31]}}, reference_q[31:16], 17'h10000};
    end else begin
      if (product_kind_q[0]) begin
        error_real_q <= error_real_q + {{5{product_q[36]}}, product_q};
      end
      if (product_kind_q[1]) begin
        error_imag_q <= error_imag_q + {{5{product_q[36]}}, product_q};
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      error_stage_q <= 1'b0;
    end else begin
      error_stage_q <= product_kind_q[1] & product_tail_q;
    end
  end

  wire [24:0] error_real = error_round(error_real_q);
  wire [24:0] error_imag = error_round(error_imag_q);

  always @(posedge clk) begin
    if (error_stage_q) begin
      error_q <= {saturate_18({{12{error_imag[24]}}, error_imag}),
                  saturate_18({{12{error_real[24]}}, error_real})};
    end
  end

  assign upd_e = error_q;

  // --------------------------------------------------------------------------
  // Gain vector
  // --------------------------------------------------------------------------

  // k_j = rs(g_j y, 9 + vshift, 18); g_j y takes the sign of g_j, as y > 0.
  reg [4:0]  gain_shift_q;
  reg [17:0] gain_i_q;
  reg        update_valid_q;
  reg [4:0]  update_index_q;
  reg [35:0] update_gain_q;

  always @(posedge clk) begin
    gain_shift_q <= vshift + 5'd9;
    round_mask_q <= (26'd1 << (vshift + 5'd8)) - 26'd1;
  end

  wire signed [36:0] gain_shifted = $signed(product_q) >>> gain_shift_q;
  wire        [17:0] gain_value   = saturate_18(gain_shifted);

  always @(posedge clk) begin
    if (!rst_n) begin
      update_valid_q <= 1'b0;
    end else begin
      update_valid_q <= product_kind_q[3];
    end
  end

  always @(posedge clk) begin
    if (product_kind_q[2]) begin
      gain_i_q <= gain_value;
    end
    if (product_kind_q[3]) begin
      update_gain_q  <= {gain_value, gain_i_q};
      update_index_q <= product_index_q;
    end
  end

  assign upd_valid = update_valid_q;
  assign upd_index = update_index_q;
  assign upd_k     = update_gain_q;

endmodule

// ============================================================================
// dpd_basis.v: basis terms of one sample and the tap line
// ============================================================================

module dpd_basis (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        basis_load,
  input  wire [31:0] basis_sample,
  input  wire [2:0]  basis_b3,
  input  wire [2:0]  basis_b5,
  input  wire [2:0]  basis_b7,
  output wire        basis_ready,
  input  wire        basis_shift,
  input  wire [4:0]  phi_index,
  output wire [35:0] phi_data
);

  // Products, in order of issue
  localparam [3:0] OP_NONE    = 4'd0;
  localparam [3:0] OP_SQUARE  = 4'd1;
  localparam [3:0] OP_A1      = 4'd2;
  localparam [3:0] OP_A2      = 4'd3;
  localparam [3:0] OP_U3_I    = 4'd4;
  localparam [3:0] OP_U3_Q    = 4'd5;
  localparam [3:0] OP_A3      = 4'd6;
  localparam [3:0] OP_U5_I    = 4'd7;
  localparam [3:0] OP_U5_Q    = 4'd8;
  localparam [3:0] OP_U7_I    = 4'd9;
  localparam [3:0] OP_U7_Q    = 4'd10;

  localparam [35:0] SIGN_ROWS = sign_constant(9);

  function automatic [35:0] csa_sum;
    input [35:0] first;
    input [35:0] second;
    input [35:0] third;
    begin
      csa_sum = first ^ second ^ third;
    end
  endfunction

  function automatic [35:0] csa_carry;
    input [35:0] first;
    input [35:0] second;
    input [35:0] third;
    begin
      csa_carry = ((first & second) | (first & third) | (second & third)) << 1;
    end
  endfunction

  // -sum of 2^(18 + 2i) over the Booth rows, which stands for their sign
  // extensions once each row's sign bit is inverted
  function automatic [35:0] sign_constant;
    input integer rows;
    integer       index;
    begin
      sign_constant = 36'd0;
      for (index = 0; index < rows; index = index + 1) begin
        sign_constant = sign_constant - (36'd1 << (18 + 2 * index));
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

  function automatic [17:0] saturate_18;
    input signed [35:0] value;
    begin
      if (value > 36'sd131071) begin
        saturate_18 = 18'h1FFFF;
      end else if (value < -36'sd131071) begin
        saturate_18 = 18'h20001;
      end else begin
        saturate_18 = value[17:0];
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Schedule
  // --------------------------------------------------------------------------

  // Each term is ready four cycles after its product is issued, so the
  // products that need a1, a2 or a3 wait for it. x_i^2 + 2^12 enters the
  // product for a1 as its rounding row.
  reg [4:0]  step_q;
  reg [31:0] sample_q;
  reg        ready_q;
  reg [3:0]  issue;

  always @(*) begin
    case (step_q)
      5'd1:    issue = OP_SQUARE;
      5'd3:    issue = OP_A1;
      5'd7:    issue = OP_A2;
      5'd8:    issue = OP_U3_I;
      5'd9:    issue = OP_U3_Q;
      5'd11:   issue = OP_A3;
      5'd12:   issue = OP_U5_I;
      5'd13:   issue = OP_U5_Q;
      5'd15:   issue = OP_U7_I;
      5'd16:   issue = OP_U7_Q;
      default: issue = OP_NONE;
    endcase
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      step_q <= 5'd0;
    end else if (basis_load) begin
      step_q <= 5'd1;
    end else if (step_q == 5'd16) begin
      step_q <= 5'd0;
    end else if (step_q != 5'd0) begin
      step_q <= step_q + 5'd1;
    end
  end

  always @(posedge clk) begin
    if (basis_load) begin
      sample_q <= basis_sample;
    end
  end

  // --------------------------------------------------------------------------
  // Multiplier
  // --------------------------------------------------------------------------

  reg signed [17:0] a1_q;
  reg signed [17:0] a2_q;
  reg signed [17:0] a3_q;

  wire signed [17:0] x_i  = {{2{sample_q[15]}}, sample_q[15:0]};
  wire signed [17:0] x_q  = {{2{sample_q[31]}}, sample_q[31:16]};
  wire signed [17:0] xe_i = {sample_q[15:0], 2'b00};
  wire signed [17:0] xe_q = {sample_q[31:16], 2'b00};

  reg signed [17:0] first;
  reg signed [17:0] second;

  always @(*) begin
    case (issue)
      OP_SQUARE:                 first = x_i;
      OP_A1:                     first = x_q;
      OP_A2:                     first = a1_q;
      OP_A3:                     first = a2_q;
      OP_U3_I, OP_U5_I, OP_U7_I: first = xe_i;
      default:                   first = xe_q;
    endcase
  end

  always @(*) begin
    case (issue)
      OP_SQUARE:                 second = x_i;
      OP_A1:                     second = x_q;
      OP_U5_I, OP_U5_Q:          second = a2_q;
      OP_U7_I, OP_U7_Q:          second = a3_q;
      default:                   second = a1_q;
    endcase
  end

  // Order shift of the product being issued
  reg [2:0] order_shift;

  always @(*) begin
    case (issue)
      OP_U3_I, OP_U3_Q: order_shift = basis_b3;
      OP_U5_I, OP_U5_Q: order_shift = basis_b5;
      OP_U7_I, OP_U7_Q: order_shift = basis_b7;
      default:          order_shift = 3'd0;
    endcase
  end

  // Rounding: 2^(16 - b), less one where the product is negative, 2^12 for
  // x_i^2 and x_i^2 + 2^12 for a1
  wire [16:0] half_lsb      = 17'h10000 >> order_shift;
  wire        round_down    = first[17] & (issue != OP_SQUARE) & (issue != OP_A1);
  wire [16:0] round_operand = issue == OP_SQUARE ? 17'h01000
                            : round_down         ? half_lsb - 17'd1
                            : half_lsb;

  reg [3:0]  operand_op_q;
  reg [3:0]  partial_op_q;
  reg [3:0]  product_op_q;
  reg [17:0] multiplicand_q;
  reg [26:0] digits_q;
  reg [16:0] round_operand_q;
  reg [2:0]  partial_shift_q;
  reg [2:0]  product_shift_q;
  reg [35:0] product_q;

  // A new load drops the products of the sample before it.
  always @(posedge clk) begin
    if (!rst_n || basis_load) begin
      operand_op_q <= OP_NONE;
      partial_op_q <= OP_NONE;
      product_op_q <= OP_NONE;
    end else begin
      operand_op_q <= issue;
      partial_op_q <= operand_op_q;
      product_op_q <= partial_op_q;
    end
  end

  always @(posedge clk) begin
    multiplicand_q  <= first;
    digits_q        <= booth_digits(second);
    round_operand_q <= round_operand;
    partial_shift_q <= issue == OP_A1 ? 3'd3 : 3'd7 - order_shift;
  end

  // Nine Booth rows of 19 bits with the sign bit inverted, their increments
  // with the sign constant, and the rounding row
  reg [35:0] row [0:10];
  reg [18:0] selected;
  integer    digit;

  always @(*) begin
    row[9] = SIGN_ROWS;
    for (digit = 0; digit < 9; digit = digit + 1) begin
      if (digits_q[3 * digit + 1]) begin
        selected = {multiplicand_q[17], multiplicand_q};
      end else if (digits_q[3 * digit + 2]) begin
        selected = {multiplicand_q, 1'b0};
      end else begin
        selected = 19'd0;
      end
      selected   = selected ^ {19{digits_q[3 * digit]}};
      row[digit] = {17'd0, ~selected[18], selected[17:0]} << (2 * digit);
      row[9]     = row[9] | ({35'd0, digits_q[3 * digit]} << (2 * digit));
    end
    row[10] = operand_op_q == OP_A1 ? product_q : {19'd0, round_operand_q};
  end

  // Eleven rows to three in four levels of full adders
  wire [35:0] level1_sum_a   = csa_sum  (row[0], row[1], row[2]);
  wire [35:0] level1_carry_a = csa_carry(row[0], row[1], row[2]);
  wire [35:0] level1_sum_b   = csa_sum  (row[3], row[4], row[5]);
  wire [35:0] level1_carry_b = csa_carry(row[3], row[4], row[5]);
  wire [35:0] level1_sum_c   = csa_sum  (row[6], row[7], row[8]);
  wire [35:0] level1_carry_c = csa_carry(row[6], row[7], row[8]);

  wire [35:0] level2_sum_a   = csa_sum  (level1_sum_a, level1_carry_a, level1_sum_b);
  wire [35:0] level2_carry_a = csa_carry(level1_sum_a, level1_carry_a, level1_sum_b);
  wire [35:0] level2_sum_b   = csa_sum  (level1_carry_b, level1_sum_c, level1_carry_c);
  wire [35:0] level2_carry_b = csa_carry(level1_carry_b, level1_sum_c, level1_carry_c);

  wire [35:0] level3_sum_a   = csa_sum  (level2_sum_a, level2_carry_a, level2_sum_b);
  wire [35:0] level3_carry_a = csa_carry(level2_sum_a, level2_carry_a, level2_sum_b);
  wire [35:0] level3_sum_b   = csa_sum  (level2_carry_b, row[9], row[10]);
  wire [35:0] level3_carry_b = csa_carry(level2_carry_b, row[9], row[10]);

  wire [35:0] level4_sum     = csa_sum  (level3_sum_a, level3_carry_a, level3_sum_b);
  wire [35:0] level4_carry   = csa_carry(level3_sum_a, level3_carry_a, level3_sum_b);

  reg [35:0] partial_sum_q;
  reg [35:0] partial_carry_q;
  reg [35:0] partial_third_q;

  always @(posedge clk) begin
    partial_sum_q   <= level4_sum;
    partial_carry_q <= level4_carry;
    partial_third_q <= level3_carry_b;
    product_shift_q <= partial_shift_q;
  end

  // --------------------------------------------------------------------------
  // Rounding and saturation
  // --------------------------------------------------------------------------

  // The rounded product, then a shift of 10 + product_shift, 13 for a1
  wire [35:0] final_sum   = csa_sum  (partial_sum_q, partial_carry_q, partial_third_q);
  wire [35:0] final_carry = csa_carry(partial_sum_q, partial_carry_q, partial_third_q);

  always @(posedge clk) begin
    product_q <= final_sum + final_carry;
  end

  reg [2:0] narrow_shift_q;

  always @(posedge clk) begin
    narrow_shift_q <= product_shift_q;
  end

  wire signed [35:0] narrowed = $signed(product_q) >>> (5'd10 + {2'd0, narrow_shift_q});
  wire        [17:0] term     = saturate_18(narrowed);

  reg [35:0] u3_q;
  reg [35:0] u5_q;
  reg [35:0] u7_q;

  always @(posedge clk) begin
    case (product_op_q)
      OP_A1:   a1_q        <= term;
      OP_A2:   a2_q        <= term;
      OP_A3:   a3_q        <= term;
      OP_U3_I: u3_q[17:0]  <= term;
      OP_U3_Q: u3_q[35:18] <= term;
      OP_U5_I: u5_q[17:0]  <= term;
      OP_U5_Q: u5_q[35:18] <= term;
      OP_U7_I: u7_q[17:0]  <= term;
      OP_U7_Q: u7_q[35:18] <= term;
      default: ;
    endcase
  end

  always @(posedge clk) begin
    if (!rst_n || basis_load) begin
      ready_q <= 1'b0;
    end else if (product_op_q == OP_U7_Q) begin
      ready_q <= 1'b1;
    end
  end

  assign basis_ready = ready_q;

  // --------------------------------------------------------------------------
  // Tap line
  // --------------------------------------------------------------------------

  // Term j = 8q + m is order 2q + 1 at tap m. A clock gate loads all 32
  // terms on a shift, so the line needs no load mux.
  wire         tap_clk;
  reg  [35:0]  tap_q [0:31];
  wire [17:0]  u1_i      = sample_q[15:0] == 16'h8000 ? 18'h20001 : xe_i;
  wire [17:0]  u1_q      = sample_q[31:16] == 16'h8000 ? 18'h20001 : xe_q;
  wire [143:0] new_terms = {u7_q, u5_q, u3_q, u1_q, u1_i};

  dpd_clock_gate u_tap_gate (
    .clk         (clk),
    .enable      (basis_shift),
    .test_enable (scan_en),
    .gated_clk   (tap_clk)
  );

  integer order;
  integer tap;

  always @(posedge tap_clk) begin
    for (order = 0; order < 4; order = order + 1) begin
      tap_q[8 * order] <= new_terms[36 * order +: 36];
      for (tap = 1; tap < 8; tap = tap + 1) begin
        tap_q[8 * order + tap] <= tap_q[8 * order + tap - 1];
      end
    end
  end

  assign phi_data = tap_q[phi_index];

endmodule

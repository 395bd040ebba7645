// ============================================================================
// dpd_reciprocal.v: gain inverse by seed table and Newton steps
// ============================================================================

module dpd_reciprocal (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        start,
  input  wire [25:0] denominator,
  output wire [4:0]  vshift,
  output wire        result_valid,
  output wire [17:0] mantissa
);

  // --------------------------------------------------------------------------
  // Functions and seed table
  // --------------------------------------------------------------------------

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic [17:0] seed_value;
    input integer index;
    integer       quotient;
    begin
      quotient   = ((1 << 25) / (129 + 2 * index) + 1) >> 1;
      seed_value = quotient[17:0];
    end
  endfunction

  // Window of 19 bits with the leading one at bit 18
  function automatic [18:0] align_at;
    input [25:0] value;
    input integer lead_position;
    reg   [43:0] widened;
    begin
      widened  = {value, 18'd0} >> lead_position;
      align_at = widened[18:0];
    end
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // -sum of 2^(19 + 2i) over the Booth rows, which stands for their sign
  // extensions once each row's sign bit is inverted
  function automatic [34:0] sign_constant;
    input integer rows;
    integer       index;
    begin
      sign_constant = 35'd0;
      for (index = 0; index < rows; index = index + 1) begin
        sign_constant = sign_constant - (35'd1 << (19 + 2 * index));
      end
    end
  endfunction

  // Radix-4 Booth digits {two, one, negative} of an unsigned 18-bit value
  function automatic [29:0] booth_digits;
    input [17:0] value;
    reg   [20:0] padded;
    integer      digit;
    begin
      padded = {2'b00, value, 1'b0};
      for (digit = 0; digit < 10; digit = digit + 1) begin
        booth_digits[3 * digit]     = padded[2 * digit + 2];
        booth_digits[3 * digit + 1] = padded[2 * digit + 1] ^ padded[2 * digit];
        booth_digits[3 * digit + 2] = (padded[2 * digit + 2] & ~padded[2 * digit + 1] & ~padded[2 * digit])
                                    | (~padded[2 * digit + 2] & padded[2 * digit + 1] & padded[2 * digit]);
      end
    end
  endfunction

  function automatic [34:0] carry_save_sum;
    input [34:0] first;
    input [34:0] second;
    input [34:0] third;
    begin
      carry_save_sum = first ^ second ^ third;
    end
  endfunction

  function automatic [34:0] carry_save_carry;
    input [34:0] first;
    input [34:0] second;
    input [34:0] third;
    begin
      carry_save_carry = ((first & second) | (first & third) | (second & third)) << 1;
    end
  endfunction

  // The table holds the seeds as Booth digits.
  wire [29:0] seed_table [0:63];

  genvar entry;
  generate
    for (entry = 0; entry < 64; entry = entry + 1) begin : seed_rom
      assign seed_table[entry] = booth_digits(seed_value(entry));
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Normalize and seed
  // --------------------------------------------------------------------------

  reg       seed_valid_q;
  reg [7:0] newton_valid_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      seed_valid_q   <= 1'b0;
      newton_valid_q <= 8'd0;
    end else begin
      seed_valid_q   <= start;
      newton_valid_q <= {newton_valid_q[6:0], seed_valid_q};
    end
  end

  // Leading one
  // The denominator is at least 15 * 2^8, so its leading one is at bit 11
  // or above.
  wire [25:11] above;
  wire [25:11] leading;

  genvar position;
  generate
    for (position = 11; position < 26; position = position + 1) begin : leading_one
      if (position == 25) begin : top
        assign above[position] = 1'b0;
      end else begin : below_top
        assign above[position] = |denominator[25:position + 1];
      end
      assign leading[position] = position == 11 ? ~above[position] : denominator[position] & ~above[position];
    end
  endgenerate

  // Normalize
  reg [18:0] aligned;
  reg [4:0]  lead;
  integer    shift;

  always @(*) begin
    aligned = 19'd0;
    lead    = 5'd0;
    for (shift = 11; shift < 26; shift = shift + 1) begin
      aligned = aligned | ({19{leading[shift]}} & align_at(denominator, shift));
      lead    = lead | ({5{leading[shift]}} & shift[4:0]);
    end
  end

  reg [18:0] normalized_q;
  reg [4:0]  vshift_q;

  always @(posedge clk) begin
    normalized_q <= aligned;
    if (start) begin
      vshift_q <= lead - 5'd8;
    end
  end

  // Mantissa rounding and seed index
  wire [17:0] upper            = normalized_q[18:1];
  wire        round_up         = normalized_q[0] & ~&upper;
  wire [17:0] rounded_mantissa = upper + {17'd0, round_up};
  wire [5:0]  seed_index       = upper[16:11] + {5'd0, round_up & (&upper[10:0])};

  // --------------------------------------------------------------------------
  // Newton multiplier
  // --------------------------------------------------------------------------

  // Each step multiplies a fresh value by the Booth digits of one known
  // before: m y0, e2 y0, y1 m, e2 y1. A product that forms e2 is taken with
  // negated digits and 2^16 - 1 added, so its bits 34:17 are e2 = 2^18 - t
  // as they stand. A product that forms y adds 2^16.
  localparam [29:0] NEGATE    = {10{3'b001}};
  localparam [34:0] SIGN_ROWS = sign_constant(10);

  reg [17:0] mantissa_q;
  reg [17:0] estimate_q;
  reg [29:0] seed_digits_q;
  reg [17:0] multiplicand_q;
  reg [29:0] digits_q;

  wire y_step = newton_valid_q[2] | newton_valid_q[6];

  // Ten Booth rows of 20 bits with the sign bit inverted, their increments
  // with the sign constant, and the rounding, in 35 bits, since only bits
  // 34:17 are kept
  reg [34:0] row [0:11];
  reg [18:0] selected;
  integer    digit;

  always @(*) begin
    row[10] = SIGN_ROWS;
    for (digit = 0; digit < 10; digit = digit + 1) begin
      if (digits_q[3 * digit + 1]) begin
        selected = {1'b0, multiplicand_q};
      end else if (digits_q[3 * digit + 2]) begin
        selected = {multiplicand_q, 1'b0};
      end else begin
        selected = 19'd0;
      end
      row[digit] = {15'd0, ~digits_q[3 * digit], selected ^ {19{digits_q[3 * digit]}}} << (2 * digit);
      row[10]    = row[10] | ({34'd0, digits_q[3 * digit]} << (2 * digit));
    end
    row[11] = y_step ? 35'd65536 : 35'd65535;
  end

  // Twelve rows to three in four levels of full adders
  wire [34:0] level1_sum_a   = carry_save_sum  (row[0], row[1], row[2]);
  wire [34:0] level1_carry_a = carry_save_carry(row[0], row[1], row[2]);
  wire [34:0] level1_sum_b   = carry_save_sum  (row[3], row[4], row[5]);
  wire [34:0] level1_carry_b = carry_save_carry(row[3], row[4], row[5]);
  wire [34:0] level1_sum_c   = carry_save_sum  (row[6], row[7], row[8]);
  wire [34:0] level1_carry_c = carry_save_carry(row[6], row[7], row[8]);
  wire [34:0] level1_sum_d   = carry_save_sum  (row[9], row[10], row[11]);
  wire [34:0] level1_carry_d = carry_save_carry(row[9], row[10], row[11]);

  wire [34:0] level2_sum_a   = carry_save_sum  (level1_sum_a, level1_carry_a, level1_sum_b);
  wire [34:0] level2_carry_a = carry_save_carry(level1_sum_a, level1_carry_a, level1_sum_b);
  wire [34:0] level2_sum_b   = carry_save_sum  (level1_carry_b, level1_sum_c, level1_carry_c);
  wire [34:0] level2_carry_b = carry_save_carry(level1_carry_b, level1_sum_c, level1_carry_c);

  wire [34:0] level3_sum_a   = carry_save_sum  (level2_sum_a, level2_carry_a, level2_sum_b);
  wire [34:0] level3_carry_a = carry_save_carry(level2_sum_a, level2_carry_a, level2_sum_b);
  wire [34:0] level3_sum_b   = carry_save_sum  (level2_carry_b, level1_sum_d, level1_carry_d);
  wire [34:0] level3_carry_b = carry_save_carry(level2_carry_b, level1_sum_d, level1_carry_d);

  wire [34:0] level4_sum     = carry_save_sum  (level3_sum_a, level3_carry_a, level3_sum_b);
  wire [34:0] level4_carry   = carry_save_carry(level3_sum_a, level3_carry_a, level3_sum_b);

  reg [34:0] partial_sum_q;
  reg [34:0] partial_carry_q;
  reg [34:0] partial_third_q;

  always @(posedge clk) begin
    partial_sum_q   <= level4_sum;
    partial_carry_q <= level4_carry;
    partial_third_q <= level3_carry_b;
  end

  // Every mantissa keeps e2 and y below 2^18, so the step results need no
  // clamp.
  wire [34:0] final_sum     = carry_save_sum  (partial_sum_q, partial_carry_q, partial_third_q);
  wire [34:0] final_carry   = carry_save_carry(partial_sum_q, partial_carry_q, partial_third_q);
  /* verilator lint_off UNUSEDSIGNAL */
  wire [34:0] newton_sum    = final_sum + final_carry;
  /* verilator lint_on UNUSEDSIGNAL */
  wire [17:0] newton_result = newton_sum[34:17];

  always @(posedge clk) begin
    if (seed_valid_q) begin
      mantissa_q     <= rounded_mantissa;
      multiplicand_q <= rounded_mantissa;
      seed_digits_q  <= seed_table[seed_index];
      digits_q       <= seed_table[seed_index] ^ NEGATE;
    end

    if (newton_valid_q[1]) begin
      multiplicand_q <= newton_result;
      digits_q       <= seed_digits_q;
    end

    if (newton_valid_q[3]) begin
      multiplicand_q <= newton_result;
      estimate_q     <= newton_result;
      digits_q       <= booth_digits(mantissa_q) ^ NEGATE;
    end

    if (newton_valid_q[5]) begin
      multiplicand_q <= newton_result;
      digits_q       <= booth_digits(estimate_q);
    end
  end

  // Result
  assign vshift       = vshift_q;
  assign result_valid = newton_valid_q[7];
  assign mantissa     = newton_result;

endmodule

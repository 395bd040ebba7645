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

  // Seed table
  function [17:0] seed_value;
    input integer index;
    integer       quotient;
    begin
      quotient   = ((1 << 25) / (129 + 2 * index) + 1) >> 1;
      seed_value = quotient[17:0];
    end
  endfunction

  // Window of 19 bits with the leading one at bit 18
  function [18:0] align_at;
    input [25:0] value;
    input integer lead_position;
    reg   [43:0] widened;
    begin
      widened  = {value, 18'd0} >> lead_position;
      align_at = widened[18:0];
    end
  endfunction

  wire [17:0] seed_table [0:63];

  genvar entry;
  generate
    for (entry = 0; entry < 64; entry = entry + 1) begin : seed_rom
      assign seed_table[entry] = seed_value(entry);
    end
  endgenerate

  // Control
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
  wire [17:0] upper      = normalized_q[18:1];
  wire        round_up   = normalized_q[0] & ~&upper;
  wire [18:0] negated_m  = {1'b1, ~upper} + {18'd0, ~round_up};
  wire [5:0]  seed_index = upper[16:11] + {5'd0, round_up & (&upper[10:0])};

  // Newton multiplier
  reg signed [18:0] operand_a_q;
  reg        [17:0] operand_b_q;
  reg signed [18:0] negated_m_q;
  reg        [17:0] estimate_q;
  reg signed [27:0] low_q;
  reg signed [27:0] high_q;

  // The first product of a step is taken from -m with 2^16 - 1 added, so its
  // bits 34:17 are e2 = 2^18 - t as they stand. The second adds 2^16 to
  // round y.
  wire               y_step   = newton_valid_q[2] | newton_valid_q[6];
  wire signed [27:0] rounding = y_step ? 28'sd65536 : 28'sd65535;

  always @(posedge clk) begin
    low_q  <= operand_a_q * $signed({1'b0, operand_b_q[8:0]}) + rounding;
    high_q <= operand_a_q * $signed({1'b0, operand_b_q[17:9]});
  end

  // Every mantissa keeps e2 and y below 2^18, so the step results need no
  // clamp.
  wire signed [36:0] newton_sum    = {{9{low_q[27]}}, low_q} + {high_q, 9'd0};
  wire        [17:0] newton_result = newton_sum[34:17];

  always @(posedge clk) begin
    if (seed_valid_q) begin
      negated_m_q <= $signed(negated_m);
      operand_a_q <= $signed(negated_m);
      operand_b_q <= seed_table[seed_index];
      estimate_q  <= seed_table[seed_index];
    end

    if (newton_valid_q[1] | newton_valid_q[5]) begin
      operand_a_q <= $signed({1'b0, estimate_q});
      operand_b_q <= newton_result;
    end

    if (newton_valid_q[3]) begin
      operand_a_q <= negated_m_q;
      operand_b_q <= newton_result;
      estimate_q  <= newton_result;
    end
  end

  // Result
  assign vshift       = vshift_q;
  assign result_valid = newton_valid_q[7];
  assign mantissa     = newton_result;

endmodule

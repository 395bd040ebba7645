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

  function [17:0] saturate_18;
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

  // Each product is ready five cycles after issue, so the products that
  // need a1, a2 or a3 wait for it.
  reg [4:0]  step_q;
  reg [31:0] sample_q;
  reg        ready_q;
  reg [3:0]  issue;

  always @(*) begin
    case (step_q)
      5'd1:    issue = OP_SQUARE;
      5'd2:    issue = OP_A1;
      5'd7:    issue = OP_A2;
      5'd8:    issue = OP_U3_I;
      5'd9:    issue = OP_U3_Q;
      5'd12:   issue = OP_A3;
      5'd13:   issue = OP_U5_I;
      5'd14:   issue = OP_U5_Q;
      5'd17:   issue = OP_U7_I;
      5'd18:   issue = OP_U7_Q;
      default: issue = OP_NONE;
    endcase
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      step_q <= 5'd0;
    end else if (basis_load) begin
      step_q <= 5'd1;
    end else if (step_q == 5'd18) begin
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

  reg [3:0]         operand_op_q;
  reg [3:0]         partial_op_q;
  reg [3:0]         product_op_q;
  reg [3:0]         round_op_q;
  reg signed [17:0] multiplicand_q;
  reg signed [17:0] multiplier_q;
  reg signed [27:0] low_q;
  reg signed [26:0] high_q;
  reg signed [35:0] product_q;
  reg signed [35:0] rounded_q;

  // A new load drops the products of the sample before it.
  always @(posedge clk) begin
    if (!rst_n || basis_load) begin
      operand_op_q <= OP_NONE;
      partial_op_q <= OP_NONE;
      product_op_q <= OP_NONE;
      round_op_q   <= OP_NONE;
    end else begin
      operand_op_q <= issue;
      partial_op_q <= operand_op_q;
      product_op_q <= partial_op_q;
      round_op_q   <= product_op_q;
    end
  end

  always @(posedge clk) begin
    multiplicand_q <= first;
    multiplier_q   <= second;
    low_q          <= multiplicand_q * $signed({1'b0, multiplier_q[8:0]});
    high_q         <= multiplicand_q * $signed(multiplier_q[17:9]);
    product_q      <= {{8{low_q[27]}}, low_q} + {high_q, 9'd0};
  end

  // --------------------------------------------------------------------------
  // Rounding and saturation
  // --------------------------------------------------------------------------

  // Order shift and rounding constants, set up a stage ahead
  reg [2:0] order_shift;

  always @(*) begin
    case (partial_op_q)
      OP_U3_I, OP_U3_Q: order_shift = basis_b3;
      OP_U5_I, OP_U5_Q: order_shift = basis_b5;
      OP_U7_I, OP_U7_Q: order_shift = basis_b7;
      default:          order_shift = 3'd0;
    endcase
  end

  reg [16:0] round_mask_q;
  reg [2:0]  order_shift_product_q;
  reg [2:0]  narrow_shift_q;

  always @(posedge clk) begin
    order_shift_product_q <= order_shift;
    if (partial_op_q == OP_SQUARE) begin
      round_mask_q <= 17'h00FFF;
    end else begin
      round_mask_q <= 17'h0FFFF >> order_shift;
    end
  end

  // Half an LSB less one, plus one unless the product is negative. The
  // rounding register keeps x_i^2 + 2^12 for the next product.
  wire               sum_squares = product_op_q == OP_A1;
  wire signed [35:0] round_add   = sum_squares ? rounded_q : $signed({19'd0, round_mask_q});
  wire signed [35:0] round_carry = $signed({35'd0, ~sum_squares & ~product_q[35]});

  always @(posedge clk) begin
    rounded_q      <= product_q + round_add + round_carry;
    narrow_shift_q <= sum_squares ? 3'd3 : 3'd7 - order_shift_product_q;
  end

  // Shift of 10 + narrow_shift, 13 for a1
  wire signed [35:0] narrowed = rounded_q >>> (5'd10 + {2'd0, narrow_shift_q});
  wire        [17:0] term     = saturate_18(narrowed);

  reg [35:0] u3_q;
  reg [35:0] u5_q;
  reg [35:0] u7_q;

  always @(posedge clk) begin
    case (round_op_q)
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
    end else if (round_op_q == OP_U7_Q) begin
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

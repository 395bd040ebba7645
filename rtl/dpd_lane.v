// ============================================================================
// dpd_lane.v: covariance lane, product sums and downdate
// ============================================================================

module dpd_lane (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire [2:0]  lane_index,
  input  wire        seq_lane_enable,
  input  wire        seq_p1_valid,
  input  wire        seq_p2_valid,
  input  wire        seq_init_valid,
  input  wire [1:0]  seq_group,
  input  wire [4:0]  seq_col,
  input  wire [3:0]  seq_s,
  input  wire [15:0] seq_p0,
  input  wire [35:0] bcast_q,
  input  wire        v_valid,
  input  wire [17:0] v_mant,
  input  wire [4:0]  v_tshift,
  input  wire [4:0]  v_hshift,
  input  wire        v_limit,
  output wire        lane_limit,
  output wire        lane_row_valid,
  output wire [35:0] lane_g,
  output wire [36:0] lane_alpha
);

  // Sign corrections of the Booth rows, modulo 2^42
  localparam [41:0] TWO_PRODUCT_CONSTANT = 42'h3F555580000;
  localparam [41:0] SCALE_CONSTANT       = 42'h3EAAAAC0000;

  // ==========================================================================
  // Narrowing functions
  // ==========================================================================

  function automatic [17:0] saturate_18;
    input [27:0] value;
    begin
      if ($signed(value) > 28'sd131071) begin
        saturate_18 = 18'h1FFFF;
      end else if ($signed(value) < -28'sd131071) begin
        saturate_18 = 18'h20001;
      end else begin
        saturate_18 = value[17:0];
      end
    end
  endfunction

  // sat(x, 32) of a forgetting-step result
  function automatic [31:0] saturate_32;
    input [37:0] value;
    begin
      if (!value[37] && (|value[36:31])) begin
        saturate_32 = 32'h7FFFFFFF;
      end else if (value[37] && (~(&value[36:31]) || ~(|value[30:0]))) begin
        saturate_32 = 32'h80000001;
      end else begin
        saturate_32 = value[31:0];
      end
    end
  endfunction

  // rs(x, 14, 18) of a covariance half: floor, then one up where the
  // dropped bits are over half, or exactly half and x is positive
  function automatic [17:0] narrow_entry;
    input [31:0] value;
    reg          up;
    begin
      up           = value[13] & (~value[31] | (|value[12:0]));
      narrow_entry = saturate_18({{10{value[31]}}, value[31:14]} + {27'd0, up});
    end
  endfunction

  // rs(x, 15, 18) of a product sum
  function automatic [17:0] narrow_sum;
    input [41:0] value;
    reg          up;
    begin
      up         = value[14] & (~value[41] | (|value[13:0]));
      narrow_sum = saturate_18({value[41], value[41:15]} + {27'd0, up});
    end
  endfunction

  // ==========================================================================
  // Multiplier functions
  // ==========================================================================

  // Radix-4 Booth digits of an 18-bit signed multiplier, {negative, two, one}
  function automatic [26:0] booth_digits;
    input [17:0] multiplier;
    reg   [18:0] bits;
    integer      digit;
    begin
      bits = {multiplier, 1'b0};
      for (digit = 0; digit < 9; digit = digit + 1) begin
        booth_digits[3 * digit]     = bits[2 * digit + 1] ^ bits[2 * digit];
        booth_digits[3 * digit + 1] = (bits[2 * digit + 2] & ~bits[2 * digit + 1] & ~bits[2 * digit])
                                    | (~bits[2 * digit + 2] & bits[2 * digit + 1] & bits[2 * digit]);
        booth_digits[3 * digit + 2] = bits[2 * digit + 2];
      end
    end
  endfunction

  // Digit times an 18-bit signed multiplicand as 19 bits with the sign bit
  // inverted; the product's constant takes back the sign extension.
  function automatic [18:0] booth_row;
    input [17:0] multiplicand;
    input [2:0]  digit;
    reg   [18:0] magnitude;
    reg   [18:0] row;
    begin
      magnitude = ({19{digit[0]}} & {multiplicand[17], multiplicand})
                | ({19{digit[1]}} & {multiplicand, 1'b0});
      row       = magnitude ^ {19{digit[2]}};
      booth_row = {~row[18], row[17:0]};
    end
  endfunction

  // Full adders on three rows; the carries move up one bit
  function automatic [83:0] add_rows;
    input [41:0] first;
    input [41:0] second;
    input [41:0] third;
    reg   [40:0] carry;
    begin
      carry    = (first[40:0] & second[40:0]) | (first[40:0] & third[40:0]) | (second[40:0] & third[40:0]);
      add_rows = {carry, 1'b0, first ^ second ^ third};
    end
  endfunction

  // One level of full adders over the first count rows: each group of three
  // becomes two, and the rows left over move down behind them.
  function automatic [1007:0] add_level;
    input [1007:0] rows;
    input integer  count;
    integer        group;
    integer        rest;
    begin
      add_level = 1008'd0;
      for (group = 0; group < 8; group = group + 1) begin
        if (3 * group + 2 < count) begin
          add_level[84 * group +: 84] = add_rows(rows[126 * group +: 42],
                                                 rows[126 * group + 42 +: 42],
                                                 rows[126 * group + 84 +: 42]);
        end
      end
      for (rest = 0; rest < 2; rest = rest + 1) begin
        if (rest < count % 3) begin
          add_level[42 * (2 * (count / 3) + rest) +: 42] = rows[42 * (3 * (count / 3) + rest) +: 42];
        end
      end
    end
  endfunction

  // ==========================================================================
  // Row mapping
  // ==========================================================================

  // A slot is {row group j, column c}, which is also its bank address. The
  // lane's row in group j is 8j + l.
  function automatic [4:0] row_of;
    input [1:0] group;
    begin
      row_of = {group, lane_index};
    end
  endfunction

  // ==========================================================================
  // Clock gate and bank
  // ==========================================================================

  wire gated_clk;

  dpd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (seq_lane_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  reg         bank_rd_en_q;
  reg  [6:0]  bank_rd_addr_q;
  reg  [63:0] bank_rd_data_q;
  reg         bank_wr_en_q;
  reg  [6:0]  bank_wr_addr_q;
  reg  [63:0] bank_wr_data_q;
  wire [63:0] bank_rd_word;

  // The bank's port clocks lead the lane's, so their gates take the enable
  // registers themselves and no logic after them.
  dpd_covariance_bank u_bank (
    .clk             (clk),
    .test_enable     (scan_en),
    .rd_clock_enable (bank_rd_en_q),
    .rd_en           (bank_rd_en_q),
    .rd_addr         (bank_rd_addr_q),
    .rd_data         (bank_rd_word),
    .wr_clock_enable (bank_wr_en_q),
    .wr_en           (bank_wr_en_q),
    .wr_addr         (bank_wr_addr_q),
    .wr_data         (bank_wr_data_q)
  );

  // ==========================================================================
  // Slot stages
  // ==========================================================================

  // Stage k holds the slot of cycle t during cycle t + k. A cancel drops the
  // pass-two slots in flight, none of which has reached the bank yet.
  reg [9:1]  stage_p1_q;
  reg [13:1] stage_p2_q;
  reg [13:1] stage_init_q;
  reg [6:0]  stage_address_q [1:13];
  reg [3:0]  slot_s_q;
  reg [3:0]  stage_s_q       [2:12];  // 12 - s, from 0 to 8

  integer stage;

  always @(posedge gated_clk) begin
    if (!rst_n) begin
      stage_p1_q   <= 9'd0;
      stage_p2_q   <= 13'd0;
      stage_init_q <= 13'd0;
    end else begin
      stage_p1_q   <= {stage_p1_q[8:1], seq_p1_valid};
      stage_init_q <= {stage_init_q[12:1], seq_init_valid};
      stage_p2_q   <= {stage_p2_q[12:1], seq_p2_valid};
    end
  end

  always @(posedge gated_clk) begin
    stage_address_q[1] <= {seq_group, seq_col};
    slot_s_q           <= seq_s;
    stage_s_q[2]       <= 4'd12 - slot_s_q;
    for (stage = 2; stage <= 13; stage = stage + 1) begin
      stage_address_q[stage] <= stage_address_q[stage - 1];
    end
    for (stage = 3; stage <= 12; stage = stage + 1) begin
      stage_s_q[stage] <= stage_s_q[stage - 1];
    end
  end

  // Column tests
  wire diagonal_3   = stage_address_q[3][4:0] == row_of(stage_address_q[3][6:5]);
  wire own_column_4 = stage_address_q[4][4:0] == row_of(stage_address_q[4][6:5]);
  wire diagonal_13  = stage_address_q[13][4:0] == row_of(stage_address_q[13][6:5]);
  wire first_column = stage_address_q[5][4:0] == 5'd0;
  wire row_end_6    = stage_p1_q[6] & (stage_address_q[6][4:0] == 5'd31);
  wire row_end_9    = stage_p1_q[9] & (stage_address_q[9][4:0] == 5'd31);

  // ==========================================================================
  // Update scale and restart value
  // ==========================================================================

  // y is kept as Booth digits of its 18-bit pattern plus a top row for bit 17.
  // hshift is first used in stage 6 of a pass-two slot, so v_valid must come
  // by stage 5 of the first one.
  reg [26:0] v_digits_q;
  reg        v_top_q;
  reg [4:0]  v_tshift_q;
  reg [4:0]  v_hshift_q;
  reg        v_limit_q;
  reg [15:0] init_p0_q;

  always @(posedge gated_clk) begin
    if (v_valid) begin
      v_digits_q <= booth_digits(v_mant);
      v_top_q    <= v_mant[17];
      v_tshift_q <= v_tshift;
      v_hshift_q <= v_hshift;
      v_limit_q  <= v_limit;
    end
    if (seq_init_valid) begin
      init_p0_q <= seq_p0;
    end
  end

  // ==========================================================================
  // Bank port
  // ==========================================================================

  // A pass-one slot reads in the next cycle, a pass-two slot eight cycles
  // later, so that its entry reaches the subtractor with its product.
  wire [6:0] read_slot   = seq_p1_valid ? {seq_group, seq_col} : stage_address_q[8];
  wire       read_valid  = seq_p1_valid | stage_p2_q[8];
  wire       write_valid = stage_p2_q[13] | stage_init_q[13];

  always @(posedge gated_clk) begin
    if (!rst_n) begin
      bank_rd_en_q <= 1'b0;
      bank_wr_en_q <= 1'b0;
    end else begin
      bank_rd_en_q <= read_valid;
      bank_wr_en_q <= write_valid;
    end
  end

  always @(posedge gated_clk) begin
    bank_rd_addr_q <= read_slot;
    bank_rd_data_q <= bank_rd_word;
    bank_wr_addr_q <= stage_address_q[13];
  end

  // ==========================================================================
  // Covariance limit, stage 3
  // ==========================================================================

  // A diagonal entry at 2^30 or above limits the update; the flag restarts
  // with the first slot of each pass one.
  reg limit_q;

  wire first_slot_3 = stage_p1_q[3] & (stage_address_q[3] == 7'd0);
  wire limit_seen_3 = stage_p1_q[3] & diagonal_3 & (bank_rd_data_q[31:30] == 2'b01);

  always @(posedge gated_clk) begin
    if (!rst_n) begin
      limit_q <= 1'b0;
    end else if (stage_p1_q[3]) begin
      limit_q <= (limit_q & ~first_slot_3) | limit_seen_3;
    end
  end

  assign lane_limit = limit_q;

  // ==========================================================================
  // Complex product, stages 2 to 4
  // ==========================================================================

  // Pass one multiplies q by phi[c], pass two g[r] by conj(g[c]). The
  // broadcast operand is Booth coded in the stage that only delays it.
  reg  [35:0] pipe_bcast_q;
  reg  [53:0] pipe_operand_q;
  reg  [35:0] pipe_entry_q;
  reg  [53:0] pipe_phi_row_q;
  reg  [35:0] pipe_row_g_q [0:3];

  wire [17:0] entry_real   = narrow_entry(bank_rd_data_q[31:0]);
  wire [17:0] entry_imag   = narrow_entry(bank_rd_data_q[63:32]);
  wire [53:0] bcast_digits = {booth_digits(pipe_bcast_q[35:18]), booth_digits(pipe_bcast_q[17:0])};

  always @(posedge gated_clk) begin
    pipe_bcast_q   <= bcast_q;
    pipe_operand_q <= bcast_digits;
    if (stage_p1_q[3]) begin
      pipe_entry_q <= {entry_imag, entry_real};
    end else begin
      pipe_entry_q <= pipe_row_g_q[stage_address_q[3][6:5]];
    end
  end

  // phi[r] from the coded operand
  always @(posedge gated_clk) begin
    if (stage_p1_q[4] & own_column_4) begin
      pipe_phi_row_q <= pipe_operand_q;
    end
  end

  // Rows of A_i B_i - A_q B_q and of A_i B_q + A_q B_i. The one that a
  // negative digit adds goes into the free bits under the next row of its
  // product, and for the last digits into the constant row.
  reg  [1007:0] complex_real_rows;
  reg  [1007:0] complex_imag_rows;
  reg  [2:0]    digit_real;
  reg  [2:0]    digit_imag;
  reg  [2:0]    digit_minus;
  reg           last_real;
  reg           last_imag;
  reg           last_minus;
  integer       digit;

  always @* begin
    complex_real_rows = 1008'd0;
    complex_imag_rows = 1008'd0;
    last_real         = 1'b0;
    last_imag         = 1'b0;
    last_minus        = 1'b0;
    for (digit = 0; digit < 9; digit = digit + 1) begin
      digit_real  = pipe_operand_q[3 * digit +: 3];
      digit_imag  = pipe_operand_q[27 + 3 * digit +: 3];
      digit_minus = {~digit_imag[2], digit_imag[1:0]};
      complex_real_rows[42 * digit +: 42]       = ({23'd0, booth_row(pipe_entry_q[17:0], digit_real)} << (2 * digit))
                                                | (({41'd0, last_real} << (2 * digit)) >> 2);
      complex_real_rows[42 * (9 + digit) +: 42] = ({23'd0, booth_row(pipe_entry_q[35:18], digit_minus)} << (2 * digit))
                                                | (({41'd0, last_minus} << (2 * digit)) >> 2);
      complex_imag_rows[42 * digit +: 42]       = ({23'd0, booth_row(pipe_entry_q[17:0], digit_imag)} << (2 * digit))
                                                | (({41'd0, last_imag} << (2 * digit)) >> 2);
      complex_imag_rows[42 * (9 + digit) +: 42] = ({23'd0, booth_row(pipe_entry_q[35:18], digit_real)} << (2 * digit))
                                                | (({41'd0, last_real} << (2 * digit)) >> 2);
      last_real  = digit_real[2];
      last_imag  = digit_imag[2];
      last_minus = digit_minus[2];
    end
    complex_real_rows[42 * 18 +: 42] = TWO_PRODUCT_CONSTANT
                                     | {24'd0, last_real & last_minus, last_real ^ last_minus, 16'd0};
    complex_imag_rows[42 * 18 +: 42] = TWO_PRODUCT_CONSTANT
                                     | {24'd0, last_imag & last_real, last_imag ^ last_real, 16'd0};
  end

  // Four levels of full adders leave four rows of each sum
  reg  [167:0] pipe_real_rows_q;
  reg  [167:0] pipe_imag_rows_q;

  /* verilator lint_off UNUSEDSIGNAL */
  wire [1007:0] complex_real_level = add_level(add_level(add_level(add_level(complex_real_rows, 19), 13), 9), 6);
  wire [1007:0] complex_imag_level = add_level(add_level(add_level(add_level(complex_imag_rows, 19), 13), 9), 6);
  /* verilator lint_on UNUSEDSIGNAL */

  always @(posedge gated_clk) begin
    pipe_real_rows_q <= complex_real_level[167:0];
    pipe_imag_rows_q <= complex_imag_level[167:0];
  end

  // ==========================================================================
  // Accumulator, stage 5
  // ==========================================================================

  // Pass one sums G[r] over the row; pass two takes h of one entry.
  reg  [41:0] acc_real_q;
  reg  [41:0] acc_imag_q;

  wire        acc_keep      = stage_p1_q[5] & ~first_column;
  wire [41:0] acc_real_base = acc_keep ? acc_real_q : 42'd0;
  wire [41:0] acc_imag_base = acc_keep ? acc_imag_q : 42'd0;

  always @(posedge gated_clk) begin
    if (stage_p1_q[5] | stage_p2_q[5]) begin
      acc_real_q <= acc_real_base
                  + pipe_real_rows_q[41:0] + pipe_real_rows_q[83:42]
                  + pipe_real_rows_q[125:84] + pipe_real_rows_q[167:126];
      acc_imag_q <= acc_imag_base
                  + pipe_imag_rows_q[41:0] + pipe_imag_rows_q[83:42]
                  + pipe_imag_rows_q[125:84] + pipe_imag_rows_q[167:126];
    end
  end

  // ==========================================================================
  // Pass one: g = rs(G, 15, 18), stage 6
  // ==========================================================================

  wire [17:0] g_real = narrow_sum(acc_real_q);
  wire [17:0] g_imag = narrow_sum(acc_imag_q);

  always @(posedge gated_clk) begin
    if (row_end_6) begin
      pipe_row_g_q[stage_address_q[6][6:5]] <= {g_imag, g_real};
    end
  end

  // ==========================================================================
  // Pass two: hn = rs(h, hshift, 18), stages 6 and 7
  // ==========================================================================

  wire [36:0] h_real = acc_real_q[36:0];
  wire [36:0] h_imag = acc_imag_q[36:0];

  // Masks of the bits under the shift, and of the bits that must match the
  // sign for h / 2^hshift to fit 20 bits
  wire [36:0] hshift_below = ~({37{1'b1}} << v_hshift_q);
  wire [36:0] hshift_half  = hshift_below & ~(hshift_below >> 1);
  wire [36:0] hshift_high  = {~hshift_below[17:0], 19'd0};

  // hshift is at most 20, so the sign-extended h holds every selected bit
  wire [56:0] h_real_wide   = {{20{h_real[36]}}, h_real};
  wire [56:0] h_imag_wide   = {{20{h_imag[36]}}, h_imag};
  wire [19:0] h_real_floor  = h_real_wide[{1'b0, v_hshift_q} +: 20];
  wire [19:0] h_imag_floor  = h_imag_wide[{1'b0, v_hshift_q} +: 20];
  wire        h_real_sticky = |(h_real & (hshift_below >> 1));
  wire        h_imag_sticky = |(h_imag & (hshift_below >> 1));
  wire        h_real_up     = |(h_real & hshift_half) & (~h_real[36] | h_real_sticky);
  wire        h_imag_up     = |(h_imag & hshift_half) & (~h_imag[36] | h_imag_sticky);
  wire        h_real_fits   = ~|((h_real ^ {37{h_real[36]}}) & hshift_high);
  wire        h_imag_fits   = ~|((h_imag ^ {37{h_imag[36]}}) & hshift_high);

  reg  [19:0] pipe_hn_real_q;
  reg  [19:0] pipe_hn_imag_q;
  reg         pipe_hn_real_up_q;
  reg         pipe_hn_imag_up_q;
  reg         pipe_hn_real_fits_q;
  reg         pipe_hn_imag_fits_q;
  reg         pipe_hn_real_sign_q;
  reg         pipe_hn_imag_sign_q;

  always @(posedge gated_clk) begin
    pipe_hn_real_q      <= h_real_floor;
    pipe_hn_imag_q      <= h_imag_floor;
    pipe_hn_real_up_q   <= h_real_up;
    pipe_hn_imag_up_q   <= h_imag_up;
    pipe_hn_real_fits_q <= h_real_fits;
    pipe_hn_imag_fits_q <= h_imag_fits;
    pipe_hn_real_sign_q <= h_real[36];
    pipe_hn_imag_sign_q <= h_imag[36];
  end

  wire [17:0] hn_real_rounded = saturate_18({{8{pipe_hn_real_q[19]}}, pipe_hn_real_q} + {27'd0, pipe_hn_real_up_q});
  wire [17:0] hn_imag_rounded = saturate_18({{8{pipe_hn_imag_q[19]}}, pipe_hn_imag_q} + {27'd0, pipe_hn_imag_up_q});
  wire [17:0] hn_real_limit   = pipe_hn_real_sign_q ? 18'h20001 : 18'h1FFFF;
  wire [17:0] hn_imag_limit   = pipe_hn_imag_sign_q ? 18'h20001 : 18'h1FFFF;
  wire [17:0] hn_real         = pipe_hn_real_fits_q ? hn_real_rounded : hn_real_limit;
  wire [17:0] hn_imag         = pipe_hn_imag_fits_q ? hn_imag_rounded : hn_imag_limit;

  // ==========================================================================
  // Scale product, stages 6 to 9, and the quadratic-form term
  // ==========================================================================

  // Pass one: g[r] times phi[r] for the quadratic form, with g loaded at
  // stage 6 and phi[r] held as Booth digits. Pass two: hn times y.
  reg  [35:0] pipe_scale_left_q;
  reg  [53:0] pipe_scale_right_q;
  reg         pipe_scale_top_q;

  always @(posedge gated_clk) begin
    if (stage_p2_q[7]) begin
      pipe_scale_left_q  <= {hn_imag, hn_real};
      pipe_scale_right_q <= {v_digits_q, v_digits_q};
      pipe_scale_top_q   <= v_top_q;
    end else if (row_end_6) begin
      pipe_scale_left_q  <= {g_imag, g_real};
      pipe_scale_right_q <= pipe_phi_row_q;
      pipe_scale_top_q   <= 1'b0;
    end
  end

  // Rows of each product: nine Booth rows and a tenth row for the
  // multiplicand times 2^18 where y has bit 17 set
  reg  [1007:0] scale_real_rows;
  reg  [1007:0] scale_imag_rows;
  reg           last_scale_real;
  reg           last_scale_imag;

  always @* begin
    scale_real_rows = 1008'd0;
    scale_imag_rows = 1008'd0;
    last_scale_real = 1'b0;
    last_scale_imag = 1'b0;
    for (digit = 0; digit < 9; digit = digit + 1) begin
      scale_real_rows[42 * digit +: 42] = ({23'd0, booth_row(pipe_scale_left_q[17:0], pipe_scale_right_q[3 * digit +: 3])} << (2 * digit))
                                        | (({41'd0, last_scale_real} << (2 * digit)) >> 2);
      scale_imag_rows[42 * digit +: 42] = ({23'd0, booth_row(pipe_scale_left_q[35:18], pipe_scale_right_q[27 + 3 * digit +: 3])} << (2 * digit))
                                        | (({41'd0, last_scale_imag} << (2 * digit)) >> 2);
      last_scale_real = pipe_scale_right_q[3 * digit + 2];
      last_scale_imag = pipe_scale_right_q[27 + 3 * digit + 2];
    end
    scale_real_rows[42 * 9 +: 42]  = {5'd0, booth_row(pipe_scale_left_q[17:0], {2'b00, pipe_scale_top_q}), 18'd0}
                                   | {25'd0, last_scale_real, 16'd0};
    scale_imag_rows[42 * 9 +: 42]  = {5'd0, booth_row(pipe_scale_left_q[35:18], {2'b00, pipe_scale_top_q}), 18'd0}
                                   | {25'd0, last_scale_imag, 16'd0};
    scale_real_rows[42 * 10 +: 42] = SCALE_CONSTANT;
    scale_imag_rows[42 * 10 +: 42] = SCALE_CONSTANT;
  end

  // Four levels of full adders leave three rows of each product, of which
  // only the low 36 bits are needed
  /* verilator lint_off UNUSEDSIGNAL */
  wire [1007:0] scale_real_level = add_level(add_level(add_level(add_level(scale_real_rows, 11), 8), 6), 4);
  wire [1007:0] scale_imag_level = add_level(add_level(add_level(add_level(scale_imag_rows, 11), 8), 6), 4);
  /* verilator lint_on UNUSEDSIGNAL */

  reg  [107:0] pipe_scale_real_rows_q;
  reg  [107:0] pipe_scale_imag_rows_q;

  always @(posedge gated_clk) begin
    pipe_scale_real_rows_q <= {scale_real_level[119:84], scale_real_level[77:42], scale_real_level[35:0]};
    pipe_scale_imag_rows_q <= {scale_imag_level[119:84], scale_imag_level[77:42], scale_imag_level[35:0]};
  end

  wire [35:0] scale_real = pipe_scale_real_rows_q[35:0] + pipe_scale_real_rows_q[71:36] + pipe_scale_real_rows_q[107:72];
  wire [35:0] scale_imag = pipe_scale_imag_rows_q[35:0] + pipe_scale_imag_rows_q[71:36] + pipe_scale_imag_rows_q[107:72];

  reg  [35:0] pipe_scaled_real_q;
  reg  [35:0] pipe_scaled_imag_q;

  // The quadratic-form term adds the two products one stage later
  wire [36:0] quadratic_term = {pipe_scaled_real_q[35], pipe_scaled_real_q}
                             + {pipe_scaled_imag_q[35], pipe_scaled_imag_q};

  reg  [36:0] lane_alpha_q;
  reg         lane_row_valid_q;

  always @(posedge gated_clk) begin
    pipe_scaled_real_q <= scale_real;
    pipe_scaled_imag_q <= scale_imag;
    if (row_end_9) begin
      lane_alpha_q <= quadratic_term;
    end
  end

  always @(posedge gated_clk) begin
    if (!rst_n) begin
      lane_row_valid_q <= 1'b0;
    end else begin
      lane_row_valid_q <= row_end_9;
    end
  end

  assign lane_row_valid = lane_row_valid_q;
  assign lane_g         = pipe_scale_left_q;
  assign lane_alpha     = lane_alpha_q;

  // ==========================================================================
  // Pass two: u = rnd(y hn, T), stage 10
  // ==========================================================================

  wire [35:0] tshift_below = ~({36{1'b1}} << v_tshift_q);
  wire [35:0] tshift_half  = tshift_below & ~(tshift_below >> 1);

  wire [35:0] u_real_floor  = $signed(pipe_scaled_real_q) >>> v_tshift_q;
  wire [35:0] u_imag_floor  = $signed(pipe_scaled_imag_q) >>> v_tshift_q;
  wire        u_real_sticky = |(pipe_scaled_real_q & (tshift_below >> 1));
  wire        u_imag_sticky = |(pipe_scaled_imag_q & (tshift_below >> 1));
  wire        u_real_up     = |(pipe_scaled_real_q & tshift_half) & (~pipe_scaled_real_q[35] | u_real_sticky);
  wire        u_imag_up     = |(pipe_scaled_imag_q & tshift_half) & (~pipe_scaled_imag_q[35] | u_imag_sticky);

  reg  [35:0] pipe_u_real_q;
  reg  [35:0] pipe_u_imag_q;
  reg         pipe_u_real_up_q;
  reg         pipe_u_imag_up_q;

  always @(posedge gated_clk) begin
    pipe_u_real_q    <= u_real_floor;
    pipe_u_imag_q    <= u_imag_floor;
    pipe_u_real_up_q <= u_real_up;
    pipe_u_imag_up_q <= u_imag_up;
  end

  // ==========================================================================
  // Pass two: Q - u, stage 11
  // ==========================================================================

  // The rounding increment of u enters as the carry of the subtraction
  wire [36:0] difference_real = {{5{bank_rd_data_q[31]}}, bank_rd_data_q[31:0]}
                              + ~{pipe_u_real_q[35], pipe_u_real_q}
                              + {36'd0, ~pipe_u_real_up_q};
  wire [36:0] difference_imag = {{5{bank_rd_data_q[63]}}, bank_rd_data_q[63:32]}
                              + ~{pipe_u_imag_q[35], pipe_u_imag_q}
                              + {36'd0, ~pipe_u_imag_up_q};

  reg  [36:0] pipe_difference_real_q;
  reg  [36:0] pipe_difference_imag_q;

  always @(posedge gated_clk) begin
    pipe_difference_real_q <= difference_real;
    pipe_difference_imag_q <= difference_imag;
  end

  // ==========================================================================
  // Pass two: f = D + rnd(D, s), stage 12
  // ==========================================================================

  // f = floor((D 2^12 + D 2^(12-s) + 2^11 - [D < 0] 2^(12-s)) / 2^12). The
  // bias fills only the low twelve bits, where it leaves a single carry. A
  // limited update adds nothing, which the zero shifted term gives.
  wire [3:0]  forget_shift = stage_s_q[12];
  wire [11:0] forget_step  = 12'd1 << forget_shift;

  wire [11:0] forget_real_bias = 12'h800 - (pipe_difference_real_q[36] ? forget_step : 12'd0);
  wire [11:0] forget_imag_bias = 12'h800 - (pipe_difference_imag_q[36] ? forget_step : 12'd0);

  wire [49:0] forget_real_shifted = v_limit_q ? 50'd0 : {{13{pipe_difference_real_q[36]}}, pipe_difference_real_q} << forget_shift;
  wire [49:0] forget_imag_shifted = v_limit_q ? 50'd0 : {{13{pipe_difference_imag_q[36]}}, pipe_difference_imag_q} << forget_shift;

  wire        forget_real_carry = ({1'b0, forget_real_shifted[11:0]} + {1'b0, forget_real_bias}) > 13'h0FFF;
  wire        forget_imag_carry = ({1'b0, forget_imag_shifted[11:0]} + {1'b0, forget_imag_bias}) > 13'h0FFF;

  wire [37:0] forget_real = {pipe_difference_real_q[36], pipe_difference_real_q}
                          + forget_real_shifted[49:12]
                          + {37'd0, forget_real_carry};
  wire [37:0] forget_imag = {pipe_difference_imag_q[36], pipe_difference_imag_q}
                          + forget_imag_shifted[49:12]
                          + {37'd0, forget_imag_carry};

  reg  [37:0] pipe_forget_real_q;
  reg  [37:0] pipe_forget_imag_q;

  always @(posedge gated_clk) begin
    pipe_forget_real_q <= forget_real;
    pipe_forget_imag_q <= forget_imag;
  end

  // ==========================================================================
  // Pass two: saturate, stage 13
  // ==========================================================================

  wire [31:0] downdate_real = saturate_32(pipe_forget_real_q);
  wire [31:0] downdate_imag = saturate_32(pipe_forget_imag_q);

  // Restart value: P0 2^12 on the diagonal, 0 elsewhere
  wire [31:0] restart_real = diagonal_13 ? {4'd0, init_p0_q, 12'd0} : 32'd0;

  always @(posedge gated_clk) begin
    if (stage_init_q[13]) begin
      bank_wr_data_q <= {32'd0, restart_real};
    end else begin
      bank_wr_data_q <= {downdate_imag, downdate_real};
    end
  end

endmodule

// ============================================================================
// sgr_lane.v
// Eight-operand reduction lane, one 32-bit element
// ============================================================================

module sgr_lane (
  input  wire         core_clk,
  input  wire         core_srst_n,
  input  wire         scan_en,
  input  wire         in_valid,
  input  wire         in_half,
  input  wire [2:0]   in_op,
  input  wire [2:0]   in_fmt,
  input  wire [1:0]   in_rmode,
  input  wire [7:0]   in_mask,
  input  wire [255:0] in_data,
  output wire         out_valid,
  output wire         out_half,
  output wire [31:0]  out_data
);

  // ==========================================================================
  // Valid pipeline and stage clocks
  // ==========================================================================

  reg [8:1] valid;

  always @(posedge core_clk) begin
    if (!core_srst_n) begin
      valid <= 8'd0;
    end else begin
      valid <= {valid[7:1], in_valid};
    end
  end

  wire [8:1] stage_clk;
  wire [8:1] stage_enable = {valid[7:1], in_valid} | {8{~core_srst_n}};

  genvar s;
  generate
    for (s = 1; s <= 8; s = s + 1) begin : g_gate
      sgr_icg u_icg (
        .clk         (core_clk),
        .enable      (stage_enable[s]),
        .test_enable (scan_en),
        .gated_clk   (stage_clk[s])
      );
    end
  endgenerate

  assign out_valid = valid[8];

  // Each stage takes only the decode outputs that it needs
  /* verilator lint_off PINCONNECTEMPTY */

  genvar i;
  genvar g;
  genvar b;

  // ==========================================================================
  // Stage 1: decode, keys, special values, first compare level
  // ==========================================================================

  wire in_sum     = (in_op == 3'd0);
  wire in_min     = (in_op == 3'd1);
  wire in_minmax  = (in_op == 3'd1) | (in_op == 3'd2);
  wire in_bitwise = (in_op == 3'd3) | (in_op == 3'd4) | (in_op == 3'd5);
  wire in_fp      = (in_fmt >= 3'd1) & (in_fmt <= 3'd4);
  wire in_bf16    = (in_fmt == 3'd2);
  wire in_fp8     = (in_fmt == 3'd3) | (in_fmt == 3'd4);

  wire [255:0] masked_data;
  wire [255:0] in_keys;
  wire [31:0]  in_sign;
  wire [31:0]  in_nan;
  wire [31:0]  in_inf;
  wire [31:0]  in_zero;

  wire [31:0] byte_msb = in_fp8  ? 32'h8080_8080 :
                         in_bf16 ? 32'h8000_8000 :
                                   32'h8000_0000;

  generate
    for (i = 0; i < 8; i = i + 1) begin : g_operand_s1
      wire [31:0] operand = in_mask[i] ? in_data[32*i+31:32*i] : 32'd0;
      wire [31:0] exponent;

      assign masked_data[32*i+31:32*i] = operand;

      sgr_lane_decode u_decode (
        .operand     (operand),
        .fmt         (in_fmt),
        .sign        (in_sign[4*i+3:4*i]),
        .exponent    (exponent),
        .is_nan      (in_nan[4*i+3:4*i]),
        .is_inf      (in_inf[4*i+3:4*i]),
        .is_zero     (in_zero[4*i+3:4*i]),
        .significand ()
      );

      // Exponent key for sum
      wire [31:0] sum_key = in_fp8  ? exponent :
                            in_bf16 ? {exponent[23:16], 8'd0, exponent[7:0], 8'd0} :
                                      {exponent[7:0], 24'd0};

      // Order-preserving key for min and max
      wire [31:0] order_key;

      for (b = 0; b < 4; b = b + 1) begin : g_byte
        wire element_valid = in_mask[i] & ~(in_fp & in_nan[4*i+b]);
        wire [7:0] flip = (in_fp & in_sign[4*i+b]) ? 8'hFF : byte_msb[8*b+7:8*b];
        assign order_key[8*b+7:8*b] = element_valid ? (operand[8*b+7:8*b] ^ flip ^ {8{in_min}}) : 8'd0;
      end

      assign in_keys[32*i+31:32*i] = (in_sum & in_fp) ? sum_key :
                                     in_minmax        ? order_key :
                                                        32'd0;
    end
  endgenerate

  wire [127:0] pair_keys;

  generate
    for (i = 0; i < 4; i = i + 1) begin : g_pair
      sgr_lane_max2 u_max2 (
        .left   (in_keys[64*i+31:64*i]),
        .right  (in_keys[64*i+63:64*i+32]),
        .fmt    (in_fmt),
        .larger (pair_keys[32*i+31:32*i])
      );
    end
  endgenerate

  // Special values per group
  wire [7:0] in_special;
  wire [3:0] in_zero_sign;

  generate
    for (g = 0; g < 4; g = g + 1) begin : g_special
      wire [7:0] nan_bits;
      wire [7:0] positive_inf;
      wire [7:0] negative_inf;
      wire [7:0] negative_zero;
      wire [7:0] positive_zero;

      for (i = 0; i < 8; i = i + 1) begin : g_bits
        assign nan_bits[i]      = in_mask[i] & in_nan[4*i+g];
        assign positive_inf[i]  = in_mask[i] & in_inf[4*i+g] & ~in_sign[4*i+g];
        assign negative_inf[i]  = in_mask[i] & in_inf[4*i+g] & in_sign[4*i+g];
        assign negative_zero[i] = ~in_mask[i] | in_zero[4*i+g] & in_sign[4*i+g];
        assign positive_zero[i] = ~in_mask[i] | in_zero[4*i+g] & ~in_sign[4*i+g];
      end

      wire any_nan = |nan_bits;
      wire any_positive_inf = |positive_inf;
      wire any_negative_inf = |negative_inf;
      wire none_valid = ~|(in_mask & ~nan_bits);

      wire [1:0] sum_special = (any_nan | any_positive_inf & any_negative_inf) ? 2'd1 :
                               any_positive_inf                                ? 2'd2 :
                               any_negative_inf                                ? 2'd3 :
                                                                                 2'd0;

      assign in_special[2*g+1:2*g] = ~in_fp                   ? 2'd0 :
                                     in_sum                   ? sum_special :
                                     (in_minmax & none_valid) ? 2'd1 :
                                                                2'd0;

      assign in_zero_sign[g] = (&negative_zero) | (in_rmode == 2'd2) & ~(&positive_zero);
    end
  endgenerate

  // Bitwise reductions
  reg [31:0] and_result;
  reg [31:0] or_result;
  reg [31:0] xor_result;

  integer n;

  always @(*) begin
    and_result = 32'hFFFF_FFFF;
    or_result  = 32'd0;
    xor_result = 32'd0;
    for (n = 0; n < 8; n = n + 1) begin
      and_result = and_result & (in_data[32*n+:32] | {32{~in_mask[n]}});
      or_result  = or_result | masked_data[32*n+:32];
      xor_result = xor_result ^ masked_data[32*n+:32];
    end
  end

  wire [31:0] bitwise_result = (in_op == 3'd3) ? and_result :
                               (in_op == 3'd4) ? or_result :
                                                 xor_result;

  wire [255:0] in_operands = in_sum     ? masked_data :
                             in_bitwise ? {224'd0, bitwise_result} :
                                          256'd0;

  reg [255:0] operands_s1;
  reg [127:0] keys_s1;
  reg [7:0]   special_s1;
  reg [3:0]   zero_sign_s1;
  reg [8:0]   control_s1;

  always @(posedge stage_clk[1]) begin
    operands_s1  <= in_operands;
    keys_s1      <= pair_keys;
    special_s1   <= in_special;
    zero_sign_s1 <= in_zero_sign;
    control_s1   <= {in_half, in_rmode, in_fmt, in_op};
  end

  // ==========================================================================
  // Stage 2: largest key
  // ==========================================================================

  wire [2:0] fmt_s1 = control_s1[5:3];
  wire [31:0] quad_low;
  wire [31:0] quad_high;
  wire [31:0] largest_key;

  sgr_lane_max2 u_max2_low (
    .left   (keys_s1[31:0]),
    .right  (keys_s1[63:32]),
    .fmt    (fmt_s1),
    .larger (quad_low)
  );

  sgr_lane_max2 u_max2_high (
    .left   (keys_s1[95:64]),
    .right  (keys_s1[127:96]),
    .fmt    (fmt_s1),
    .larger (quad_high)
  );

  sgr_lane_max2 u_max2_root (
    .left   (quad_low),
    .right  (quad_high),
    .fmt    (fmt_s1),
    .larger (largest_key)
  );

  reg [255:0] operands_s2;
  reg [31:0]  key_s2;
  reg [7:0]   special_s2;
  reg [3:0]   zero_sign_s2;
  reg [8:0]   control_s2;

  always @(posedge stage_clk[2]) begin
    operands_s2  <= operands_s1;
    key_s2       <= largest_key;
    special_s2   <= special_s1;
    zero_sign_s2 <= zero_sign_s1;
    control_s2   <= control_s1;
  end

  // ==========================================================================
  // Stage 3: shift amounts, min and max result
  // ==========================================================================

  wire [2:0] op_s2  = control_s2[2:0];
  wire [2:0] fmt_s2 = control_s2[5:3];
  wire fp_s2      = (fmt_s2 >= 3'd1) & (fmt_s2 <= 3'd4);
  wire bf16_s2    = (fmt_s2 == 3'd2);
  wire fp8_s2     = (fmt_s2 == 3'd3) | (fmt_s2 == 3'd4);
  wire fp_sum_s2  = (op_s2 == 3'd0) & fp_s2;
  wire minmax_s2  = (op_s2 == 3'd1) | (op_s2 == 3'd2);

  // Largest exponent of each element position
  wire [7:0] emax0 = fp8_s2 ? key_s2[7:0] : bf16_s2 ? key_s2[15:8] : key_s2[31:24];
  wire [4:0] emax1 = key_s2[12:8];
  wire [7:0] emax2 = fp8_s2 ? key_s2[23:16] : key_s2[31:24];
  wire [4:0] emax3 = key_s2[28:24];

  wire [191:0] shift_amounts;

  generate
    for (i = 0; i < 8; i = i + 1) begin : g_operand_s3
      // Groups 1 and 3 only carry FP8 exponents, which have five bits
      /* verilator lint_off UNUSEDSIGNAL */
      wire [31:0] exponent;
      /* verilator lint_on UNUSEDSIGNAL */

      sgr_lane_decode u_decode (
        .operand     (operands_s2[32*i+31:32*i]),
        .fmt         (fmt_s2),
        .sign        (),
        .exponent    (exponent),
        .is_nan      (),
        .is_inf      (),
        .is_zero     (),
        .significand ()
      );

      wire [7:0] difference0 = emax0 - exponent[7:0];
      wire [4:0] difference1 = emax1 - exponent[12:8];
      wire [7:0] difference2 = emax2 - exponent[23:16];
      wire [4:0] difference3 = emax3 - exponent[28:24];

      // Shifts of 48 or more leave only the sticky bit, so 63 is enough
      wire [5:0] clamped0 = (|difference0[7:6]) ? 6'd63 : difference0[5:0];
      wire [5:0] clamped2 = (|difference2[7:6]) ? 6'd63 : difference2[5:0];

      wire [5:0] group0 = clamped0;
      wire [5:0] group1 = fp8_s2 ? {1'b0, difference1} : clamped0;
      wire [5:0] group2 = (fp8_s2 | bf16_s2) ? clamped2 : clamped0;
      wire [5:0] group3 = fp8_s2 ? {1'b0, difference3} : bf16_s2 ? clamped2 : clamped0;

      assign shift_amounts[24*i+23:24*i] = fp_sum_s2 ? {group3, group2, group1, group0} : 24'd0;
    end
  endgenerate

  // Undo the key transform for min and max
  wire [31:0] chosen_key = key_s2 ^ {32{op_s2 == 3'd1}};
  wire [31:0] chosen_value;

  wire [31:0] msb_s2 = fp8_s2  ? 32'h8080_8080 :
                       bf16_s2 ? 32'h8000_8000 :
                                 32'h8000_0000;

  generate
    for (b = 0; b < 4; b = b + 1) begin : g_unkey
      wire key_msb = fp8_s2  ? chosen_key[8*b+7] :
                     bf16_s2 ? chosen_key[16*(b/2)+15] :
                               chosen_key[31];
      wire [7:0] flip = (fp_s2 & ~key_msb) ? 8'hFF : msb_s2[8*b+7:8*b];
      assign chosen_value[8*b+7:8*b] = chosen_key[8*b+7:8*b] ^ flip;
    end
  endgenerate

  reg [255:0] operands_s3;
  reg [191:0] shift_s3;
  reg [25:0]  emax_s3;
  reg [7:0]   special_s3;
  reg [3:0]   zero_sign_s3;
  reg [8:0]   control_s3;

  always @(posedge stage_clk[3]) begin
    operands_s3  <= {operands_s2[255:32], minmax_s2 ? chosen_value : operands_s2[31:0]};
    shift_s3     <= shift_amounts;
    emax_s3      <= {emax3, emax2, emax1, emax0};
    special_s3   <= special_s2;
    zero_sign_s3 <= zero_sign_s2;
    control_s3   <= control_s2;
  end

  // ==========================================================================
  // Stage 4: alignment
  // ==========================================================================

  wire [2:0] op_s3  = control_s3[2:0];
  wire [2:0] fmt_s3 = control_s3[5:3];
  wire fp_sum_s3 = (op_s3 == 3'd0) & (fmt_s3 >= 3'd1) & (fmt_s3 <= 3'd4);

  wire [383:0] aligned_rows;
  wire [31:0]  row_negative;

  generate
    for (i = 0; i < 8; i = i + 1) begin : g_operand_s4
      wire [3:0]  sign;
      wire [47:0] significand;

      sgr_lane_decode u_decode (
        .operand     (operands_s3[32*i+31:32*i]),
        .fmt         (fmt_s3),
        .sign        (sign),
        .exponent    (),
        .is_nan      (),
        .is_inf      (),
        .is_zero     (),
        .significand (significand)
      );

      wire [47:0] shifted;

      sgr_lane_align u_align (
        .row     (significand),
        .shift   (shift_s3[24*i+23:24*i]),
        .fmt     (fmt_s3),
        .aligned (shifted)
      );

      // Integer sums and finished results pass the shifter by
      assign aligned_rows[48*i+47:48*i] = fp_sum_s3 ? shifted : {16'd0, operands_s3[32*i+31:32*i]};

      assign row_negative[4*i+3:4*i] = fp_sum_s3 ? sign : 4'd0;
    end
  endgenerate

  reg [383:0] aligned_s4;
  reg [31:0]  negative_s4;
  reg [25:0]  emax_s4;
  reg [7:0]   special_s4;
  reg [3:0]   zero_sign_s4;
  reg [8:0]   control_s4;

  always @(posedge stage_clk[4]) begin
    aligned_s4   <= aligned_rows;
    negative_s4  <= row_negative;
    emax_s4      <= emax_s3;
    special_s4   <= special_s3;
    zero_sign_s4 <= zero_sign_s3;
    control_s4   <= control_s3;
  end

  // ==========================================================================
  // Stage 5: sign fields and carry-save reduction
  // ==========================================================================

  wire [2:0] fmt_s4  = control_s4[5:3];
  wire bf16_s4 = (fmt_s4 == 3'd2);
  wire fp8_s4  = (fmt_s4 == 3'd3) | (fmt_s4 == 3'd4);

  // BF16 fields leave bits [5:0] of each half empty
  wire [51:0] field_bits = bf16_s4 ? {20'hFFFFF, 6'd0, 20'hFFFFF, 6'd0} : {52{1'b1}};
  wire [51:0] carry_kill = fp8_s4  ? (52'd1 << 13) | (52'd1 << 26) | (52'd1 << 39) :
                           bf16_s4 ? (52'd1 << 26) :
                                     52'd0;

  wire [52*9-1:0] rows;

  generate
    for (i = 0; i < 8; i = i + 1) begin : g_row
      wire [51:0] invert = {{13{negative_s4[4*i+3]}}, {13{negative_s4[4*i+2]}},
                            {13{negative_s4[4*i+1]}}, {13{negative_s4[4*i]}}} & field_bits;
      assign rows[52*i+51:52*i] = {4'd0, aligned_s4[48*i+47:48*i]} ^ invert;
    end
  endgenerate

  // Each negative operand adds one at its field's LSB to finish the negation
  wire [15:0] negative_count;

  generate
    for (g = 0; g < 4; g = g + 1) begin : g_count
      assign negative_count[4*g+3:4*g] = {3'd0, negative_s4[g]}    + {3'd0, negative_s4[4+g]}  +
                                         {3'd0, negative_s4[8+g]}  + {3'd0, negative_s4[12+g]} +
                                         {3'd0, negative_s4[16+g]} + {3'd0, negative_s4[20+g]} +
                                         {3'd0, negative_s4[24+g]} + {3'd0, negative_s4[28+g]};
    end
  endgenerate

  assign rows[52*8+51:52*8] = fp8_s4  ? {9'd0, negative_count[15:12], 9'd0, negative_count[11:8],
                                         9'd0, negative_count[7:4],   9'd0, negative_count[3:0]} :
                              bf16_s4 ? {16'd0, negative_count[11:8], 22'd0, negative_count[3:0], 6'd0} :
                                        {48'd0, negative_count[3:0]};

  wire [51:0] sum_a, carry_a, sum_b, carry_b, sum_c, carry_c;
  wire [51:0] sum_d, carry_d, sum_e, carry_e, sum_f, carry_f;
  wire [51:0] sum_out, carry_out;

  sgr_lane_csa u_csa_a (.in_a(rows[51:0]),    .in_b(rows[103:52]),  .in_c(rows[155:104]), .carry_kill(carry_kill), .sum(sum_a), .carry(carry_a));
  sgr_lane_csa u_csa_b (.in_a(rows[207:156]), .in_b(rows[259:208]), .in_c(rows[311:260]), .carry_kill(carry_kill), .sum(sum_b), .carry(carry_b));
  sgr_lane_csa u_csa_c (.in_a(rows[363:312]), .in_b(rows[415:364]), .in_c(rows[467:416]), .carry_kill(carry_kill), .sum(sum_c), .carry(carry_c));
  sgr_lane_csa u_csa_d (.in_a(sum_a),   .in_b(carry_a), .in_c(sum_b),   .carry_kill(carry_kill), .sum(sum_d), .carry(carry_d));
  sgr_lane_csa u_csa_e (.in_a(carry_b), .in_b(sum_c),   .in_c(carry_c), .carry_kill(carry_kill), .sum(sum_e), .carry(carry_e));
  sgr_lane_csa u_csa_f (.in_a(sum_d),   .in_b(carry_d), .in_c(sum_e),   .carry_kill(carry_kill), .sum(sum_f), .carry(carry_f));
  sgr_lane_csa u_csa_g (.in_a(sum_f),   .in_b(carry_f), .in_c(carry_e), .carry_kill(carry_kill), .sum(sum_out), .carry(carry_out));

  reg [51:0] sum_s5;
  reg [51:0] carry_s5;
  reg [25:0] emax_s5;
  reg [7:0]  special_s5;
  reg [3:0]  zero_sign_s5;
  reg [8:0]  control_s5;

  always @(posedge stage_clk[5]) begin
    sum_s5       <= sum_out;
    carry_s5     <= carry_out;
    emax_s5      <= emax_s4;
    special_s5   <= special_s4;
    zero_sign_s5 <= zero_sign_s4;
    control_s5   <= control_s4;
  end

  // ==========================================================================
  // Stage 6: carry-propagate add and magnitude
  // ==========================================================================

  wire [2:0] op_s5  = control_s5[2:0];
  wire [2:0] fmt_s5 = control_s5[5:3];
  wire bf16_s5   = (fmt_s5 == 3'd2);
  wire fp8_s5    = (fmt_s5 == 3'd3) | (fmt_s5 == 3'd4);
  wire fp_sum_s5 = (op_s5 == 3'd0) & (fmt_s5 >= 3'd1) & (fmt_s5 <= 3'd4);

  // A spacer bit between groups passes or stops the carry
  wire [2:0] spacer = fp8_s5  ? 3'b000 :
                      bf16_s5 ? 3'b101 :
                                3'b111;

  // Spacer positions of the sums are discarded
  /* verilator lint_off UNUSEDSIGNAL */
  wire [54:0] spaced_total = {sum_s5[51:39], spacer[2], sum_s5[38:26], spacer[1], sum_s5[25:13], spacer[0], sum_s5[12:0]} +
                             {carry_s5[51:39], 1'b0, carry_s5[38:26], 1'b0, carry_s5[25:13], 1'b0, carry_s5[12:0]};

  /* verilator lint_on UNUSEDSIGNAL */

  wire [51:0] total = {spaced_total[54:42], spaced_total[40:28], spaced_total[26:14], spaced_total[12:0]};

  wire [3:0] total_negative;

  assign total_negative[0] = fp_sum_s5 & (fp8_s5 ? total[12] : bf16_s5 ? total[25] : total[51]);
  assign total_negative[1] = fp_sum_s5 & (fp8_s5 ? total[25] : bf16_s5 ? total[25] : total[51]);
  assign total_negative[2] = fp_sum_s5 & (fp8_s5 ? total[38] : total[51]);
  assign total_negative[3] = fp_sum_s5 & total[51];

  wire [51:0] ones_complement = total ^ {{13{total_negative[3]}}, {13{total_negative[2]}},
                                         {13{total_negative[1]}}, {13{total_negative[0]}}};

  wire [54:0] increment = fp8_s5  ? {12'd0, total_negative[3], 13'd0, total_negative[2], 13'd0, total_negative[1], 13'd0, total_negative[0]} :
                          bf16_s5 ? {26'd0, total_negative[2], 27'd0, total_negative[0]} :
                                    {54'd0, total_negative[0]};

  /* verilator lint_off UNUSEDSIGNAL */
  wire [54:0] spaced_magnitude = {ones_complement[51:39], spacer[2], ones_complement[38:26], spacer[1],
                                  ones_complement[25:13], spacer[0], ones_complement[12:0]} + increment;

  /* verilator lint_on UNUSEDSIGNAL */

  wire [51:0] magnitude = {spaced_magnitude[54:42], spaced_magnitude[40:28], spaced_magnitude[26:14], spaced_magnitude[12:0]};

  reg [51:0] magnitude_s6;
  reg [3:0]  negative_s6;
  reg [25:0] emax_s6;
  reg [7:0]  special_s6;
  reg [3:0]  zero_sign_s6;
  reg [8:0]  control_s6;

  always @(posedge stage_clk[6]) begin
    magnitude_s6 <= magnitude;
    negative_s6  <= total_negative;
    emax_s6      <= emax_s5;
    special_s6   <= special_s5;
    zero_sign_s6 <= zero_sign_s5;
    control_s6   <= control_s5;
  end

  // ==========================================================================
  // Stage 7: leading-zero count
  // ==========================================================================

  wire [2:0] op_s6  = control_s6[2:0];
  wire [2:0] fmt_s6 = control_s6[5:3];
  wire bf16_s6   = (fmt_s6 == 3'd2);
  wire fp8_s6    = (fmt_s6 == 3'd3) | (fmt_s6 == 3'd4);
  wire fp_sum_s6 = (op_s6 == 3'd0) & (fmt_s6 >= 3'd1) & (fmt_s6 <= 3'd4);

  wire [7:0] emax0_s6 = emax_s6[7:0];
  wire [4:0] emax1_s6 = emax_s6[12:8];
  wire [7:0] emax2_s6 = emax_s6[20:13];
  wire [4:0] emax3_s6 = emax_s6[25:21];

  // Element emax plus 3 by group, which is the deepest leading-zero count
  // that still gives a normal exponent
  wire [35:0] limit;

  assign limit[8:0]   = {1'b0, emax0_s6} + 9'd3;
  assign limit[17:9]  = (fp8_s6 ? {4'd0, emax1_s6} : {1'b0, emax0_s6}) + 9'd3;
  assign limit[26:18] = ((fp8_s6 | bf16_s6) ? {1'b0, emax2_s6} : {1'b0, emax0_s6}) + 9'd3;
  assign limit[35:27] = (fp8_s6 ? {4'd0, emax3_s6} : bf16_s6 ? {1'b0, emax2_s6} : {1'b0, emax0_s6}) + 9'd3;

  // A floor bit keeps the count from passing the smallest normal exponent
  wire [51:0] floor_bits;

  generate
    for (b = 0; b < 52; b = b + 1) begin : g_floor
      localparam [8:0] DEPTH32 = 51 - b;
      localparam [8:0] DEPTH16 = 26 * (b / 26) + 25 - b;
      localparam [8:0] DEPTH8  = 13 * (b / 13) + 12 - b;
      wire [8:0] depth = fp8_s6 ? DEPTH8 : bf16_s6 ? DEPTH16 : DEPTH32;
      assign floor_bits[b] = fp_sum_s6 & (limit[9*(b/13)+8:9*(b/13)] == depth);
    end
  endgenerate

  wire [51:0] counted = magnitude_s6 | floor_bits;
  wire [15:0] group_zeros;
  wire [3:0]  group_empty;

  generate
    for (g = 0; g < 4; g = g + 1) begin : g_lzc
      sgr_lane_lzc13 u_lzc (
        .value (counted[13*g+12:13*g]),
        .count (group_zeros[4*g+3:4*g])
      );
      assign group_empty[g] = ~|magnitude_s6[13*g+12:13*g];
    end
  endgenerate

  wire [3:1] full = {group_zeros[15:12] == 4'd13, group_zeros[11:8] == 4'd13,
                     group_zeros[7:4] == 4'd13};

  wire [5:0] half_low_zeros  = full[1] ? 6'd13 + {2'd0, group_zeros[3:0]} : {2'd0, group_zeros[7:4]};
  wire [5:0] half_high_zeros = full[3] ? 6'd13 + {2'd0, group_zeros[11:8]} : {2'd0, group_zeros[15:12]};
  wire [5:0] word_zeros      = ~full[3] ? {2'd0, group_zeros[15:12]} :
                               ~full[2] ? 6'd13 + {2'd0, group_zeros[11:8]} :
                               ~full[1] ? 6'd26 + {2'd0, group_zeros[7:4]} :
                                          6'd39 + {2'd0, group_zeros[3:0]};

  wire [23:0] normalize_shift = ~fp_sum_s6 ? 24'd0 :
                                fp8_s6     ? {2'd0, group_zeros[15:12], 2'd0, group_zeros[11:8],
                                              2'd0, group_zeros[7:4],   2'd0, group_zeros[3:0]} :
                                bf16_s6    ? {half_high_zeros, half_high_zeros, half_low_zeros, half_low_zeros} :
                                             {word_zeros, word_zeros, word_zeros, word_zeros};

  wire [3:0] zero_result = fp8_s6  ? group_empty :
                           bf16_s6 ? {{2{&group_empty[3:2]}}, {2{&group_empty[1:0]}}} :
                                     {4{&group_empty}};

  reg [51:0] magnitude_s7;
  reg [23:0] shift_s7;
  reg [3:0]  zero_s7;
  reg [3:0]  negative_s7;
  reg [25:0] emax_s7;
  reg [7:0]  special_s7;
  reg [3:0]  zero_sign_s7;
  reg [8:0]  control_s7;

  always @(posedge stage_clk[7]) begin
    magnitude_s7 <= magnitude_s6;
    shift_s7     <= normalize_shift;
    zero_s7      <= zero_result;
    negative_s7  <= negative_s6;
    emax_s7      <= emax_s6;
    special_s7   <= special_s6;
    zero_sign_s7 <= zero_sign_s6;
    control_s7   <= control_s6;
  end

  // ==========================================================================
  // Stage 8: normalize
  // ==========================================================================

  wire [2:0] fmt_s7 = control_s7[5:3];
  wire bf16_s7 = (fmt_s7 == 3'd2);
  wire e4m3_s7 = (fmt_s7 == 3'd3);
  wire fp8_s7  = (fmt_s7 == 3'd3) | (fmt_s7 == 3'd4);

  wire [52*7-1:0] normal_level;

  assign normal_level[51:0] = magnitude_s7;

  genvar j;
  generate
    for (j = 0; j < 6; j = j + 1) begin : g_normalize
      for (b = 0; b < 52; b = b + 1) begin : g_bit
        localparam integer SOURCE = b - (1 << j);
        localparam KEEP32 = SOURCE >= 0;
        localparam KEEP16 = SOURCE >= 26 * (b / 26);
        localparam KEEP8  = SOURCE >= 13 * (b / 13);

        wire keep = fp8_s7 ? KEEP8 : bf16_s7 ? KEEP16 : KEEP32;
        wire take = shift_s7[6*(b/13)+j];
        wire from;

        if (SOURCE >= 0) begin : g_source
          assign from = normal_level[52*j+SOURCE];
        end else begin : g_none
          assign from = 1'b0;
        end

        assign normal_level[52*(j+1)+b] = take ? (keep & from) : normal_level[52*j+b];
      end
    end
  endgenerate

  wire [51:0] normalized = normal_level[52*6+51:52*6];

  // Biased exponent before rounding is emax + 4 - count
  wire [8:0] exponent0 = {1'b0, emax_s7[7:0]} + 9'd4 - {3'd0, shift_s7[5:0]};
  wire [5:0] exponent1 = {1'b0, emax_s7[12:8]} + 6'd4 - shift_s7[11:6];
  wire [8:0] exponent2 = {1'b0, emax_s7[20:13]} + 9'd4 - {3'd0, shift_s7[17:12]};
  wire [5:0] exponent3 = {1'b0, emax_s7[25:21]} + 6'd4 - shift_s7[23:18];

  // Sticky below the round bit
  wire [3:0] sticky;

  generate
    for (g = 0; g < 4; g = g + 1) begin : g_sticky
      wire fp8_sticky  = e4m3_s7 ? |normalized[13*g+7:13*g] : |normalized[13*g+8:13*g];
      wire bf16_sticky = |normalized[26*(g/2)+16:26*(g/2)];
      assign sticky[g] = fp8_s7 ? fp8_sticky : bf16_s7 ? bf16_sticky : |normalized[26:0];
    end
  endgenerate

  reg [51:0] normalized_s8;
  reg [3:0]  sticky_s8;
  reg [29:0] exponent_s8;
  reg [3:0]  zero_s8;
  reg [3:0]  negative_s8;
  reg [7:0]  special_s8;
  reg [3:0]  zero_sign_s8;
  reg [8:0]  control_s8;

  always @(posedge stage_clk[8]) begin
    normalized_s8 <= normalized;
    sticky_s8     <= sticky;
    exponent_s8   <= {exponent3, exponent2, exponent1, exponent0};
    zero_s8       <= zero_s7;
    negative_s8   <= negative_s7;
    special_s8    <= special_s7;
    zero_sign_s8  <= zero_sign_s7;
    control_s8    <= control_s7;
  end

  // ==========================================================================
  // Stage 9: round, pack and special values
  // ==========================================================================

  wire [2:0] op_s8    = control_s8[2:0];
  wire [2:0] fmt_s8   = control_s8[5:3];
  wire [1:0] rmode_s8 = control_s8[7:6];
  wire fp_sum_s8 = (op_s8 == 3'd0) & (fmt_s8 >= 3'd1) & (fmt_s8 <= 3'd4);

  wire [8:0] exponent0_s8 = exponent_s8[8:0];
  wire [8:0] exponent1_s8 = {3'd0, exponent_s8[14:9]};
  wire [8:0] exponent2_s8 = exponent_s8[23:15];
  wire [8:0] exponent3_s8 = {3'd0, exponent_s8[29:24]};
  wire [35:0] exponents = {exponent3_s8, exponent2_s8, exponent1_s8, exponent0_s8};

  // FP32
  wire [31:0] fp32_rounded;

  sgr_lane_round #(.P(24), .E(8), .LAST(254), .SATURATE(0)) u_round_fp32 (
    .quotient  (normalized_s8[51:28]),
    .round_bit (normalized_s8[27]),
    .sticky    (sticky_s8[0]),
    .sign      (negative_s8[0]),
    .exponent  (exponent0_s8),
    .rmode     (rmode_s8),
    .result    (fp32_rounded)
  );

  wire [31:0] fp32_special = (special_s8[1:0] == 2'd1) ? 32'h7FC0_0000 :
                             (special_s8[1:0] == 2'd2) ? 32'h7F80_0000 :
                                                         32'hFF80_0000;

  wire [31:0] fp32_result = (special_s8[1:0] != 2'd0) ? fp32_special :
                            zero_s8[0]                ? {zero_sign_s8[0], 31'd0} :
                                                        fp32_rounded;

  // BF16
  wire [31:0] bf16_result;

  generate
    for (g = 0; g < 2; g = g + 1) begin : g_bf16
      wire [15:0] rounded;
      wire [1:0]  code = special_s8[4*g+1:4*g];

      sgr_lane_round #(.P(8), .E(8), .LAST(254), .SATURATE(0)) u_round (
        .quotient  (normalized_s8[26*g+25:26*g+18]),
        .round_bit (normalized_s8[26*g+17]),
        .sticky    (sticky_s8[2*g]),
        .sign      (negative_s8[2*g]),
        .exponent  (exponents[18*g+8:18*g]),
        .rmode     (rmode_s8),
        .result    (rounded)
      );

      wire [15:0] special_value = (code == 2'd1) ? 16'h7FC0 :
                                  (code == 2'd2) ? 16'h7F80 :
                                                   16'hFF80;

      wire [15:0] sum_value = zero_s8[2*g] ? {zero_sign_s8[2*g], 15'd0} : rounded;
      wire [15:0] plain     = normalized_s8[16*g+15:16*g];

      assign bf16_result[16*g+15:16*g] = (code != 2'd0) ? special_value :
                                         fp_sum_s8       ? sum_value :
                                                           plain;
    end
  endgenerate

  // FP8
  wire [31:0] e4m3_result;
  wire [31:0] e5m2_result;

  generate
    for (g = 0; g < 4; g = g + 1) begin : g_fp8
      wire [7:0] e4m3_rounded;
      wire [7:0] e5m2_rounded;
      wire [1:0] code = special_s8[2*g+1:2*g];

      sgr_lane_round #(.P(4), .E(4), .LAST(15), .SATURATE(1)) u_round_e4m3 (
        .quotient  (normalized_s8[13*g+12:13*g+9]),
        .round_bit (normalized_s8[13*g+8]),
        .sticky    (sticky_s8[g]),
        .sign      (negative_s8[g]),
        .exponent  (exponents[9*g+8:9*g]),
        .rmode     (rmode_s8),
        .result    (e4m3_rounded)
      );

      sgr_lane_round #(.P(3), .E(5), .LAST(30), .SATURATE(0)) u_round_e5m2 (
        .quotient  (normalized_s8[13*g+12:13*g+10]),
        .round_bit (normalized_s8[13*g+9]),
        .sticky    (sticky_s8[g]),
        .sign      (negative_s8[g]),
        .exponent  (exponents[9*g+8:9*g]),
        .rmode     (rmode_s8),
        .result    (e5m2_rounded)
      );

      wire [7:0] zero_value = {zero_sign_s8[g], 7'd0};
      wire [7:0] plain      = normalized_s8[8*g+7:8*g];

      wire [7:0] e5m2_special = (code == 2'd1) ? 8'h7E :
                                (code == 2'd2) ? 8'h7C :
                                                 8'hFC;

      assign e4m3_result[8*g+7:8*g] = (code != 2'd0) ? 8'h7F :
                                      ~fp_sum_s8      ? plain :
                                      zero_s8[g]      ? zero_value :
                                                        e4m3_rounded;

      assign e5m2_result[8*g+7:8*g] = (code != 2'd0) ? e5m2_special :
                                      ~fp_sum_s8      ? plain :
                                      zero_s8[g]      ? zero_value :
                                                        e5m2_rounded;
    end
  endgenerate

  // Result by format
  wire [31:0] fp32_any = fp_sum_s8 | (special_s8[1:0] != 2'd0) ? fp32_result : normalized_s8[31:0];

  assign out_data = (fmt_s8 == 3'd1) ? fp32_any :
                    (fmt_s8 == 3'd2) ? bf16_result :
                    (fmt_s8 == 3'd3) ? e4m3_result :
                    (fmt_s8 == 3'd4) ? e5m2_result :
                                       normalized_s8[31:0];

  assign out_half = control_s8[8];

  /* verilator lint_on PINCONNECTEMPTY */

endmodule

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
  input  wire [5:0]   in_operation,
  input  wire [4:0]   in_format,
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

  genvar i;
  genvar g;
  genvar b;

  // Mode bits of stages 1 to 3
  localparam integer SUM   = 0;
  localparam integer MIN   = 1;
  localparam integer MAX   = 2;
  localparam integer AND   = 3;
  localparam integer OR    = 4;
  localparam integer XOR   = 5;
  localparam integer INT32 = 6;
  localparam integer FP32  = 7;
  localparam integer BF16  = 8;
  localparam integer E4M3  = 9;
  localparam integer E5M2  = 10;

  // ==========================================================================
  // Stage 1: keys, special values, first compare level
  // ==========================================================================

  wire [13:0] in_mode = {in_half, in_rmode, in_format, in_operation};

  wire in_min     = in_mode[MIN];
  wire in_max     = in_mode[MAX];
  wire in_and     = in_mode[AND];
  wire in_xor     = in_mode[XOR];
  wire in_minmax  = in_mode[MIN] | in_mode[MAX];
  wire in_bitwise = in_mode[AND] | in_mode[OR] | in_mode[XOR];
  wire in_fp      = ~in_mode[INT32];
  wire in_bf16    = in_mode[BF16];
  wire in_fp8     = in_mode[E4M3] | in_mode[E5M2];
  wire in_fp_sum  = in_mode[SUM] & in_fp;

  // Element sign bits other than bit 31
  wire [3:0] in_element_top = {1'b1, in_fp8, in_bf16 | in_fp8, in_fp8};

  wire [255:0] in_keys;
  wire [31:0]  in_sign;
  wire [31:0]  in_nan;
  wire [31:0]  in_inf;
  wire [31:0]  in_zero;

  generate
    for (i = 0; i < 8; i = i + 1) begin : g_operand_s1
      wire [31:0] operand = in_data[32*i+31:32*i];

      sgr_lane_decode u_decode (
        .operand (operand),
        .bf16    (in_bf16),
        .e4m3    (in_mode[E4M3]),
        .e5m2    (in_mode[E5M2]),
        .sign    (in_sign[4*i+3:4*i]),
        .is_nan  (in_nan[4*i+3:4*i]),
        .is_inf  (in_inf[4*i+3:4*i]),
        .is_zero (in_zero[4*i+3:4*i])
      );

      // Order-preserving keys for min and max, magnitudes for the sum
      for (b = 0; b < 4; b = b + 1) begin : g_byte
        wire element_valid = in_mask[i] & ~(in_fp & in_minmax & in_nan[4*i+b]);
        wire flip_rest = in_minmax & (in_min ^ (in_fp & in_sign[4*i+b])) | in_and;
        wire keep_rest = element_valid & (in_minmax | in_bitwise | in_fp_sum);
        wire flip_top  = in_element_top[b] ? in_max | in_and : flip_rest;
        wire keep_top  = in_element_top[b] ? element_valid & (in_minmax | in_bitwise) : keep_rest;

        assign in_keys[32*i+8*b+6:32*i+8*b] = (operand[8*b+6:8*b] ^ {7{flip_rest}}) & {7{keep_rest}};
        assign in_keys[32*i+8*b+7]          = (operand[8*b+7] ^ flip_top) & keep_top;
      end
    end
  endgenerate

  // XOR enters the tree as the only nonzero pair
  reg [31:0] xor_keys;

  integer n;

  always @(*) begin
    xor_keys = 32'd0;
    for (n = 0; n < 8; n = n + 1) begin
      xor_keys = xor_keys ^ in_keys[32*n+:32];
    end
  end

  wire [127:0] pair_keys;

  generate
    for (i = 0; i < 4; i = i + 1) begin : g_pair
      sgr_lane_max2 u_max2 (
        .left   (in_keys[64*i+31:64*i]),
        .right  (in_keys[64*i+63:64*i+32]),
        .bf16   (in_bf16),
        .fp8    (in_fp8),
        .merge  (in_bitwise),
        .clear  (in_xor),
        .larger (pair_keys[32*i+31:32*i])
      );
    end
  endgenerate

  // Special values per byte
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
                                     in_mode[SUM]             ? sum_special :
                                     (in_minmax & none_valid) ? 2'd1 :
                                                                2'd0;

      assign in_zero_sign[g] = (&negative_zero) | (in_rmode == 2'd2) & ~(&positive_zero);
    end
  endgenerate

  reg [255:0] operands_s1;
  reg [127:0] keys_s1;
  reg [7:0]   special_s1;
  reg [3:0]   zero_sign_s1;
  reg [7:0]   mask_s1;
  reg [13:0]  mode_s1;

  always @(posedge stage_clk[1]) begin
    operands_s1  <= in_data;
    keys_s1      <= {pair_keys[127:32], pair_keys[31:0] | {32{in_xor}} & xor_keys};
    special_s1   <= in_special;
    zero_sign_s1 <= in_zero_sign;
    mask_s1      <= in_mask;
    mode_s1      <= in_mode;
  end

  // ==========================================================================
  // Stage 2: largest key
  // ==========================================================================

  wire bitwise_s1 = mode_s1[AND] | mode_s1[OR] | mode_s1[XOR];
  wire bf16_s1    = mode_s1[BF16];
  wire fp8_s1     = mode_s1[E4M3] | mode_s1[E5M2];

  wire [31:0] quad_low;
  wire [31:0] quad_high;
  wire [31:0] largest_key;

  sgr_lane_max2 u_max2_low (
    .left   (keys_s1[31:0]),
    .right  (keys_s1[63:32]),
    .bf16   (bf16_s1),
    .fp8    (fp8_s1),
    .merge  (bitwise_s1),
    .clear  (1'b0),
    .larger (quad_low)
  );

  sgr_lane_max2 u_max2_high (
    .left   (keys_s1[95:64]),
    .right  (keys_s1[127:96]),
    .bf16   (bf16_s1),
    .fp8    (fp8_s1),
    .merge  (bitwise_s1),
    .clear  (1'b0),
    .larger (quad_high)
  );

  sgr_lane_max2 u_max2_root (
    .left   (quad_low),
    .right  (quad_high),
    .bf16   (bf16_s1),
    .fp8    (fp8_s1),
    .merge  (bitwise_s1),
    .clear  (1'b0),
    .larger (largest_key)
  );

  reg [255:0] operands_s2;
  reg [31:0]  key_s2;
  reg [7:0]   special_s2;
  reg [3:0]   zero_sign_s2;
  reg [7:0]   mask_s2;
  reg [13:0]  mode_s2;

  always @(posedge stage_clk[2]) begin
    operands_s2  <= operands_s1;
    key_s2       <= largest_key;
    special_s2   <= special_s1;
    zero_sign_s2 <= zero_sign_s1;
    mask_s2      <= mask_s1;
    mode_s2      <= mode_s1;
  end

  // ==========================================================================
  // Stage 3: distances, min, max and bitwise result
  // ==========================================================================

  wire sum_s2     = mode_s2[SUM];
  wire minmax_s2  = mode_s2[MIN] | mode_s2[MAX];
  wire fp_s2      = ~mode_s2[INT32];
  wire bf16_s2    = mode_s2[BF16];
  wire e5m2_s2    = mode_s2[E5M2];
  wire fp8_s2     = mode_s2[E4M3] | mode_s2[E5M2];
  wire fp_sum_s2  = sum_s2 & fp_s2;
  wire int_sum_s2 = sum_s2 & ~fp_s2;

  // Undo the key transform
  wire [3:0] top_s2 = {1'b1, fp8_s2, bf16_s2 | fp8_s2, fp8_s2};
  wire [31:0] chosen_value;

  generate
    for (b = 0; b < 4; b = b + 1) begin : g_unkey
      wire key_top = fp8_s2  ? key_s2[8*b+7] :
                     bf16_s2 ? key_s2[16*(b/2)+15] :
                               key_s2[31];
      wire flip_rest = minmax_s2 & (fp_s2 ? ~key_top : mode_s2[MIN]) | mode_s2[AND];
      wire flip_top  = top_s2[b] ? mode_s2[MAX] | mode_s2[AND] : flip_rest;
      assign chosen_value[8*b+6:8*b] = key_s2[8*b+6:8*b] ^ {7{flip_rest}};
      assign chosen_value[8*b+7]     = key_s2[8*b+7] ^ flip_top;
    end
  endgenerate

  // Largest exponent of each slot
  wire [19:0] key_fp8;

  generate
    for (g = 0; g < 4; g = g + 1) begin : g_emax
      assign key_fp8[5*g+4:5*g] = e5m2_s2 ? key_s2[8*g+6:8*g+2] : {1'b0, key_s2[8*g+6:8*g+3]};
    end
  endgenerate

  wire [7:0] emax_raw3 = fp8_s2 ? {3'd0, key_fp8[19:15]} : key_s2[30:23];
  wire [7:0] emax_raw1 = fp8_s2 ? {3'd0, key_fp8[9:5]}   : key_s2[14:7];
  wire [4:0] emax_raw2 = key_fp8[14:10];
  wire [4:0] emax_raw0 = key_fp8[4:0];

  wire [7:0] emax3 = {emax_raw3[7:1], emax_raw3[0] | ~|emax_raw3};
  wire [7:0] emax1 = {emax_raw1[7:1], emax_raw1[0] | ~|emax_raw1};
  wire [4:0] emax2 = {emax_raw2[4:1], emax_raw2[0] | ~|emax_raw2};
  wire [4:0] emax0 = {emax_raw0[4:1], emax_raw0[0] | ~|emax_raw0};

  wire [191:0] amounts;
  wire [31:0]  stickies;
  wire [255:0] next_operands;
  wire [7:0]   float_sum;
  wire [7:0]   integer_path;

  generate
    for (i = 0; i < 8; i = i + 1) begin : g_operand_s3
      sgr_lane_amount u_amount (
        .operand (operands_s2[32*i+30:32*i]),
        .emax3   (emax3),
        .emax1   (emax1),
        .emax2   (emax2),
        .emax0   (emax0),
        .bf16    (bf16_s2),
        .e4m3    (mode_s2[E4M3]),
        .e5m2    (e5m2_s2),
        .amount  (amounts[24*i+23:24*i]),
        .sticky  (stickies[4*i+3:4*i])
      );

      assign float_sum[i] = fp_sum_s2 & mask_s2[i];

      // The result of the other operations rides on operand 0
      if (i == 0) begin : g_result
        assign next_operands[31:0] = sum_s2 ? operands_s2[31:0] : chosen_value;
        assign integer_path[0]     = int_sum_s2 & mask_s2[0] | ~sum_s2;
      end else begin : g_plain
        assign next_operands[32*i+31:32*i] = operands_s2[32*i+31:32*i];
        assign integer_path[i]             = int_sum_s2 & mask_s2[i];
      end
    end
  endgenerate

  // Exponents for the result in the layout of the later stages
  wire [7:0] result_emax0 = fp8_s2 ? {3'd0, emax0} : bf16_s2 ? emax1 : emax3;
  wire [7:0] result_emax2 = fp8_s2 ? {3'd0, emax2} : emax3;

  reg [255:0] operands_s3;
  reg [191:0] amount_s3;
  reg [31:0]  sticky_s3;
  reg [7:0]   float_sum_s3;
  reg [7:0]   integer_path_s3;
  reg [25:0]  emax_s3;
  reg [7:0]   special_s3;
  reg [3:0]   zero_sign_s3;
  reg [7:0]   control_s3;

  always @(posedge stage_clk[3]) begin
    operands_s3     <= next_operands;
    amount_s3       <= amounts;
    sticky_s3       <= stickies;
    float_sum_s3    <= float_sum;
    integer_path_s3 <= integer_path;
    emax_s3         <= {emax3[4:0], result_emax2, emax1[4:0], result_emax0};
    special_s3      <= special_s2;
    zero_sign_s3    <= zero_sign_s2;
    control_s3      <= {mode_s2[13:11], mode_s2[E5M2], mode_s2[E4M3], bf16_s2, mode_s2[FP32], fp_sum_s2};
  end

  // ==========================================================================
  // Stage 4: alignment
  // ==========================================================================

  wire [383:0] aligned_rows;
  wire [31:0]  row_negative;

  generate
    for (i = 0; i < 8; i = i + 1) begin : g_operand_s4
      sgr_lane_align u_align (
        .operand      (operands_s3[32*i+31:32*i]),
        .amount       (amount_s3[24*i+23:24*i]),
        .sticky       (sticky_s3[4*i+3:4*i]),
        .fp32         (control_s3[1]),
        .bf16         (control_s3[2]),
        .e4m3         (control_s3[3]),
        .e5m2         (control_s3[4]),
        .float_sum    (float_sum_s3[i]),
        .integer_path (integer_path_s3[i]),
        .aligned      (aligned_rows[48*i+47:48*i]),
        .negative     (row_negative[4*i+3:4*i])
      );
    end
  endgenerate

  reg [383:0] aligned_s4;
  reg [31:0]  negative_s4;
  reg [25:0]  emax_s4;
  reg [7:0]   special_s4;
  reg [3:0]   zero_sign_s4;
  reg [7:0]   control_s4;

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

  wire bf16_s4 = control_s4[2];
  wire fp8_s4  = control_s4[3] | control_s4[4];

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
  reg [7:0]  control_s5;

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

  wire bf16_s5   = control_s5[2];
  wire fp8_s5    = control_s5[3] | control_s5[4];
  wire fp_sum_s5 = control_s5[0];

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
  reg [7:0]  control_s6;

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

  wire bf16_s6   = control_s6[2];
  wire fp8_s6    = control_s6[3] | control_s6[4];
  wire fp_sum_s6 = control_s6[0];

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
  reg [7:0]  control_s7;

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

  wire bf16_s7 = control_s7[2];
  wire e4m3_s7 = control_s7[3];
  wire fp8_s7  = control_s7[3] | control_s7[4];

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
  reg [7:0]  control_s8;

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

  wire       fp_sum_s8 = control_s8[0];
  wire [1:0] rmode_s8  = control_s8[6:5];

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

  assign out_data = control_s8[1] ? fp32_any :
                    control_s8[2] ? bf16_result :
                    control_s8[3] ? e4m3_result :
                    control_s8[4] ? e5m2_result :
                                    normalized_s8[31:0];

  assign out_half = control_s8[7];

endmodule

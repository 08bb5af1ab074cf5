// ============================================================================
// sgr_lane_decode.v
// Field decode of one 32-bit operand word
// ============================================================================

// Every per-element output is given per 13-bit group. An element that spans
// several groups (BF16, FP32) repeats its value in each of them.

module sgr_lane_decode (
  input  wire [31:0] operand,
  input  wire [2:0]  fmt,
  output wire [3:0]  sign,
  output wire [31:0] exponent,
  output wire [3:0]  is_nan,
  output wire [3:0]  is_inf,
  output wire [3:0]  is_zero,
  output wire [47:0] significand
);

  wire is_bf16 = (fmt == 3'd2);
  wire is_e4m3 = (fmt == 3'd3);
  wire is_e5m2 = (fmt == 3'd4);
  wire is_fp8  = is_e4m3 | is_e5m2;

  // FP32 element
  wire        fp32_sign     = operand[31];
  wire [7:0]  fp32_exponent = operand[30:23];
  wire [22:0] fp32_fraction = operand[22:0];
  wire        fp32_hidden   = |fp32_exponent;

  // BF16 elements
  wire [1:0]  bf16_sign;
  wire [15:0] bf16_exponent;
  wire [13:0] bf16_fraction;
  wire [1:0]  bf16_hidden;

  genvar h;
  generate
    for (h = 0; h < 2; h = h + 1) begin : g_bf16
      assign bf16_sign[h]              = operand[16*h+15];
      assign bf16_exponent[8*h+7:8*h]  = operand[16*h+14:16*h+7];
      assign bf16_fraction[7*h+6:7*h]  = operand[16*h+6:16*h];
      assign bf16_hidden[h]            = |operand[16*h+14:16*h+7];
    end
  endgenerate

  // Per group
  genvar g;
  generate
    for (g = 0; g < 4; g = g + 1) begin : g_group
      wire [3:0] e4m3_exponent = operand[8*g+6:8*g+3];
      wire [2:0] e4m3_fraction = operand[8*g+2:8*g];
      wire [4:0] e5m2_exponent = operand[8*g+6:8*g+2];
      wire [1:0] e5m2_fraction = operand[8*g+1:8*g];

      wire [7:0] raw_exponent = is_e4m3 ? {4'd0, e4m3_exponent} :
                                is_e5m2 ? {3'd0, e5m2_exponent} :
                                is_bf16 ? bf16_exponent[8*(g/2)+7:8*(g/2)] :
                                          fp32_exponent;

      wire exponent_zero = ~|raw_exponent;
      wire exponent_ones = is_e4m3 ? (&e4m3_exponent) :
                           is_e5m2 ? (&e5m2_exponent) :
                                     (&raw_exponent);
      wire fraction_zero = is_e4m3 ? ~|e4m3_fraction :
                           is_e5m2 ? ~|e5m2_fraction :
                           is_bf16 ? ~|bf16_fraction[7*(g/2)+6:7*(g/2)] :
                                     ~|fp32_fraction;

      assign sign[g] = is_fp8  ? operand[8*g+7] :
                       is_bf16 ? bf16_sign[g/2] :
                                 fp32_sign;

      // Subnormals take the exponent of the smallest normal
      assign exponent[8*g+7:8*g] = {raw_exponent[7:1], raw_exponent[0] | exponent_zero};

      assign is_nan[g]  = is_e4m3 ? (&e4m3_exponent) & (&e4m3_fraction) :
                                    exponent_ones & ~fraction_zero;
      assign is_inf[g]  = ~is_e4m3 & exponent_ones & fraction_zero;
      assign is_zero[g] = exponent_zero & fraction_zero;
    end
  endgenerate

  // Significand placed at the top of its alignment window
  wire [47:0] fp32_significand = {fp32_hidden, fp32_fraction, 24'd0};

  wire [47:0] bf16_significand = {bf16_hidden[1], bf16_fraction[13:7], 14'd0,
                                  4'd0,
                                  bf16_hidden[0], bf16_fraction[6:0], 14'd0};

  wire [47:0] e4m3_significand;
  wire [47:0] e5m2_significand;

  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : g_fp8
      if (k < 3) begin : g_gap
        assign e4m3_significand[13*k+12:13*k+9] = 4'd0;
        assign e5m2_significand[13*k+12:13*k+9] = 4'd0;
      end

      assign e4m3_significand[13*k+8:13*k] = {|operand[8*k+6:8*k+3], operand[8*k+2:8*k], 5'd0};
      assign e5m2_significand[13*k+8:13*k] = {|operand[8*k+6:8*k+2], operand[8*k+1:8*k], 6'd0};
    end
  endgenerate

  assign significand = is_e4m3 ? e4m3_significand :
                       is_e5m2 ? e5m2_significand :
                       is_bf16 ? bf16_significand :
                                 fp32_significand;

endmodule

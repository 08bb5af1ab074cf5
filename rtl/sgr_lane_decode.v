// ============================================================================
// sgr_lane_decode.v
// Special-value flags of one 32-bit operand word
// ============================================================================

// Every output is given per byte. An element that spans several bytes
// (BF16, FP32) repeats its flags in each of them.

module sgr_lane_decode (
  input  wire [31:0] operand,
  input  wire        bf16,
  input  wire        e4m3,
  input  wire        e5m2,
  output wire [3:0]  sign,
  output wire [3:0]  is_nan,
  output wire [3:0]  is_inf,
  output wire [3:0]  is_zero
);

  wire fp8 = e4m3 | e5m2;

  // FP32 element
  wire fp32_ones          = &operand[30:23];
  wire fp32_exponent_zero = ~|operand[30:23];
  wire fp32_fraction_zero = ~|operand[22:0];

  genvar g;
  generate
    for (g = 0; g < 4; g = g + 1) begin : g_byte
      localparam integer H = 16 * (g / 2);

      // BF16 element holding this byte
      wire bf16_ones          = &operand[H+14:H+7];
      wire bf16_exponent_zero = ~|operand[H+14:H+7];
      wire bf16_fraction_zero = ~|operand[H+6:H];

      // FP8 element of this byte
      wire e4m3_ones     = &operand[8*g+6:8*g+3];
      wire e5m2_ones     = e4m3_ones & operand[8*g+2];
      wire e4m3_zero     = ~|operand[8*g+6:8*g+3];
      wire e5m2_zero     = e4m3_zero & ~operand[8*g+2];
      wire fraction3     = |operand[8*g+2:8*g];
      wire fraction2     = |operand[8*g+1:8*g];
      wire e4m3_all_ones = e4m3_ones & (&operand[8*g+2:8*g]);

      wire fp8_nan  = e4m3 ? e4m3_all_ones : e5m2_ones & fraction2;
      wire fp8_inf  = e5m2 & e5m2_ones & ~fraction2;
      wire fp8_zero = e4m3 ? e4m3_zero & ~fraction3 : e5m2_zero & ~fraction2;

      assign sign[g] = fp8  ? operand[8*g+7] :
                       bf16 ? operand[H+15] :
                              operand[31];

      assign is_nan[g]  = fp8  ? fp8_nan :
                          bf16 ? bf16_ones & ~bf16_fraction_zero :
                                 fp32_ones & ~fp32_fraction_zero;

      assign is_inf[g]  = fp8  ? fp8_inf :
                          bf16 ? bf16_ones & bf16_fraction_zero :
                                 fp32_ones & fp32_fraction_zero;

      assign is_zero[g] = fp8  ? fp8_zero :
                          bf16 ? bf16_exponent_zero & bf16_fraction_zero :
                                 fp32_exponent_zero & fp32_fraction_zero;
    end
  endgenerate

endmodule

// ============================================================================
// sgr_lane_max2.v
// Larger of two keys per element
// ============================================================================

module sgr_lane_max2 (
  input  wire [31:0] left,
  input  wire [31:0] right,
  input  wire [2:0]  fmt,
  output wire [31:0] larger
);

  wire is_bf16 = (fmt == 3'd2);
  wire is_fp8  = (fmt == 3'd3) | (fmt == 3'd4);

  // Byte compares
  wire [3:0] greater;
  wire [3:1] equal;

  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : g_byte
      assign greater[b] = left[8*b+7:8*b] > right[8*b+7:8*b];
      if (b > 0) begin : g_equal
        assign equal[b] = left[8*b+7:8*b] == right[8*b+7:8*b];
      end
    end
  endgenerate

  // Element compares
  wire upper_half = greater[3] | equal[3] & greater[2];
  wire lower_half = greater[1] | equal[1] & greater[0];
  wire whole_word = upper_half | equal[3] & equal[2] & lower_half;

  wire [3:0] take_left;

  assign take_left[3] = is_fp8 ? greater[3] : is_bf16 ? upper_half : whole_word;
  assign take_left[2] = is_fp8 ? greater[2] : is_bf16 ? upper_half : whole_word;
  assign take_left[1] = is_fp8 ? greater[1] : is_bf16 ? lower_half : whole_word;
  assign take_left[0] = is_fp8 ? greater[0] : is_bf16 ? lower_half : whole_word;

  generate
    for (b = 0; b < 4; b = b + 1) begin : g_select
      assign larger[8*b+7:8*b] = take_left[b] ? left[8*b+7:8*b] : right[8*b+7:8*b];
    end
  endgenerate

endmodule

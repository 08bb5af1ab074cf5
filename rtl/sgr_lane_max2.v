// ============================================================================
// sgr_lane_max2.v
// Larger of two keys per element
// ============================================================================

// With merge set both keys pass and are ORed, which the bitwise operations
// use. With clear set the output is zero.

module sgr_lane_max2 (
  input  wire [31:0] left,
  input  wire [31:0] right,
  input  wire        bf16,
  input  wire        fp8,
  input  wire        merge,
  input  wire        clear,
  output wire [31:0] larger
);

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

  assign take_left[3] = fp8 ? greater[3] : bf16 ? upper_half : whole_word;
  assign take_left[2] = fp8 ? greater[2] : bf16 ? upper_half : whole_word;
  assign take_left[1] = fp8 ? greater[1] : bf16 ? lower_half : whole_word;
  assign take_left[0] = fp8 ? greater[0] : bf16 ? lower_half : whole_word;

  wire [3:0] pick_left  = (take_left | {4{merge}}) & {4{~clear}};
  wire [3:0] pick_right = (~take_left | {4{merge}}) & {4{~clear}};

  generate
    for (b = 0; b < 4; b = b + 1) begin : g_select
      assign larger[8*b+7:8*b] = ({8{pick_left[b]}} & left[8*b+7:8*b]) |
                                 ({8{pick_right[b]}} & right[8*b+7:8*b]);
    end
  endgenerate

endmodule

// ============================================================================
// sgr_lane_align.v
// Segmented alignment shift with sticky bits
// ============================================================================

// Windows per format: FP32 [47:0], BF16 [21:6] and [47:32], FP8 [13k+8:13k].
// Bits shifted below a window are ORed into its lowest bit.

module sgr_lane_align (
  input  wire [47:0] row,
  input  wire [23:0] shift,
  input  wire [2:0]  fmt,
  output wire [47:0] aligned
);

  wire is_bf16 = (fmt == 3'd2);
  wire is_fp8  = (fmt == 3'd3) | (fmt == 3'd4);

  wire [48*7-1:0] level;
  wire [48*6-1:0] lost;

  assign level[47:0] = row;

  // Shift stages
  genvar j;
  genvar i;
  generate
    for (j = 0; j < 6; j = j + 1) begin : g_stage
      for (i = 0; i < 48; i = i + 1) begin : g_bit
        localparam integer TOP32 = 47;
        localparam integer LOW32 = 0;
        localparam integer TOP16 = (i < 26) ? 21 : 47;
        localparam integer LOW16 = (i < 26) ? 6 : 32;
        localparam integer TOP8  = 13 * (i / 13) + 8;
        localparam integer LOW8  = 13 * (i / 13);
        localparam integer SOURCE = i + (1 << j);

        localparam KEEP32 = (i >= LOW32) && (SOURCE <= TOP32);
        localparam KEEP16 = (i >= LOW16) && (SOURCE <= TOP16);
        localparam KEEP8  = (i >= LOW8)  && (SOURCE <= TOP8);
        localparam LOSE32 = (i >= LOW32) && (i <= TOP32) && (i < LOW32 + (1 << j));
        localparam LOSE16 = (i >= LOW16) && (i <= TOP16) && (i < LOW16 + (1 << j));
        localparam LOSE8  = (i >= LOW8)  && (i <= TOP8)  && (i < LOW8  + (1 << j));

        wire keep = is_fp8 ? KEEP8 : is_bf16 ? KEEP16 : KEEP32;
        wire lose = is_fp8 ? LOSE8 : is_bf16 ? LOSE16 : LOSE32;
        wire take = shift[6*(i/13)+j];
        wire here = level[48*j+i];
        wire from;

        if (SOURCE < 48) begin : g_source
          assign from = level[48*j+SOURCE];
        end else begin : g_none
          assign from = 1'b0;
        end

        assign level[48*(j+1)+i] = take ? (keep & from) : here;
        assign lost[48*j+i]      = take & lose & here;
      end
    end
  endgenerate

  // Sticky per group, then per element
  wire [47:0] lost_any = lost[47:0] | lost[95:48] | lost[143:96] |
                         lost[191:144] | lost[239:192] | lost[287:240];

  wire [3:0] group_sticky;

  assign group_sticky[0] = |lost_any[12:0];
  assign group_sticky[1] = |lost_any[25:13];
  assign group_sticky[2] = |lost_any[38:26];
  assign group_sticky[3] = |lost_any[47:39];

  wire fp32_sticky = |group_sticky;
  wire bf16_sticky_low  = group_sticky[0] | group_sticky[1];
  wire bf16_sticky_high = group_sticky[2] | group_sticky[3];

  wire [47:0] sticky_bits = is_fp8  ? {8'd0, group_sticky[3], 12'd0, group_sticky[2], 12'd0, group_sticky[1], 12'd0, group_sticky[0]} :
                            is_bf16 ? {15'd0, bf16_sticky_high, 25'd0, bf16_sticky_low, 6'd0} :
                                      {47'd0, fp32_sticky};

  assign aligned = level[48*6+47:48*6] | sticky_bits;

endmodule

// ============================================================================
// sgr_lane_align.v
// Segmented alignment shift of one operand
// ============================================================================

// Windows per format: FP32 [47:0], BF16 [21:6] and [47:32], FP8 [13k+8:13k].
// The shift runs in 13-bit groups that pass bits down only within an
// element. Integer words enter at [31:0] and are not shifted.

module sgr_lane_align (
  input  wire [31:0] operand,
  input  wire [23:0] amount,
  input  wire [3:0]  sticky,
  input  wire        fp32,
  input  wire        bf16,
  input  wire        e4m3,
  input  wire        e5m2,
  input  wire        float_sum,
  input  wire        integer_path,
  output wire [47:0] aligned,
  output wire [3:0]  negative
);

  wire fp8 = e4m3 | e5m2;

  // Significands at the top of their windows
  wire [47:0] fp32_row;
  wire [47:0] bf16_row;
  wire [47:0] e4m3_row;
  wire [47:0] e5m2_row;

  assign fp32_row = {|operand[30:23], operand[22:0], 24'd0};
  assign bf16_row = {|operand[30:23], operand[22:16], 18'd0, |operand[14:7], operand[6:0], 14'd0};

  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : g_fp8
      if (k < 3) begin : g_gap
        assign e4m3_row[13*k+12:13*k+9] = 4'd0;
        assign e5m2_row[13*k+12:13*k+9] = 4'd0;
      end
      assign e4m3_row[13*k+8:13*k] = {|operand[8*k+6:8*k+3], operand[8*k+2:8*k], 5'd0};
      assign e5m2_row[13*k+8:13*k] = {|operand[8*k+6:8*k+2], operand[8*k+1:8*k], 6'd0};
    end
  endgenerate

  wire use_float = ~integer_path;

  wire [47:0] placed = ({48{use_float & fp32}} & fp32_row) |
                       ({48{use_float & bf16}} & bf16_row) |
                       ({48{use_float & e4m3}} & e4m3_row) |
                       ({48{use_float & e5m2}} & e5m2_row) |
                       ({48{integer_path}} & {16'd0, operand});

  // Distance of each group
  wire [5:0] distance3 = amount[23:18];
  wire       beyond3   = amount[17];
  wire [5:0] distance1 = amount[16:11];
  wire       beyond1   = amount[10];
  wire [4:0] distance2 = amount[9:5];
  wire [4:0] distance0 = amount[4:0];

  wire [5:0] group_distance3 = distance3;
  wire [5:0] group_distance2 = fp8 ? {1'b0, distance2} : distance3;
  wire [5:0] group_distance1 = fp32 ? distance3 : distance1;
  wire [5:0] group_distance0 = fp32 ? distance3 : bf16 ? distance1 : {1'b0, distance0};

  wire [3:0] beyond = fp32 ? {4{beyond3}} : bf16 ? {beyond3, beyond3, beyond1, beyond1} : 4'd0;

  // Shifts of every group, and of bits [5:0], which BF16 leaves empty
  wire [29:0] take = {30{float_sum}} & {group_distance0 & {6{~bf16}},
                                        group_distance3, group_distance2,
                                        group_distance1, group_distance0};

  // Operands outside the sum are cleared at the last level
  wire [4:0] clear = {5{~float_sum & ~integer_path}} | {5{float_sum}} & {beyond[0], beyond};

  // Carry from group to group: FP32 always, BF16 within an element
  wire pass10 = fp32 | bf16;
  wire pass21 = fp32;
  wire pass32 = fp32 | bf16;

  wire [48*7-1:0] level;

  assign level[47:0] = placed;

  genvar j;
  genvar i;
  generate
    for (j = 0; j < 6; j = j + 1) begin : g_level
      for (i = 0; i < 48; i = i + 1) begin : g_bit
        localparam integer SOURCE = i + (1 << j);
        localparam integer GROUP  = i / 13;
        localparam integer FROM   = SOURCE / 13;
        localparam integer SELECT = (i < 6) ? 4 : GROUP;

        wire shift = take[6*SELECT+j];
        wire keep  = (j == 5) ? ~shift & ~clear[SELECT] : ~shift;
        wire move  = (j == 5) ? shift & ~clear[SELECT] : shift;
        wire here  = level[48*j+i];
        wire pass;
        wire from;

        if (SOURCE > 47) begin : g_none
          assign pass = 1'b0;
          assign from = 1'b0;
        end else begin : g_source
          assign from = level[48*j+SOURCE];
          if (FROM == GROUP) begin : g_same
            assign pass = 1'b1;
          end else if (GROUP == 0 && FROM == 1) begin : g_10
            assign pass = pass10;
          end else if (GROUP == 1 && FROM == 2) begin : g_21
            assign pass = pass21;
          end else if (GROUP == 2 && FROM == 3) begin : g_32
            assign pass = pass32;
          end else begin : g_far
            assign pass = fp32;
          end
        end

        assign level[48*(j+1)+i] = (move & pass & from) | (keep & here);
      end
    end
  endgenerate

  // Sticky bits at the bottom of each window
  wire [3:0] bits = {4{float_sum}} & sticky;

  wire [47:0] sticky_bits = {8'd0, fp8 & bits[3], 6'd0, bf16 & bits[3], 5'd0,
                             fp8 & bits[2], 12'd0, fp8 & bits[1], 6'd0, bf16 & bits[1], 5'd0,
                             fp32 & bits[3] | fp8 & bits[0]};

  // BF16 passes group 3 into group 2 for element 1's window [47:32], and
  // within group 2 the shift would carry its bits on into [31:26], below the
  // window. They are dropped there, as the sticky bit already counts them.
  wire [47:0] window = {16'hFFFF, {6{~(use_float & bf16)}}, 26'h3FF_FFFF};

  assign aligned = level[48*6+47:48*6] & window | sticky_bits;

  // Sign of each group
  assign negative[3] = float_sum & operand[31];
  assign negative[2] = float_sum & (fp8 ? operand[23] : operand[31]);
  assign negative[1] = float_sum & (fp32 ? operand[31] : operand[15]);
  assign negative[0] = float_sum & (fp32 ? operand[31] : bf16 ? operand[15] : operand[7]);

endmodule

// ============================================================================
// sgr_lane_amount.v
// Alignment distances and sticky bits of one operand
// ============================================================================

// Exponents sit in four slots: slot 3 holds FP32, BF16 element 1 and FP8
// element 3, slot 1 BF16 element 0 and FP8 element 1, slots 2 and 0 FP8
// elements 2 and 0. A distance of 64 or more is flagged as beyond, and the
// sticky bit compares the distance with the significand's trailing zeros.

module sgr_lane_amount (
  input  wire [30:0] operand,
  input  wire [7:0]  emax3,
  input  wire [7:0]  emax1,
  input  wire [4:0]  emax2,
  input  wire [4:0]  emax0,
  input  wire        bf16,
  input  wire        e4m3,
  input  wire        e5m2,
  output wire [23:0] amount,
  output wire [3:0]  sticky
);

  wire fp8 = e4m3 | e5m2;

  function [4:0] trailing24;
    input [23:0] value;
    integer n;
    begin
      trailing24 = 5'd24;
      for (n = 23; n >= 0; n = n - 1) begin
        if (value[n]) begin
          trailing24 = n[4:0];
        end
      end
    end
  endfunction

  function [3:0] trailing8;
    input [7:0] value;
    integer n;
    begin
      trailing8 = 4'd8;
      for (n = 7; n >= 0; n = n - 1) begin
        if (value[n]) begin
          trailing8 = n[3:0];
        end
      end
    end
  endfunction

  // FP8 exponent fields
  wire [19:0] fp8_field;
  wire [23:0] fp8_threshold;
  wire [3:0]  fp8_nonzero;

  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : g_fp8
      wire [4:0] field = e5m2 ? operand[8*k+6:8*k+2] : {1'b0, operand[8*k+6:8*k+3]};
      wire       hidden = |field;
      wire       low = operand[8*k];
      wire       middle = operand[8*k+1];
      wire       upper = e4m3 & operand[8*k+2];

      // Guard bits plus trailing zeros of the significand
      assign fp8_threshold[6*k+5:6*k] = low    ? (e4m3 ? 6'd5 : 6'd6) :
                                        middle ? (e4m3 ? 6'd6 : 6'd7) :
                                        upper  ? 6'd7 :
                                                 6'd8;

      assign fp8_field[5*k+4:5*k] = field;
      assign fp8_nonzero[k]       = hidden | low | middle | upper;
    end
  endgenerate

  // Slot exponents, subnormals taking the smallest normal exponent
  wire [7:0] raw3 = fp8 ? {3'd0, fp8_field[19:15]} : operand[30:23];
  wire [7:0] raw1 = fp8 ? {3'd0, fp8_field[9:5]}   : operand[14:7];
  wire [4:0] raw2 = fp8_field[14:10];
  wire [4:0] raw0 = fp8_field[4:0];

  wire hidden3 = |raw3;
  wire hidden1 = |raw1;
  wire hidden2 = |raw2;
  wire hidden0 = |raw0;

  wire [7:0] exponent3 = {raw3[7:1], raw3[0] | ~hidden3};
  wire [7:0] exponent1 = {raw1[7:1], raw1[0] | ~hidden1};
  wire [4:0] exponent2 = {raw2[4:1], raw2[0] | ~hidden2};
  wire [4:0] exponent0 = {raw0[4:1], raw0[0] | ~hidden0};

  wire [7:0] distance3 = emax3 - exponent3;
  wire [7:0] distance1 = emax1 - exponent1;
  wire [4:0] distance2 = emax2 - exponent2;
  wire [4:0] distance0 = emax0 - exponent0;

  assign amount = {distance3[5:0], |distance3[7:6], distance1[5:0], |distance1[7:6], distance2, distance0};

  // Sticky thresholds
  wire [4:0] fp32_trailing  = trailing24({hidden3, operand[22:0]});
  wire [3:0] upper_trailing = trailing8({hidden3, operand[22:16]});
  wire [3:0] lower_trailing = trailing8({hidden1, operand[6:0]});

  wire [5:0] threshold3 = fp8  ? fp8_threshold[23:18] :
                          bf16 ? {2'd0, upper_trailing} + 6'd8 :
                                 {1'b0, fp32_trailing} + 6'd24;
  wire [5:0] threshold1 = fp8  ? fp8_threshold[11:6] :
                                 {2'd0, lower_trailing} + 6'd8;

  wire nonzero3 = fp8  ? fp8_nonzero[3] :
                  bf16 ? hidden3 | (|operand[22:16]) :
                         hidden3 | (|operand[22:0]);
  wire nonzero1 = fp8 ? fp8_nonzero[1] : hidden1 | (|operand[6:0]);

  assign sticky[3] = nonzero3 & (distance3 > {2'd0, threshold3});
  assign sticky[1] = nonzero1 & (distance1 > {2'd0, threshold1});
  assign sticky[2] = fp8_nonzero[2] & ({1'b0, distance2} > fp8_threshold[17:12]);
  assign sticky[0] = fp8_nonzero[0] & ({1'b0, distance0} > fp8_threshold[5:0]);

endmodule

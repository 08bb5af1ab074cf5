// ============================================================================
// sgr_lane_round.v
// Round and pack one floating-point element
// ============================================================================

// SATURATE selects the E4M3 rule, in which every overflow gives the largest
// finite magnitude because the format has no infinity.

module sgr_lane_round #(
  parameter integer P        = 24,
  parameter integer E        = 8,
  parameter integer LAST     = 254,
  parameter integer SATURATE = 0
) (
  input  wire [P-1:0]   quotient,
  input  wire           round_bit,
  input  wire           sticky,
  input  wire           sign,
  input  wire [8:0]     exponent,
  input  wire [1:0]     rmode,
  output wire [E+P-1:0] result
);

  localparam integer M = P - 1;
  localparam [9:0] LIMIT = LAST[9:0];

  // Increment decision
  wire inexact = round_bit | sticky;
  wire round_up = (rmode == 2'd0) ? round_bit & (sticky | quotient[0]) :
                  (rmode == 2'd1) ? 1'b0 :
                  (rmode == 2'd2) ? sign & inexact :
                                    ~sign & inexact;

  wire [P:0] rounded = {1'b0, quotient} + {{P{1'b0}}, round_up};

  // Exponent after rounding
  wire [9:0] final_exponent = rounded[P] ? {1'b0, exponent} + 10'd1 :
                              rounded[M] ? {1'b0, exponent} :
                                           10'd0;

  wire [M-1:0] fraction = rounded[P] ? {M{1'b0}} : rounded[M-1:0];

  // Overflow
  wire [E-1:0] all_ones = {E{1'b1}};
  wire [M-1:0] fraction_ones = {M{1'b1}};

  wire overflow;
  wire [E+M-1:0] overflow_magnitude;

  generate
    if (SATURATE != 0) begin : g_saturate
      assign overflow = (final_exponent > LIMIT) | (final_exponent == LIMIT) & (&fraction);
      assign overflow_magnitude = {all_ones, fraction_ones} - 1'b1;
    end else begin : g_ieee
      wire to_infinity = (rmode == 2'd0) |
                         (rmode == 2'd2) & sign |
                         (rmode == 2'd3) & ~sign;
      assign overflow = final_exponent > LIMIT;
      assign overflow_magnitude = to_infinity ? {all_ones, {M{1'b0}}} :
                                                {all_ones - 1'b1, fraction_ones};
    end
  endgenerate

  assign result = overflow ? {sign, overflow_magnitude} :
                             {sign, final_exponent[E-1:0], fraction};

endmodule

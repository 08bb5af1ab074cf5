// ============================================================================
// sgr_lane_csa.v
// Segmented 3:2 carry-save adder, 52 bits
// ============================================================================

module sgr_lane_csa (
  input  wire [51:0] in_a,
  input  wire [51:0] in_b,
  input  wire [51:0] in_c,
  input  wire [51:0] carry_kill,
  output wire [51:0] sum,
  output wire [51:0] carry
);

  wire [50:0] majority = (in_a[50:0] & in_b[50:0]) | (in_a[50:0] & in_c[50:0]) | (in_b[50:0] & in_c[50:0]);

  assign sum   = in_a ^ in_b ^ in_c;
  assign carry = {majority, 1'b0} & ~carry_kill;

endmodule

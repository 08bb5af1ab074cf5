// ============================================================================
// sgr_lane_lzc13.v
// Leading-zero count of a 13-bit group
// ============================================================================

module sgr_lane_lzc13 (
  input  wire [12:0] value,
  output reg  [3:0]  count
);

  integer i;

  always @(*) begin
    count = 4'd13;
    for (i = 0; i < 13; i = i + 1) begin
      if (value[i]) begin
        count = 4'd12 - i[3:0];
      end
    end
  end

endmodule

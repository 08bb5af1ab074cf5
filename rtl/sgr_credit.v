// ============================================================================
// sgr_credit.v
// Owed-credit counters and credit return
// ============================================================================

module sgr_credit #(
  parameter integer DEPTH   = 128,
  parameter integer HOLDOFF = 16
) (
  input  wire       core_clk,
  input  wire       core_srst_n,
  input  wire [7:0] slot_freed,
  input  wire       ingress_closed,
  output reg  [7:0] ing_credit
);

  // ==========================================================================
  // Hold-off after reset
  // ==========================================================================

  // No credit leaves for HOLDOFF cycles after reset, so that a sender that
  // leaves its own reset a little later still sees every initial credit.
  reg [4:0] holdoff_count;
  wire      holdoff_done = (holdoff_count == HOLDOFF[4:0]);

  always @(posedge core_clk) begin
    if (!core_srst_n)
      holdoff_count <= 5'd0;
    else if (!holdoff_done)
      holdoff_count <= holdoff_count + 5'd1;
  end

  // ==========================================================================
  // Owed credits
  // ==========================================================================

  genvar c;
  generate
    for (c = 0; c < 8; c = c + 1) begin : gen_contributor
      reg  [7:0] owed;
      wire       pulse = holdoff_done & ~ingress_closed & (owed != 8'd0);

      // The freed slot comes late from the grant, so it only selects.
      wire [7:0] owed_kept  = owed - {7'd0, pulse};
      wire [7:0] owed_freed = owed_kept + 8'd1;

      always @(posedge core_clk) begin
        if (!core_srst_n) begin
          owed          <= DEPTH[7:0];
          ing_credit[c] <= 1'b0;
        end else begin
          owed          <= slot_freed[c] ? owed_freed : owed_kept;
          ing_credit[c] <= pulse;
        end
      end
    end
  endgenerate

endmodule

// ============================================================================
// sgr_group_capture.v
// Core copy of the group table
// ============================================================================

module sgr_group_capture (
  input  wire        core_clk,
  input  wire        core_srst_n,
  input  wire        scan_en,

  input  wire [7:0]  group_enable,
  input  wire [23:0] group_op,
  input  wire [23:0] group_fmt,
  input  wire [15:0] group_rmode,
  input  wire [63:0] group_mask,
  input  wire        clear_toggle,

  output wire [63:0] member,
  output wire [23:0] live_op,
  output wire [23:0] live_fmt,
  output wire [15:0] live_rmode,
  output wire        clear_flags,
  output reg         clear_history
);

  // ==========================================================================
  // Enable crossing
  // ==========================================================================

  wire [7:0] enable_sync;

  sgr_sync #(.WIDTH(8)) u_enable_sync (
    .clk    (core_clk),
    .srst_n (core_srst_n),
    .d      (group_enable),
    .q      (enable_sync)
  );

  reg [7:0] enable_seen;

  always @(posedge core_clk) begin
    if (!core_srst_n)
      enable_seen <= 8'd0;
    else
      enable_seen <= enable_sync;
  end

  wire [7:0] enable_rise = enable_sync & ~enable_seen;

  // ==========================================================================
  // Field capture
  // ==========================================================================

  // The fields cross without synchronizers. They are loaded only in the
  // cycle after the synchronized enable rises, by which time software has
  // left them unchanged for at least two hclk cycles.
  genvar g;
  generate
    for (g = 0; g < 8; g = g + 1) begin : gen_group
      wire       field_clk;
      reg  [2:0] op;
      reg  [2:0] fmt;
      reg  [1:0] rmode;
      reg  [7:0] mask;

      sgr_icg u_icg (
        .clk         (core_clk),
        .enable      (enable_rise[g] | ~core_srst_n),
        .test_enable (scan_en),
        .gated_clk   (field_clk)
      );

      always @(posedge field_clk) begin
        op    <= group_op[3*g+2:3*g];
        fmt   <= group_fmt[3*g+2:3*g];
        rmode <= group_rmode[2*g+1:2*g];
        mask  <= group_mask[8*g+7:8*g];
      end

      wire legal = (op <= 3'd5) & (fmt <= 3'd4) & (|mask);
      wire live  = enable_seen[g] & legal;

      assign member[8*g+7:8*g]       = {8{live}} & mask;
      assign live_op[3*g+2:3*g]      = op;
      assign live_fmt[3*g+2:3*g]     = fmt;
      assign live_rmode[2*g+1:2*g]   = rmode;
    end
  endgenerate

  // ==========================================================================
  // Flag clear
  // ==========================================================================

  wire toggle_sync;

  sgr_sync #(.WIDTH(1)) u_clear_sync (
    .clk    (core_clk),
    .srst_n (core_srst_n),
    .d      (clear_toggle),
    .q      (toggle_sync)
  );

  always @(posedge core_clk) begin
    if (!core_srst_n)
      clear_history <= 1'b0;
    else
      clear_history <= toggle_sync;
  end

  assign clear_flags = toggle_sync ^ clear_history;

endmodule

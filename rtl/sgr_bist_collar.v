// ============================================================================
// sgr_bist_collar.v
// Memory test access and compare for eight buffers
// ============================================================================

module sgr_bist_collar (
  input  wire         core_clk,
  input  wire         core_srst_n,
  input  wire         test_mode,

  // Functional side
  input  wire [7:0]   func_write_enable,
  input  wire [55:0]  func_write_addr,
  input  wire [511:0] func_write_data,
  input  wire [7:0]   func_read_enable,
  input  wire [55:0]  func_read_addr,

  // Test commands
  input  wire         bist_mode,
  input  wire         bist_we,
  input  wire         bist_re,
  input  wire [6:0]   bist_addr,
  input  wire         bist_wdata,
  input  wire         bist_check,
  input  wire         bist_expect,
  input  wire         bist_clear,
  output reg  [7:0]   bist_fail,

  // Memory side
  output wire [7:0]   ram_write_enable,
  output wire [55:0]  ram_write_addr,
  output wire [511:0] ram_write_data,
  output wire [7:0]   ram_read_enable,
  output wire [55:0]  ram_read_addr,
  input  wire [511:0] ram_read_data
);

  // ==========================================================================
  // Memory pin select
  // ==========================================================================

  // Scan test must not disturb the memories, so both enables are held off
  wire access_allowed = ~test_mode;

  assign ram_write_enable = {8{access_allowed}} & (bist_mode ? {8{bist_we}} : func_write_enable);
  assign ram_read_enable  = {8{access_allowed}} & (bist_mode ? {8{bist_re}} : func_read_enable);
  assign ram_write_addr   = bist_mode ? {8{bist_addr}} : func_write_addr;
  assign ram_read_addr    = bist_mode ? {8{bist_addr}} : func_read_addr;
  assign ram_write_data   = bist_mode ? {512{bist_wdata}} : func_write_data;

  // ==========================================================================
  // Compare, one cycle after the read command
  // ==========================================================================

  reg check_pending;
  reg expect_pending;

  always @(posedge core_clk) begin
    if (!core_srst_n) begin
      check_pending <= 1'b0;
    end else begin
      check_pending <= bist_mode & bist_re & bist_check;
    end
  end

  always @(posedge core_clk) begin
    expect_pending <= bist_expect;
  end

  wire [7:0] mismatch;

  genvar c;
  generate
    for (c = 0; c < 8; c = c + 1) begin : g_compare
      assign mismatch[c] = |(ram_read_data[64*c+63:64*c] ^ {64{expect_pending}});
    end
  endgenerate

  always @(posedge core_clk) begin
    if (!core_srst_n || bist_clear) begin
      bist_fail <= 8'd0;
    end else if (check_pending) begin
      bist_fail <= bist_fail | mismatch;
    end
  end

endmodule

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
  // Command register
  // ==========================================================================

  // The commands come down the top's column; one register here keeps the
  // column's wire out of the macros' setup and hold.
  reg       test_active;
  reg       test_write;
  reg       test_read;
  reg [6:0] test_addr;
  reg       test_wdata;
  reg       test_check;
  reg       test_expect;
  reg       test_clear;

  always @(posedge core_clk) begin
    if (!core_srst_n) begin
      test_active <= 1'b0;
      test_write  <= 1'b0;
      test_read   <= 1'b0;
      test_check  <= 1'b0;
      test_clear  <= 1'b0;
    end else begin
      test_active <= bist_mode;
      test_write  <= bist_we;
      test_read   <= bist_re;
      test_check  <= bist_check;
      test_clear  <= bist_clear;
    end
  end

  always @(posedge core_clk) begin
    test_addr   <= bist_addr;
    test_wdata  <= bist_wdata;
    test_expect <= bist_expect;
  end

  // ==========================================================================
  // Memory pin select
  // ==========================================================================

  // Scan test must not disturb the memories, so both enables are held off
  wire access_allowed = ~test_mode;

  assign ram_write_enable = {8{access_allowed}} & (test_active ? {8{test_write}} : func_write_enable);
  assign ram_read_enable  = {8{access_allowed}} & (test_active ? {8{test_read}} : func_read_enable);
  assign ram_write_addr   = test_active ? {8{test_addr}} : func_write_addr;
  assign ram_read_addr    = test_active ? {8{test_addr}} : func_read_addr;
  assign ram_write_data   = test_active ? {512{test_wdata}} : func_write_data;

  // ==========================================================================
  // Compare, one cycle after the read command
  // ==========================================================================

  reg check_pending;
  reg expect_pending;

  always @(posedge core_clk) begin
    if (!core_srst_n) begin
      check_pending <= 1'b0;
    end else begin
      check_pending <= test_active & test_read & test_check;
    end
  end

  always @(posedge core_clk) begin
    expect_pending <= test_expect;
  end

  wire [7:0] mismatch;

  genvar c;
  generate
    for (c = 0; c < 8; c = c + 1) begin : g_compare
      assign mismatch[c] = |(ram_read_data[64*c+63:64*c] ^ {64{expect_pending}});
    end
  endgenerate

  always @(posedge core_clk) begin
    if (!core_srst_n || test_clear) begin
      bist_fail <= 8'd0;
    end else if (check_pending) begin
      bist_fail <= bist_fail | mismatch;
    end
  end

endmodule

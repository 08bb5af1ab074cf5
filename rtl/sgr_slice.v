// ============================================================================
// sgr_slice.v
// Reduction slice: eight buffers and the reduction tree
// ============================================================================

module sgr_slice (
  input  wire         core_clk,
  input  wire         core_srst_n,

  // Ingress and write command
  input  wire [511:0] wr_data,
  input  wire [7:0]   wr_valid,
  input  wire [55:0]  wr_addr,

  // Read command
  input  wire         rd_valid,
  input  wire [7:0]   rd_en,
  input  wire [55:0]  rd_addr,
  input  wire [2:0]   rd_op,
  input  wire [2:0]   rd_fmt,
  input  wire [1:0]   rd_rmode,

  // Memory test
  input  wire         bist_mode,
  input  wire         bist_we,
  input  wire         bist_re,
  input  wire [6:0]   bist_addr,
  input  wire         bist_wdata,
  input  wire         bist_check,
  input  wire         bist_expect,
  input  wire         bist_clear,
  output wire [7:0]   bist_fail,

  // Scan
  input  wire         scan_en,
  input  wire         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  // Chains are stitched after placement
  input  wire [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [15:0]  scan_out,

  // Result
  output wire [63:0]  res_data
);

  assign scan_out = 16'd0;

  wire reset_active = ~core_srst_n;

  genvar c;

  // ==========================================================================
  // Write data registers
  // ==========================================================================

  // The top's write command reaches the far slices late in its cycle, too
  // late to meet the macro's 50 ps hold and its setup at once. Command and
  // data therefore pass one more register here, and the macro writes at edge 3,
  // still one edge before the earliest read of the slot at edge 4.
  //
  // The arrival register takes wr_data at every edge. A clock gate opened by
  // the raw ing_valid would have to see that valid in cycle 0 up to 350 um
  // from its pin, which the top's 410 ps ingress budget leaves no time for.
  // Under full traffic every such gate is open anyway, and the virus power
  // does not change. The hold register keeps its gate on the write command.
  wire [511:0] write_data_q;

  generate
    for (c = 0; c < 8; c = c + 1) begin : g_write
      wire       hold_clk;
      reg [63:0] arrived;
      reg [63:0] data;

      always @(posedge core_clk) begin
        arrived <= wr_data[64*c+63:64*c];
      end

      sgr_icg u_hold_icg (
        .clk         (core_clk),
        .enable      (wr_valid[c] | reset_active),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
      );

      always @(posedge hold_clk) begin
        data <= arrived;
      end

      assign write_data_q[64*c+63:64*c] = data;
    end
  endgenerate

  // ==========================================================================
  // Write command register
  // ==========================================================================

  reg [7:0]  write_enable_q;
  reg [55:0] write_addr_q;

  always @(posedge core_clk) begin
    if (!core_srst_n) begin
      write_enable_q <= 8'd0;
    end else begin
      write_enable_q <= wr_valid;
    end
  end

  always @(posedge core_clk) begin
    write_addr_q <= wr_addr;
  end

  // ==========================================================================
  // Read command register
  // ==========================================================================

  reg        command_valid;
  reg [7:0]  command_enable;
  reg [55:0] command_addr;
  reg [7:0]  command_setting;

  always @(posedge core_clk) begin
    if (!core_srst_n) begin
      command_valid  <= 1'b0;
      command_enable <= 8'd0;
    end else begin
      command_valid  <= rd_valid;
      command_enable <= rd_en;
    end
  end

  always @(posedge core_clk) begin
    command_addr    <= rd_addr;
    command_setting <= {rd_rmode, rd_fmt, rd_op};
  end

  wire [7:0] read_enable = {8{command_valid}} & command_enable;

  // ==========================================================================
  // Buffers and memory test collar
  // ==========================================================================

  wire [7:0]   ram_write_enable;
  wire [55:0]  ram_write_addr;
  wire [511:0] ram_write_data;
  wire [7:0]   ram_read_enable;
  wire [55:0]  ram_read_addr;
  wire [511:0] ram_read_data;

  sgr_bist_collar u_bist (
    .core_clk          (core_clk),
    .core_srst_n       (core_srst_n),
    .test_mode         (test_mode),
    .func_write_enable (write_enable_q),
    .func_write_addr   (write_addr_q),
    .func_write_data   (write_data_q),
    .func_read_enable  (read_enable),
    .func_read_addr    (command_addr),
    .bist_mode         (bist_mode),
    .bist_we           (bist_we),
    .bist_re           (bist_re),
    .bist_addr         (bist_addr),
    .bist_wdata        (bist_wdata),
    .bist_check        (bist_check),
    .bist_expect       (bist_expect),
    .bist_clear        (bist_clear),
    .bist_fail         (bist_fail),
    .ram_write_enable  (ram_write_enable),
    .ram_write_addr    (ram_write_addr),
    .ram_write_data    (ram_write_data),
    .ram_read_enable   (ram_read_enable),
    .ram_read_addr     (ram_read_addr),
    .ram_read_data     (ram_read_data)
  );

  sgr_buf_ram u_buf0 (
    .clk          (core_clk),
    .read_enable  (ram_read_enable[0]),
    .read_addr    (ram_read_addr[6:0]),
    .read_data    (ram_read_data[63:0]),
    .write_enable (ram_write_enable[0]),
    .write_addr   (ram_write_addr[6:0]),
    .write_data   (ram_write_data[63:0])
  );

  sgr_buf_ram u_buf1 (
    .clk          (core_clk),
    .read_enable  (ram_read_enable[1]),
    .read_addr    (ram_read_addr[13:7]),
    .read_data    (ram_read_data[127:64]),
    .write_enable (ram_write_enable[1]),
    .write_addr   (ram_write_addr[13:7]),
    .write_data   (ram_write_data[127:64])
  );

  sgr_buf_ram u_buf2 (
    .clk          (core_clk),
    .read_enable  (ram_read_enable[2]),
    .read_addr    (ram_read_addr[20:14]),
    .read_data    (ram_read_data[191:128]),
    .write_enable (ram_write_enable[2]),
    .write_addr   (ram_write_addr[20:14]),
    .write_data   (ram_write_data[191:128])
  );

  sgr_buf_ram u_buf3 (
    .clk          (core_clk),
    .read_enable  (ram_read_enable[3]),
    .read_addr    (ram_read_addr[27:21]),
    .read_data    (ram_read_data[255:192]),
    .write_enable (ram_write_enable[3]),
    .write_addr   (ram_write_addr[27:21]),
    .write_data   (ram_write_data[255:192])
  );

  sgr_buf_ram u_buf4 (
    .clk          (core_clk),
    .read_enable  (ram_read_enable[4]),
    .read_addr    (ram_read_addr[34:28]),
    .read_data    (ram_read_data[319:256]),
    .write_enable (ram_write_enable[4]),
    .write_addr   (ram_write_addr[34:28]),
    .write_data   (ram_write_data[319:256])
  );

  sgr_buf_ram u_buf5 (
    .clk          (core_clk),
    .read_enable  (ram_read_enable[5]),
    .read_addr    (ram_read_addr[41:35]),
    .read_data    (ram_read_data[383:320]),
    .write_enable (ram_write_enable[5]),
    .write_addr   (ram_write_addr[41:35]),
    .write_data   (ram_write_data[383:320])
  );

  sgr_buf_ram u_buf6 (
    .clk          (core_clk),
    .read_enable  (ram_read_enable[6]),
    .read_addr    (ram_read_addr[48:42]),
    .read_data    (ram_read_data[447:384]),
    .write_enable (ram_write_enable[6]),
    .write_addr   (ram_write_addr[48:42]),
    .write_data   (ram_write_data[447:384])
  );

  sgr_buf_ram u_buf7 (
    .clk          (core_clk),
    .read_enable  (ram_read_enable[7]),
    .read_addr    (ram_read_addr[55:49]),
    .read_data    (ram_read_data[511:448]),
    .write_enable (ram_write_enable[7]),
    .write_addr   (ram_write_addr[55:49]),
    .write_data   (ram_write_data[511:448])
  );

  // ==========================================================================
  // Read-data register
  // ==========================================================================

  reg        fetch_valid;
  reg [7:0]  fetch_mask;
  reg [12:0] fetch_setting;

  always @(posedge core_clk) begin
    if (!core_srst_n) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= command_valid;
    end
  end

  // Operation and format decoded to one-hot for the lanes
  wire [2:0] command_op  = command_setting[2:0];
  wire [2:0] command_fmt = command_setting[5:3];
  wire [5:0] operation;
  wire [4:0] format;

  genvar k;
  generate
    for (k = 0; k < 6; k = k + 1) begin : g_operation
      assign operation[k] = (command_op == k);
    end
    for (k = 0; k < 5; k = k + 1) begin : g_format
      assign format[k] = (command_fmt == k);
    end
  endgenerate

  always @(posedge core_clk) begin
    fetch_mask    <= command_enable;
    fetch_setting <= {command_setting[7:6], format, operation};
  end

  wire [511:0] row_data;
  reg [7:0]   row_mask;
  reg [12:0]  row_setting;
  reg         row_valid;

  generate
    for (c = 0; c < 8; c = c + 1) begin : g_read
      wire       gated_clk;
      reg [63:0] data;

      sgr_icg u_icg (
        .clk         (core_clk),
        .enable      (fetch_valid & fetch_mask[c] | reset_active),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always @(posedge gated_clk) begin
        data <= ram_read_data[64*c+63:64*c];
      end

      assign row_data[64*c+63:64*c] = data;
    end
  endgenerate

  wire row_clk;

  sgr_icg u_icg_row (
    .clk         (core_clk),
    .enable      (fetch_valid | reset_active),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always @(posedge row_clk) begin
    row_mask    <= fetch_mask;
    row_setting <= fetch_setting;
  end

  always @(posedge core_clk) begin
    if (!core_srst_n) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= fetch_valid;
    end
  end

  // ==========================================================================
  // Lanes and east output register
  // ==========================================================================

  // Two alignment lanes: lane 0 takes bits [31:0] of every contributor's
  // word and lane 1 bits [63:32], so every format reduces one row per cycle.
  genvar w;

  wire [255:0] low_data;
  wire [255:0] high_data;

  generate
    for (w = 0; w < 8; w = w + 1) begin : g_word
      assign low_data[32*w+31:32*w]  = row_data[64*w+31:64*w];
      assign high_data[32*w+31:32*w] = row_data[64*w+63:64*w+32];
    end
  endgenerate

  wire        out_valid;
  wire [31:0] low_result;
  wire [31:0] high_result;

  /* verilator lint_off PINCONNECTEMPTY */
  sgr_lane u_lane0 (
    .core_clk     (core_clk),
    .core_srst_n  (core_srst_n),
    .scan_en      (scan_en),
    .in_valid     (row_valid),
    .in_half      (1'b0),
    .in_operation (row_setting[5:0]),
    .in_format    (row_setting[10:6]),
    .in_rmode     (row_setting[12:11]),
    .in_mask      (row_mask),
    .in_data      (low_data),
    .out_valid    (out_valid),
    .out_half     (),
    .out_data     (low_result)
  );

  // Both lanes run in step, so the first one's valid serves both
  sgr_lane u_lane1 (
    .core_clk     (core_clk),
    .core_srst_n  (core_srst_n),
    .scan_en      (scan_en),
    .in_valid     (row_valid),
    .in_half      (1'b1),
    .in_operation (row_setting[5:0]),
    .in_format    (row_setting[10:6]),
    .in_rmode     (row_setting[12:11]),
    .in_mask      (row_mask),
    .in_data      (high_data),
    .out_valid    (),
    .out_half     (),
    .out_data     (high_result)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  wire east_clk;

  sgr_icg u_icg_east (
    .clk         (core_clk),
    .enable      (out_valid | reset_active),
    .test_enable (scan_en),
    .gated_clk   (east_clk)
  );

  reg [63:0] result;

  always @(posedge east_clk) begin
    result <= {high_result, low_result};
  end

  assign res_data = result;

endmodule

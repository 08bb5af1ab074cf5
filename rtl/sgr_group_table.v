// ============================================================================
// sgr_group_table.v
// AHB-Lite slave, group table and status
// ============================================================================

module sgr_group_table (
  input  wire        hclk,
  input  wire        hresetn,
  input  wire        scan_en,

  // Only haddr[5:2], htrans[1] and the defined register bits are decoded.
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire        ahb_hsel,
  input  wire [31:0] ahb_haddr,
  input  wire [1:0]  ahb_htrans,
  input  wire        ahb_hwrite,
  input  wire [2:0]  ahb_hsize,
  input  wire [31:0] ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire        ahb_hready,
  output wire        ahb_hreadyout,
  output wire        ahb_hresp,
  output reg  [31:0] ahb_hrdata,

  output wire [7:0]  group_enable,
  output wire [23:0] group_op,
  output wire [23:0] group_fmt,
  output wire [15:0] group_rmode,
  output wire [63:0] group_mask,

  input  wire [18:0] core_status,
  input  wire        clear_history,
  output reg         clear_toggle
);

  localparam [3:0] STATUS_INDEX  = 4'd8;
  localparam [3:0] CONTROL_INDEX = 4'd9;

  // ==========================================================================
  // Address phase
  // ==========================================================================

  wire transfer = ahb_hsel & ahb_htrans[1] & ahb_hready;

  // Byte lane 3 holds no register bits.
  reg [2:0] lanes;

  always @(*) begin
    case (ahb_hsize)
      3'd0:    lanes = 3'b001 << ahb_haddr[1:0];
      3'd1:    lanes = ahb_haddr[1] ? 3'b100 : 3'b011;
      default: lanes = 3'b111;
    endcase
  end

  reg       data_write;
  reg       data_read;
  reg [3:0] data_index;
  reg [2:0] data_lanes;

  always @(posedge hclk) begin
    if (!hresetn) begin
      data_write <= 1'b0;
      data_read  <= 1'b0;
    end else begin
      data_write <= transfer & ahb_hwrite;
      data_read  <= transfer & ~ahb_hwrite;
    end
  end

  always @(posedge hclk) begin
    data_index <= ahb_haddr[5:2];
    data_lanes <= lanes;
  end

  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp     = 1'b0;

  // ==========================================================================
  // Group entries
  // ==========================================================================

  wire [31:0] entry_word [0:7];

  genvar g;
  generate
    for (g = 0; g < 8; g = g + 1) begin : gen_entry
      wire hit = data_write & (data_index == g);

      wire low_clk;
      wire mid_clk;
      wire high_clk;

      sgr_icg u_icg_low (
        .clk         (hclk),
        .enable      ((hit & data_lanes[0]) | ~hresetn),
        .test_enable (scan_en),
        .gated_clk   (low_clk)
      );

      sgr_icg u_icg_mid (
        .clk         (hclk),
        .enable      ((hit & data_lanes[1]) | ~hresetn),
        .test_enable (scan_en),
        .gated_clk   (mid_clk)
      );

      sgr_icg u_icg_high (
        .clk         (hclk),
        .enable      ((hit & data_lanes[2]) | ~hresetn),
        .test_enable (scan_en),
        .gated_clk   (high_clk)
      );

      reg       enable;
      reg [2:0] op;
      reg [2:0] fmt;
      reg [1:0] rmode;
      reg [7:0] mask;

      always @(posedge low_clk) begin
        if (!hresetn) begin
          enable <= 1'b0;
          op     <= 3'd0;
        end else begin
          enable <= ahb_hwdata[0];
          op     <= ahb_hwdata[6:4];
        end
      end

      always @(posedge mid_clk) begin
        if (!hresetn) begin
          fmt   <= 3'd0;
          rmode <= 2'd0;
        end else begin
          fmt   <= ahb_hwdata[10:8];
          rmode <= ahb_hwdata[13:12];
        end
      end

      always @(posedge high_clk) begin
        if (!hresetn)
          mask <= 8'd0;
        else
          mask <= ahb_hwdata[23:16];
      end

      assign entry_word[g] = {8'd0, mask, 2'd0, rmode, 1'b0, fmt, 1'b0, op, 3'd0, enable};

      assign group_enable[g]        = enable;
      assign group_op[3*g+2:3*g]    = op;
      assign group_fmt[3*g+2:3*g]   = fmt;
      assign group_rmode[2*g+1:2*g] = rmode;
      assign group_mask[8*g+7:8*g]  = mask;
    end
  endgenerate

  // ==========================================================================
  // Status and flag clear
  // ==========================================================================

  wire [18:0] status;

  sgr_sync #(.WIDTH(19)) u_status_sync (
    .clk    (hclk),
    .srst_n (hresetn),
    .d      (core_status),
    .q      (status)
  );

  // The core's copy of the toggle is reloaded during hresetn, so that an
  // hclk reset alone never reads as a clear in the core.
  wire history;

  sgr_sync #(.WIDTH(1)) u_history_sync (
    .clk    (hclk),
    .srst_n (1'b1),
    .d      (clear_history),
    .q      (history)
  );

  wire control_write = data_write & (data_index == CONTROL_INDEX) & data_lanes[0];

  always @(posedge hclk) begin
    if (!hresetn)
      clear_toggle <= history;
    else if (control_write & ahb_hwdata[0])
      clear_toggle <= ~clear_toggle;
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  always @(*) begin
    ahb_hrdata = 32'd0;
    if (data_read) begin
      if (!data_index[3])
        ahb_hrdata = entry_word[data_index[2:0]];
      else if (data_index == STATUS_INDEX)
        ahb_hrdata = {13'd0, status};
    end
  end

endmodule

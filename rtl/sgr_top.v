// ============================================================================
// sgr_top.v
// Seagull-RED reduction engine top level
// ============================================================================

module sgr_top #(
  parameter [31:0]  IDCODE      = 32'h1535_2001
) (
  input  wire          core_clk,
  input  wire          core_rst_n,

  input  wire [7:0]    ing_valid,
  input  wire [23:0]   ing_group,
  input  wire [4095:0] ing_data,
  output wire [7:0]    ing_credit,

  output wire          egr_valid,
  output wire [2:0]    egr_group,
  output wire [511:0]  egr_data,

  input  wire          hclk,
  input  wire          hresetn,
  input  wire          ahb_hsel,
  input  wire [31:0]   ahb_haddr,
  input  wire [1:0]    ahb_htrans,
  input  wire          ahb_hwrite,
  input  wire [2:0]    ahb_hsize,
  // Bursts and protection need no action from a zero-wait-state slave.
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [2:0]    ahb_hburst,
  input  wire [3:0]    ahb_hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire [31:0]   ahb_hwdata,
  input  wire          ahb_hready,
  output wire          ahb_hreadyout,
  output wire          ahb_hresp,
  output wire [31:0]   ahb_hrdata,

  input  wire          tck,
  input  wire          trst_n,
  input  wire          tms,
  input  wire          tdi,
  output wire          tdo,

  input  wire          scan_en,
  input  wire          test_mode,
  // The hclk and tck chains are stitched after placement.
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [17:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [17:0]   scan_out
);

  // ==========================================================================
  // Core reset
  // ==========================================================================

  wire core_srst_n;

  sgr_reset_sync u_reset_sync (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .test_mode   (test_mode),
    .srst_n      (core_srst_n)
  );

  // ==========================================================================
  // Group table
  // ==========================================================================

  wire [7:0]  group_enable;
  wire [23:0] group_op;
  wire [23:0] group_fmt;
  wire [15:0] group_rmode;
  wire [63:0] group_mask;
  wire        clear_toggle;
  wire        clear_history;
  wire [18:0] core_status;

  sgr_group_table u_group_table (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .scan_en       (scan_en),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .group_enable  (group_enable),
    .group_op      (group_op),
    .group_fmt     (group_fmt),
    .group_rmode   (group_rmode),
    .group_mask    (group_mask),
    .core_status   (core_status),
    .clear_history (clear_history),
    .clear_toggle  (clear_toggle)
  );

  wire [63:0] member;
  wire [23:0] live_op;
  wire [23:0] live_fmt;
  wire [15:0] live_rmode;
  wire        clear_flags;

  sgr_group_capture u_group_capture (
    .core_clk      (core_clk),
    .core_srst_n   (core_srst_n),
    .scan_en       (scan_en),
    .group_enable  (group_enable),
    .group_op      (group_op),
    .group_fmt     (group_fmt),
    .group_rmode   (group_rmode),
    .group_mask    (group_mask),
    .clear_toggle  (clear_toggle),
    .member        (member),
    .live_op       (live_op),
    .live_fmt      (live_fmt),
    .live_rmode    (live_rmode),
    .clear_flags   (clear_flags),
    .clear_history (clear_history)
  );

  // ==========================================================================
  // Ingress and tag FIFOs
  // ==========================================================================

  wire        ingress_closed;
  wire        start_now;
  wire [7:0]  slot_freed;
  wire [7:0]  wr_valid;
  wire [55:0] wr_addr;
  wire [23:0] wr_tag;
  wire [63:0] wr_tag_onehot;
  wire        buffers_empty;
  wire [7:0]  occupied;
  wire [7:0]  overflow;

  sgr_ingress u_ingress (
    .core_clk       (core_clk),
    .core_srst_n    (core_srst_n),
    .ing_valid      (ing_valid),
    .ing_group      (ing_group),
    .ingress_closed (ingress_closed),
    .start_now      (start_now),
    .slot_freed     (slot_freed),
    .clear_flags    (clear_flags),
    .wr_valid       (wr_valid),
    .wr_addr        (wr_addr),
    .wr_tag         (wr_tag),
    .wr_tag_onehot  (wr_tag_onehot),
    .occupied       (occupied),
    .buffers_empty  (buffers_empty),
    .overflow       (overflow)
  );

  wire [63:0] head_tag;
  wire [63:0] head_tag_next;
  wire [55:0] head_addr;

  genvar c;
  generate
    for (c = 0; c < 8; c = c + 1) begin : gen_fifo
      sgr_tagfifo u_tagfifo (
        .core_clk      (core_clk),
        .core_srst_n   (core_srst_n),
        .scan_en       (scan_en),
        .write_valid   (wr_valid[c]),
        .write_addr    (wr_addr[7*c+6:7*c]),
        .write_tag     (wr_tag[3*c+2:3*c]),
        .write_onehot  (wr_tag_onehot[8*c+7:8*c]),
        .pop           (slot_freed[c]),
        .head_tag      (head_tag[8*c+7:8*c]),
        .head_tag_next (head_tag_next[8*c+7:8*c]),
        .head_addr     (head_addr[7*c+6:7*c])
      );
    end
  endgenerate

  // ==========================================================================
  // Row tracker and broadcast
  // ==========================================================================

  wire        rd_valid;
  wire [7:0]  rd_en;
  wire [55:0] rd_addr;
  wire [2:0]  rd_op;
  wire [2:0]  rd_fmt;
  wire [1:0]  rd_rmode;
  wire [2:0]  rd_group;
  wire [7:0]  discard;
  wire        stall;

  sgr_tracker u_tracker (
    .core_clk      (core_clk),
    .core_srst_n   (core_srst_n),
    .member        (member),
    .live_op       (live_op),
    .live_fmt      (live_fmt),
    .live_rmode    (live_rmode),
    .head_tag      (head_tag),
    .head_tag_next (head_tag_next),
    .head_addr     (head_addr),
    .occupied      (occupied),
    .clear_flags   (clear_flags),
    .rd_valid      (rd_valid),
    .rd_en         (rd_en),
    .rd_addr       (rd_addr),
    .rd_op         (rd_op),
    .rd_fmt        (rd_fmt),
    .rd_rmode      (rd_rmode),
    .rd_group      (rd_group),
    .slot_freed    (slot_freed),
    .discard       (discard),
    .stall         (stall)
  );

  // ==========================================================================
  // Credits and egress
  // ==========================================================================

  sgr_credit u_credit (
    .core_clk       (core_clk),
    .core_srst_n    (core_srst_n),
    .slot_freed     (slot_freed),
    .ingress_closed (ingress_closed),
    .ing_credit     (ing_credit)
  );

  sgr_egress u_egress (
    .core_clk    (core_clk),
    .core_srst_n (core_srst_n),
    .row_valid   (rd_valid),
    .row_group   (rd_group),
    .egr_valid   (egr_valid),
    .egr_group   (egr_group)
  );

  // STATUS.empty is the NOR of the buffers' occupied flags. It is registered
  // here, in core_clk, so that the hclk synchronizer samples a register and
  // not the logic over eight of them.
  reg status_empty;

  always @(posedge core_clk) begin
    if (!core_srst_n) status_empty <= 1'b1;
    else              status_empty <= buffers_empty;
  end

  assign core_status = {ingress_closed, status_empty, stall, discard, overflow};

  // ==========================================================================
  // TAP and MBIST
  // ==========================================================================

  wire        mbist_start;
  wire        mbist_done;
  wire        mbist_running;
  wire        mbist_refused;
  wire [63:0] bist_fail;

  sgr_tap #(.IDCODE(IDCODE)) u_tap (
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .scan_en       (scan_en),
    .mbist_start   (mbist_start),
    .mbist_done    (mbist_done),
    .mbist_running (mbist_running),
    .mbist_refused (mbist_refused),
    .mbist_fail    (bist_fail)
  );

  wire [7:0]  bist_mode;
  wire [7:0]  bist_we;
  wire [7:0]  bist_re;
  wire [55:0] bist_addr;
  wire [7:0]  bist_wdata;
  wire [7:0]  bist_check;
  wire [7:0]  bist_expect;
  wire [7:0]  bist_clear;

  sgr_mbist_ctrl u_mbist_ctrl (
    .core_clk       (core_clk),
    .core_srst_n    (core_srst_n),
    .scan_en        (scan_en),
    .start_request  (mbist_start),
    .buffers_empty  (buffers_empty),
    .start_now      (start_now),
    .ingress_closed (ingress_closed),
    .done           (mbist_done),
    .running        (mbist_running),
    .refused        (mbist_refused),
    .bist_mode      (bist_mode),
    .bist_we        (bist_we),
    .bist_re        (bist_re),
    .bist_addr      (bist_addr),
    .bist_wdata     (bist_wdata),
    .bist_check     (bist_check),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_clear)
  );

  // ==========================================================================
  // Slices
  // ==========================================================================

  // Slice s takes bits 64s+63..64s of every contributor's flit.
  wire [511:0] slice_wr_data [0:7];

  genvar s;
  generate
    for (s = 0; s < 8; s = s + 1) begin : gen_slice_data
      for (c = 0; c < 8; c = c + 1) begin : gen_contributor
        assign slice_wr_data[s][64*c+63:64*c] = ing_data[512*c+64*s+63:512*c+64*s];
      end
    end
  endgenerate

  wire [15:0] slice_scan [0:7];

  sgr_slice u_slice0 (
    .core_clk    (core_clk),
    .core_srst_n (core_srst_n),
    .wr_data     (slice_wr_data[0]),
    .wr_valid    (wr_valid),
    .wr_addr     (wr_addr),
    .rd_valid    (rd_valid),
    .rd_en       (rd_en),
    .rd_addr     (rd_addr),
    .rd_op       (rd_op),
    .rd_fmt      (rd_fmt),
    .rd_rmode    (rd_rmode),
    .bist_mode   (bist_mode[0]),
    .bist_we     (bist_we[0]),
    .bist_re     (bist_re[0]),
    .bist_addr   (bist_addr[6:0]),
    .bist_wdata  (bist_wdata[0]),
    .bist_check  (bist_check[0]),
    .bist_expect (bist_expect[0]),
    .bist_clear  (bist_clear[0]),
    .bist_fail   (bist_fail[7:0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[15:0]),
    .scan_out    (slice_scan[0]),
    .res_data    (egr_data[63:0])
  );

  sgr_slice u_slice1 (
    .core_clk    (core_clk),
    .core_srst_n (core_srst_n),
    .wr_data     (slice_wr_data[1]),
    .wr_valid    (wr_valid),
    .wr_addr     (wr_addr),
    .rd_valid    (rd_valid),
    .rd_en       (rd_en),
    .rd_addr     (rd_addr),
    .rd_op       (rd_op),
    .rd_fmt      (rd_fmt),
    .rd_rmode    (rd_rmode),
    .bist_mode   (bist_mode[1]),
    .bist_we     (bist_we[1]),
    .bist_re     (bist_re[1]),
    .bist_addr   (bist_addr[13:7]),
    .bist_wdata  (bist_wdata[1]),
    .bist_check  (bist_check[1]),
    .bist_expect (bist_expect[1]),
    .bist_clear  (bist_clear[1]),
    .bist_fail   (bist_fail[15:8]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (slice_scan[0]),
    .scan_out    (slice_scan[1]),
    .res_data    (egr_data[127:64])
  );

  sgr_slice u_slice2 (
    .core_clk    (core_clk),
    .core_srst_n (core_srst_n),
    .wr_data     (slice_wr_data[2]),
    .wr_valid    (wr_valid),
    .wr_addr     (wr_addr),
    .rd_valid    (rd_valid),
    .rd_en       (rd_en),
    .rd_addr     (rd_addr),
    .rd_op       (rd_op),
    .rd_fmt      (rd_fmt),
    .rd_rmode    (rd_rmode),
    .bist_mode   (bist_mode[2]),
    .bist_we     (bist_we[2]),
    .bist_re     (bist_re[2]),
    .bist_addr   (bist_addr[20:14]),
    .bist_wdata  (bist_wdata[2]),
    .bist_check  (bist_check[2]),
    .bist_expect (bist_expect[2]),
    .bist_clear  (bist_clear[2]),
    .bist_fail   (bist_fail[23:16]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (slice_scan[1]),
    .scan_out    (slice_scan[2]),
    .res_data    (egr_data[191:128])
  );

  sgr_slice u_slice3 (
    .core_clk    (core_clk),
    .core_srst_n (core_srst_n),
    .wr_data     (slice_wr_data[3]),
    .wr_valid    (wr_valid),
    .wr_addr     (wr_addr),
    .rd_valid    (rd_valid),
    .rd_en       (rd_en),
    .rd_addr     (rd_addr),
    .rd_op       (rd_op),
    .rd_fmt      (rd_fmt),
    .rd_rmode    (rd_rmode),
    .bist_mode   (bist_mode[3]),
    .bist_we     (bist_we[3]),
    .bist_re     (bist_re[3]),
    .bist_addr   (bist_addr[27:21]),
    .bist_wdata  (bist_wdata[3]),
    .bist_check  (bist_check[3]),
    .bist_expect (bist_expect[3]),
    .bist_clear  (bist_clear[3]),
    .bist_fail   (bist_fail[31:24]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (slice_scan[2]),
    .scan_out    (slice_scan[3]),
    .res_data    (egr_data[255:192])
  );

  sgr_slice u_slice4 (
    .core_clk    (core_clk),
    .core_srst_n (core_srst_n),
    .wr_data     (slice_wr_data[4]),
    .wr_valid    (wr_valid),
    .wr_addr     (wr_addr),
    .rd_valid    (rd_valid),
    .rd_en       (rd_en),
    .rd_addr     (rd_addr),
    .rd_op       (rd_op),
    .rd_fmt      (rd_fmt),
    .rd_rmode    (rd_rmode),
    .bist_mode   (bist_mode[4]),
    .bist_we     (bist_we[4]),
    .bist_re     (bist_re[4]),
    .bist_addr   (bist_addr[34:28]),
    .bist_wdata  (bist_wdata[4]),
    .bist_check  (bist_check[4]),
    .bist_expect (bist_expect[4]),
    .bist_clear  (bist_clear[4]),
    .bist_fail   (bist_fail[39:32]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (slice_scan[3]),
    .scan_out    (slice_scan[4]),
    .res_data    (egr_data[319:256])
  );

  sgr_slice u_slice5 (
    .core_clk    (core_clk),
    .core_srst_n (core_srst_n),
    .wr_data     (slice_wr_data[5]),
    .wr_valid    (wr_valid),
    .wr_addr     (wr_addr),
    .rd_valid    (rd_valid),
    .rd_en       (rd_en),
    .rd_addr     (rd_addr),
    .rd_op       (rd_op),
    .rd_fmt      (rd_fmt),
    .rd_rmode    (rd_rmode),
    .bist_mode   (bist_mode[5]),
    .bist_we     (bist_we[5]),
    .bist_re     (bist_re[5]),
    .bist_addr   (bist_addr[41:35]),
    .bist_wdata  (bist_wdata[5]),
    .bist_check  (bist_check[5]),
    .bist_expect (bist_expect[5]),
    .bist_clear  (bist_clear[5]),
    .bist_fail   (bist_fail[47:40]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (slice_scan[4]),
    .scan_out    (slice_scan[5]),
    .res_data    (egr_data[383:320])
  );

  sgr_slice u_slice6 (
    .core_clk    (core_clk),
    .core_srst_n (core_srst_n),
    .wr_data     (slice_wr_data[6]),
    .wr_valid    (wr_valid),
    .wr_addr     (wr_addr),
    .rd_valid    (rd_valid),
    .rd_en       (rd_en),
    .rd_addr     (rd_addr),
    .rd_op       (rd_op),
    .rd_fmt      (rd_fmt),
    .rd_rmode    (rd_rmode),
    .bist_mode   (bist_mode[6]),
    .bist_we     (bist_we[6]),
    .bist_re     (bist_re[6]),
    .bist_addr   (bist_addr[48:42]),
    .bist_wdata  (bist_wdata[6]),
    .bist_check  (bist_check[6]),
    .bist_expect (bist_expect[6]),
    .bist_clear  (bist_clear[6]),
    .bist_fail   (bist_fail[55:48]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (slice_scan[5]),
    .scan_out    (slice_scan[6]),
    .res_data    (egr_data[447:384])
  );

  sgr_slice u_slice7 (
    .core_clk    (core_clk),
    .core_srst_n (core_srst_n),
    .wr_data     (slice_wr_data[7]),
    .wr_valid    (wr_valid),
    .wr_addr     (wr_addr),
    .rd_valid    (rd_valid),
    .rd_en       (rd_en),
    .rd_addr     (rd_addr),
    .rd_op       (rd_op),
    .rd_fmt      (rd_fmt),
    .rd_rmode    (rd_rmode),
    .bist_mode   (bist_mode[7]),
    .bist_we     (bist_we[7]),
    .bist_re     (bist_re[7]),
    .bist_addr   (bist_addr[55:49]),
    .bist_wdata  (bist_wdata[7]),
    .bist_check  (bist_check[7]),
    .bist_expect (bist_expect[7]),
    .bist_clear  (bist_clear[7]),
    .bist_fail   (bist_fail[63:56]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (slice_scan[6]),
    .scan_out    (slice_scan[7]),
    .res_data    (egr_data[511:448])
  );

  assign scan_out = {2'b00, slice_scan[7]};

endmodule

// ============================================================================
// sgr_tagfifo.v
// Tag FIFO of one contributor with registered head
// ============================================================================

module sgr_tagfifo (
  input  wire       core_clk,
  input  wire       core_srst_n,
  input  wire       scan_en,

  input  wire       write_valid,
  input  wire [6:0] write_addr,
  input  wire [2:0] write_tag,
  input  wire [7:0] write_onehot,
  input  wire       pop,

  output reg  [7:0] head_tag,
  output reg  [7:0] head_tag_next,
  output reg  [6:0] head_addr
);

  // ==========================================================================
  // Tag storage
  // ==========================================================================

  // Two levels of clock gates: one per block of 16 entries, opened by the
  // upper address bits, then one per entry, opened by the lower bits. The
  // lower-bit enables are shared by all blocks, so no entry needs its own
  // decode gate.
  wire [7:0]  block_clk;
  wire [15:0] entry_select;

  genvar i;
  generate
    for (i = 0; i < 8; i = i + 1) begin : gen_block
      sgr_icg u_icg (
        .clk         (core_clk),
        .enable      ((write_valid & (write_addr[6:4] == i)) | ~core_srst_n),
        .test_enable (scan_en),
        .gated_clk   (block_clk[i])
      );
    end

    for (i = 0; i < 16; i = i + 1) begin : gen_select
      assign entry_select[i] = (write_addr[3:0] == i) | ~core_srst_n;
    end
  endgenerate

  wire [2:0] entry_tag [0:127];

  generate
    for (i = 0; i < 128; i = i + 1) begin : gen_entry
      wire      entry_clk;
      reg [2:0] tag;

      sgr_icg u_icg (
        .clk         (block_clk[i/16]),
        .enable      (entry_select[i%16]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        tag <= write_tag;
      end

      assign entry_tag[i] = tag;
    end
  endgenerate

  // ==========================================================================
  // Head registers
  // ==========================================================================

  // The three oldest entries are held one-hot in registers (all zero when
  // empty), so that the tracker reads group matches without a decoder. The
  // storage is read into the third register only. While fewer than three
  // entries are held nothing is queued in the storage, so the head and next
  // head are filled from the write command, and the storage read stays out
  // of the decision loop.
  reg [7:0] next_tag;
  reg [7:0] third_tag;
  reg [6:0] fetch_addr;
  reg [7:0] queued;

  wire head_valid  = |head_tag;
  wire next_valid  = |next_tag;
  wire third_valid = |third_tag;

  wire       from_storage = (queued != 8'd0);
  wire [7:0] queued_tag   = 8'd1 << entry_tag[fetch_addr];
  wire [7:0] fetch_source = from_storage ? queued_tag : write_onehot;
  wire       fetch_ready  = from_storage | write_valid;
  wire       fetch        = fetch_ready & (~third_valid | pop);
  wire [7:0] write_tag_in = write_valid ? write_onehot : 8'd0;

  reg [7:0] next_tag_next;
  reg [7:0] third_tag_next;

  always @(*) begin
    if (pop) begin
      head_tag_next  = next_valid ? next_tag : write_tag_in;
      next_tag_next  = third_valid ? third_tag : (next_valid ? write_tag_in : 8'd0);
      third_tag_next = (third_valid & fetch) ? fetch_source : 8'd0;
    end else begin
      head_tag_next  = head_valid ? head_tag : write_tag_in;
      next_tag_next  = next_valid ? next_tag : (head_valid ? write_tag_in : 8'd0);
      third_tag_next = third_valid ? third_tag : ((next_valid & fetch) ? fetch_source : 8'd0);
    end
  end

  // pop and fetch arrive late from the grant, so they only select among
  // values computed from the registers.
  wire [6:0] head_addr_step  = head_addr + 7'd1;
  wire [6:0] fetch_addr_step = fetch_addr + 7'd1;
  wire [7:0] queued_hold     = queued + {7'd0, write_valid};
  wire [7:0] queued_fetch    = queued_hold - 8'd1;

  always @(posedge core_clk) begin
    if (!core_srst_n) begin
      head_tag   <= 8'd0;
      next_tag   <= 8'd0;
      third_tag  <= 8'd0;
      head_addr  <= 7'd0;
      fetch_addr <= 7'd0;
      queued     <= 8'd0;
    end else begin
      head_tag   <= head_tag_next;
      next_tag   <= next_tag_next;
      third_tag  <= third_tag_next;
      head_addr  <= pop ? head_addr_step : head_addr;
      fetch_addr <= fetch ? fetch_addr_step : fetch_addr;
      queued     <= fetch ? queued_fetch : queued_hold;
    end
  end

endmodule

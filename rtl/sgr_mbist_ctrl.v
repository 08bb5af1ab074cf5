// ============================================================================
// sgr_mbist_ctrl.v
// March C- controller and column pipeline
// ============================================================================

module sgr_mbist_ctrl (
  input  wire        core_clk,
  input  wire        core_srst_n,
  input  wire        scan_en,

  input  wire        start_request,
  input  wire        buffers_empty,
  output wire        start_now,
  output reg         ingress_closed,
  output reg         done,
  output reg         running,
  output reg         refused,

  output wire [7:0]  bist_mode,
  output wire [7:0]  bist_we,
  output wire [7:0]  bist_re,
  output wire [55:0] bist_addr,
  output wire [7:0]  bist_wdata,
  output wire [7:0]  bist_check,
  output wire [7:0]  bist_expect,
  output wire [7:0]  bist_clear
);

  localparam [4:0] SETTLE_CYCLES = 5'd31;
  localparam [3:0] FLUSH_CYCLES  = 4'd15;

  // ==========================================================================
  // Start and abort
  // ==========================================================================

  wire start_sync;

  // The start bit is followed through core resets, so that a core reset
  // with the bit still set does not read as a new start.
  sgr_sync #(.WIDTH(1)) u_start_sync (
    .clk    (core_clk),
    .srst_n (1'b1),
    .d      (start_request),
    .q      (start_sync)
  );

  reg start_seen;

  always @(posedge core_clk) begin
    start_seen <= start_sync;
  end

  reg settling;

  wire start_rise = start_sync & ~start_seen;
  wire busy       = running | settling;
  wire abort      = busy & ~start_sync;

  assign start_now = start_rise & buffers_empty;

  reg [4:0] settle_count;
  wire      settle_end = settling & (settle_count == 5'd0);

  // Ingress stays closed after any run until the next core reset, because
  // flits and credits in flight during the run are lost on both sides.
  always @(posedge core_clk) begin
    if (!core_srst_n) begin
      ingress_closed <= 1'b0;
      done           <= 1'b0;
      refused        <= 1'b0;
    end else begin
      if (start_now)
        ingress_closed <= 1'b1;

      if (start_now)
        done <= 1'b0;
      else if (settle_end & ~abort)
        done <= 1'b1;

      if (start_now)
        refused <= 1'b0;
      else if (start_rise)
        refused <= 1'b1;
    end
  end

  // ==========================================================================
  // March C- sequencer
  // ==========================================================================

  reg [3:0] flush_count;
  wire      mbist_clk;

  sgr_icg u_icg (
    .clk         (core_clk),
    .enable      (start_now | busy | (flush_count != 4'd0) | ~core_srst_n),
    .test_enable (scan_en),
    .gated_clk   (mbist_clk)
  );

  // Elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0,
  // 5 up r0. Reads and writes of one address take separate cycles.
  reg [2:0] element;
  reg [6:0] address_count;
  reg       write_phase;

  wire single_op     = (element == 3'd0) | (element == 3'd5);
  wire address_done  = single_op | write_phase;
  wire last_address  = (address_count == 7'd127);
  wire last_element  = (element == 3'd5);

  always @(posedge mbist_clk) begin
    if (!core_srst_n) begin
      running       <= 1'b0;
      settling      <= 1'b0;
      element       <= 3'd0;
      address_count <= 7'd0;
      write_phase   <= 1'b0;
      settle_count  <= 5'd0;
      flush_count   <= 4'd0;
    end else begin
      if (busy | start_now)
        flush_count <= FLUSH_CYCLES;
      else if (flush_count != 4'd0)
        flush_count <= flush_count - 4'd1;

      if (abort) begin
        running  <= 1'b0;
        settling <= 1'b0;
      end else if (start_now) begin
        running       <= 1'b1;
        element       <= 3'd0;
        address_count <= 7'd0;
        write_phase   <= 1'b0;
      end else if (running) begin
        write_phase <= ~address_done;
        if (address_done) begin
          address_count <= address_count + 7'd1;
          if (last_address) begin
            element <= element + 3'd1;
            if (last_element) begin
              running      <= 1'b0;
              settling     <= 1'b1;
              settle_count <= SETTLE_CYCLES;
            end
          end
        end
      end else if (settling) begin
        settle_count <= settle_count - 5'd1;
        if (settle_count == 5'd0)
          settling <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Command
  // ==========================================================================

  wire       descending = (element == 3'd3) | (element == 3'd4);
  wire       cmd_mode   = busy;
  wire       cmd_we     = running & ~last_element & ((element == 3'd0) | write_phase);
  wire       cmd_re     = running & (element != 3'd0) & ~write_phase;
  wire       cmd_clear  = running & (element == 3'd0) & (address_count == 7'd0);
  wire [6:0] cmd_addr   = descending ? ~address_count : address_count;
  wire       cmd_wdata  = element[0];
  wire       cmd_expect = ~element[0];

  // ==========================================================================
  // Column pipeline
  // ==========================================================================

  // One stage per slice from north to south. Every slice sees the same
  // sequence, one cycle later than the slice north of it. Every read is
  // compared, so bist_check is bist_re.
  reg [3:0] pipe_control [0:7];
  reg [8:0] pipe_data    [0:7];

  always @(posedge mbist_clk) begin
    if (!core_srst_n)
      pipe_control[0] <= 4'd0;
    else
      pipe_control[0] <= {cmd_mode, cmd_we, cmd_re, cmd_clear};
  end

  always @(posedge mbist_clk) begin
    pipe_data[0] <= {cmd_addr, cmd_wdata, cmd_expect};
  end

  genvar s;
  generate
    for (s = 1; s < 8; s = s + 1) begin : gen_stage
      always @(posedge mbist_clk) begin
        if (!core_srst_n)
          pipe_control[s] <= 4'd0;
        else
          pipe_control[s] <= pipe_control[s-1];
      end

      always @(posedge mbist_clk) begin
        pipe_data[s] <= pipe_data[s-1];
      end
    end

    for (s = 0; s < 8; s = s + 1) begin : gen_slice
      assign bist_mode[s]         = pipe_control[s][3];
      assign bist_we[s]           = pipe_control[s][2];
      assign bist_re[s]           = pipe_control[s][1];
      assign bist_check[s]        = pipe_control[s][1];
      assign bist_clear[s]        = pipe_control[s][0];
      assign bist_addr[7*s+6:7*s] = pipe_data[s][8:2];
      assign bist_wdata[s]        = pipe_data[s][1];
      assign bist_expect[s]       = pipe_data[s][0];
    end
  endgenerate

endmodule

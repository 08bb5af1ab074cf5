// ============================================================================
// sgr_tracker.v
// Row-ready tracking, round-robin grant and broadcast
// ============================================================================

module sgr_tracker (
  input  wire        core_clk,
  input  wire        core_srst_n,

  input  wire [63:0] member,
  input  wire [23:0] live_op,
  input  wire [23:0] live_fmt,
  input  wire [15:0] live_rmode,

  input  wire [63:0] head_tag,
  input  wire [63:0] head_tag_next,
  input  wire [55:0] head_addr,
  input  wire [7:0]  occupied,
  input  wire        clear_flags,

  output wire        rd_valid,
  output wire [7:0]  rd_en,
  output wire [55:0] rd_addr,
  output wire [2:0]  rd_op,
  output wire [2:0]  rd_fmt,
  output wire [1:0]  rd_rmode,
  output wire [2:0]  rd_group,
  output wire [7:0]  slot_freed,
  output reg  [7:0]  discard,
  output reg         stall
);

  // member[8g+c] is set when contributor c belongs to live group g.
  // head_tag[8c+g] is set when contributor c's head flit is tagged g.

  // ==========================================================================
  // Registered decision state
  // ==========================================================================

  // Readiness is computed one cycle ahead from the next head registers and
  // the membership that member_q takes at the same edge. The grant path to
  // rd_* then starts at flip-flops and stays short across the column.
  reg  [63:0] member_q;
  reg  [7:0]  ready;
  reg  [7:0]  ready_upper;
  reg  [7:0]  upper_mask;

  wire [7:0] ready_next;
  wire [7:0] grant;
  wire       grant_any;

  // ==========================================================================
  // Round-robin grant
  // ==========================================================================

  // ready_upper holds the ready groups above the last grant. The lowest of
  // them wins, or else the lowest ready group.
  function automatic [7:0] lowest(input [7:0] request);
    integer k;
    reg     found;
    begin
      lowest = 8'd0;
      found  = 1'b0;
      for (k = 0; k < 8; k = k + 1) begin
        if (request[k] & ~found) begin
          lowest[k] = 1'b1;
          found     = 1'b1;
        end
      end
    end
  endfunction

  wire [7:0] grant_upper = lowest(ready_upper);
  wire [7:0] grant_lower = lowest(ready);

  assign grant     = (|ready_upper) ? grant_upper : grant_lower;
  assign grant_any = |ready;

  // ==========================================================================
  // Broadcast
  // ==========================================================================

  reg [7:0] enable_mux;
  reg [2:0] op_mux;
  reg [2:0] fmt_mux;
  reg [1:0] rmode_mux;
  reg [2:0] group_code;

  integer g;

  always @(*) begin
    enable_mux = 8'd0;
    op_mux     = 3'd0;
    fmt_mux    = 3'd0;
    rmode_mux  = 2'd0;
    group_code = 3'd0;
    for (g = 0; g < 8; g = g + 1) begin
      enable_mux = enable_mux | ({8{grant[g]}} & member_q[8*g+7 -: 8]);
      op_mux     = op_mux     | ({3{grant[g]}} & live_op[3*g+2 -: 3]);
      fmt_mux    = fmt_mux    | ({3{grant[g]}} & live_fmt[3*g+2 -: 3]);
      rmode_mux  = rmode_mux  | ({2{grant[g]}} & live_rmode[2*g+1 -: 2]);
      group_code = group_code | ({3{grant[g]}} & g[2:0]);
    end
  end

  assign rd_valid = grant_any;
  assign rd_en    = enable_mux;
  assign rd_addr  = head_addr;
  assign rd_op    = op_mux;
  assign rd_fmt   = fmt_mux;
  assign rd_rmode = rmode_mux;
  assign rd_group = group_code;

  // ==========================================================================
  // Discards and freed slots
  // ==========================================================================

  // A head is dropped when its group is not live or does not hold its
  // contributor. Such a head can never be part of a ready group, so a
  // discard never meets a grant on the same contributor.
  reg [7:0] drop;

  integer c;

  always @(*) begin
    for (c = 0; c < 8; c = c + 1) begin
      drop[c] = 1'b0;
      for (g = 0; g < 8; g = g + 1)
        drop[c] = drop[c] | (head_tag[8*c+g] & ~member_q[8*g+c]);
    end
  end

  assign slot_freed = rd_en | drop;

  // ==========================================================================
  // Next readiness
  // ==========================================================================

  reg [7:0] ready_calc;

  always @(*) begin
    for (g = 0; g < 8; g = g + 1) begin
      ready_calc[g] = |member[8*g+7 -: 8];
      for (c = 0; c < 8; c = c + 1)
        ready_calc[g] = ready_calc[g] & (~member[8*g+c] | head_tag_next[8*c+g]);
    end
  end

  assign ready_next = ready_calc;

  // The mask of groups above the last grant moves only on a grant.
  reg [7:0] upper_mask_next;

  always @(*) begin
    upper_mask_next = upper_mask;
    if (grant_any) begin
      upper_mask_next = 8'd0;
      for (g = 0; g < 8; g = g + 1)
        if (rd_group < g[2:0])
          upper_mask_next[g] = 1'b1;
    end
  end

  always @(posedge core_clk) begin
    if (!core_srst_n) begin
      member_q    <= 64'd0;
      ready       <= 8'd0;
      ready_upper <= 8'd0;
      upper_mask  <= 8'd0;
    end else begin
      member_q    <= member;
      ready       <= ready_next;
      ready_upper <= ready_next & upper_mask_next;
      upper_mask  <= upper_mask_next;
    end
  end

  // ==========================================================================
  // Error flags
  // ==========================================================================

  localparam [10:0] STALL_LIMIT = 11'd1023;

  reg [10:0] idle_count;

  wire waiting = (|occupied) & ~grant_any & ~(|drop);

  always @(posedge core_clk) begin
    if (!core_srst_n) begin
      idle_count <= 10'd0;
      stall      <= 1'b0;
      discard    <= 8'd0;
    end else begin
      if (!waiting | clear_flags)
        idle_count <= 11'd0;
      else if (idle_count != STALL_LIMIT + 11'd1)
        idle_count <= idle_count + 11'd1;

      // The count passes the limit once per stall, so the flag is set in one
      // cycle only, and a clear in that same cycle loses to it. A clear
      // restarts the count, so a stall that persists is flagged again 1024
      // cycles later.
      if (waiting & (idle_count == STALL_LIMIT))
        stall <= 1'b1;
      else if (clear_flags)
        stall <= 1'b0;

      discard <= drop | (discard & ~{8{clear_flags}});
    end
  end

endmodule

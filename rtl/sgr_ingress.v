// ============================================================================
// sgr_ingress.v
// Write command, buffer occupancy and overflow
// ============================================================================

module sgr_ingress #(
  parameter integer DEPTH = 128
) (
  input  wire        core_clk,
  input  wire        core_srst_n,

  input  wire [7:0]  ing_valid,
  input  wire [23:0] ing_group,
  input  wire        ingress_closed,
  input  wire        start_now,
  input  wire [7:0]  slot_freed,
  input  wire        clear_flags,

  output reg  [7:0]  wr_valid,
  output reg  [55:0] wr_addr,
  output reg  [23:0] wr_tag,
  output reg  [63:0] wr_tag_onehot,
  output wire [7:0]  occupied,
  output wire        buffers_empty,
  output reg  [7:0]  overflow
);

  localparam integer LAST_FREE    = DEPTH - 1;
  localparam [7:0]   FULL         = DEPTH[7:0];
  localparam [7:0]   FULL_BUT_ONE = LAST_FREE[7:0];

  // Flits are ignored while ingress is closed and in the cycle in which
  // MBIST starts.
  wire open_now = ~ingress_closed & ~start_now;

  genvar c;
  generate
    for (c = 0; c < 8; c = c + 1) begin : gen_contributor

      // ======================================================================
      // Occupancy
      // ======================================================================

      // stored counts the flits in the tag FIFO, and the write command
      // register holds at most one more. Neither the late flit valid nor the
      // freed slot feeds an adder on its way to a register. A flit that meets
      // a full buffer is refused even if a slot is freed in the same cycle,
      // because that slot's credit cannot have reached the sender yet.
      reg  [7:0] stored;
      wire       full    = wr_valid[c] ? (stored == FULL_BUT_ONE) : (stored == FULL);
      wire       arrival = ing_valid[c] & open_now;
      wire       accept  = arrival & ~full;

      wire [7:0] stored_hold = stored + {7'd0, wr_valid[c]};
      wire [7:0] stored_pop  = stored_hold - 8'd1;

      always @(posedge core_clk) begin
        if (!core_srst_n)
          stored <= 8'd0;
        else
          stored <= slot_freed[c] ? stored_pop : stored_hold;
      end

      assign occupied[c] = wr_valid[c] | (stored != 8'd0);

      // ======================================================================
      // Write command
      // ======================================================================

      // wr_addr moves past the previous command at every edge, so it holds
      // the next free slot whenever wr_valid is low. Back-to-back flits go to
      // consecutive slots, and the slot does not depend on this cycle's flit.
      always @(posedge core_clk) begin
        if (!core_srst_n) begin
          wr_valid[c]        <= 1'b0;
          wr_addr[7*c+6:7*c] <= 7'd0;
        end else begin
          wr_valid[c]        <= accept;
          wr_addr[7*c+6:7*c] <= wr_addr[7*c+6:7*c] + {6'd0, wr_valid[c]};
        end
      end

      // The one-hot copy feeds the head bypass alone, away from the storage
      // load and without a decoder in the decision loop.
      always @(posedge core_clk) begin
        wr_tag[3*c+2:3*c]        <= ing_group[3*c+2:3*c];
        wr_tag_onehot[8*c+7:8*c] <= 8'd1 << ing_group[3*c+2:3*c];
      end

      // ======================================================================
      // Overflow flag
      // ======================================================================

      always @(posedge core_clk) begin
        if (!core_srst_n)
          overflow[c] <= 1'b0;
        else if (arrival & full)
          overflow[c] <= 1'b1;
        else if (clear_flags)
          overflow[c] <= 1'b0;
      end
    end
  endgenerate

  assign buffers_empty = ~|occupied;

endmodule

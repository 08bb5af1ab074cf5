// ============================================================================
// sgr_tb_pkg.sv
// Testbench constants, error count and reference functions
// ============================================================================

`timescale 1ns/100fs

package sgr_tb_pkg;

  // ==========================================================================
  // Codes
  // ==========================================================================

  localparam logic [2:0] OP_SUM = 3'd0;
  localparam logic [2:0] OP_MIN = 3'd1;
  localparam logic [2:0] OP_MAX = 3'd2;
  localparam logic [2:0] OP_AND = 3'd3;
  localparam logic [2:0] OP_OR  = 3'd4;
  localparam logic [2:0] OP_XOR = 3'd5;

  localparam logic [2:0] FMT_INT32 = 3'd0;
  localparam logic [2:0] FMT_FP32  = 3'd1;

  localparam logic [1:0] RMODE_RNE = 2'd0;

  // ==========================================================================
  // Register map and TAP
  // ==========================================================================

  localparam logic [31:0] ADDR_GROUP0  = 32'h00;
  localparam logic [31:0] ADDR_STATUS  = 32'h20;
  localparam logic [31:0] ADDR_CONTROL = 32'h24;

  localparam int STATUS_EMPTY  = 17;
  localparam int STATUS_CLOSED = 18;

  localparam logic [3:0] IR_IDCODE       = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS       = 4'b1111;
  localparam logic [3:0] IR_CAPTURE      = 4'b0001;

  localparam logic [31:0] IDCODE_VALUE = 32'h1535_2001;

  localparam int MBIST_STATUS_LENGTH = 68;
  localparam int MBIST_DONE_CYCLES   = 2048;

  // ==========================================================================
  // Credits and latency
  // ==========================================================================

  localparam int CREDITS          = 128;
  localparam int CREDIT_HOLDOFF   = 16;

  // The bench cannot read the design's parameters, so ALIGN_LANES here must
  // equal the default of sgr_top and sgr_slice. With one lane every row
  // holds the lane for two cycles and leaves one cycle later.
  localparam int ALIGN_LANES      = 1;
  localparam int ROW_LATENCY      = (ALIGN_LANES == 2) ? 14 : 15;
  localparam int GRANT_SPACING    = (ALIGN_LANES == 2) ? 1 : 2;
  localparam int ENABLE_CYCLES    = 6;
  localparam int STALL_CYCLES     = 1024;

  // Row identifiers below zero mark flits that the block must not accept:
  // one into a full buffer, one during core reset, one while ingress is closed.
  localparam int ROW_REFUSED = -1;
  localparam int ROW_RESET   = -2;
  localparam int ROW_CLOSED  = -3;

  // ==========================================================================
  // Error count
  // ==========================================================================

  int error_count = 0;

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 40)
      $display("ERROR at %0.1f ns: %s", $realtime, message);
  endfunction

  // ==========================================================================
  // Pseudo-random numbers
  // ==========================================================================

  // xorshift32
  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] x;
    x = (state == 32'd0) ? 32'h2545_f491 : state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic logic [31:0] mix(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] x;
    x = (a * 32'h9e37_79b9) ^ (b * 32'h85eb_ca6b) ^ 32'h27d4_eb2f;
    x = next_random(x);
    x = next_random(x ^ b);
    return x;
  endfunction

  // ==========================================================================
  // Integer and bitwise reference
  // ==========================================================================

  // Distinct flit per row and contributor
  function automatic logic [511:0] bench_flit(input int seed, input int contributor);
    logic [511:0] flit;
    for (int word = 0; word < 16; word++)
      flit[32*word +: 32] = mix(seed, (contributor << 8) | word);
    return flit;
  endfunction

  // INT32 and bitwise reduction
  function automatic logic [511:0] reduce_row(input logic [2:0] op, input logic [7:0] mask,
                                              input logic [4095:0] flits);
    logic [511:0] result;
    logic [31:0]  element;
    logic [31:0]  operand;
    bit           first;
    for (int word = 0; word < 16; word++) begin
      element = 32'd0;
      first   = 1'b1;
      for (int c = 0; c < 8; c++) begin
        if (mask[c]) begin
          operand = flits[512*c + 32*word +: 32];
          if (first) begin
            element = operand;
          end else begin
            case (op)
              OP_SUM:  element = element + operand;
              OP_MIN:  element = ($signed(operand) < $signed(element)) ? operand : element;
              OP_MAX:  element = ($signed(operand) > $signed(element)) ? operand : element;
              OP_AND:  element = element & operand;
              OP_OR:   element = element | operand;
              default: element = element ^ operand;
            endcase
          end
          first = 1'b0;
        end
      end
      result[32*word +: 32] = element;
    end
    return result;
  endfunction

  function automatic int popcount8(input logic [7:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 8; i++)
      count += value[i];
    return count;
  endfunction

  function automatic logic [31:0] group_word(input bit enable, input logic [2:0] op,
                                             input logic [2:0] fmt, input logic [1:0] rmode,
                                             input logic [7:0] mask);
    return {8'd0, mask, 2'd0, rmode, 1'b0, fmt, 1'b0, op, 3'd0, enable};
  endfunction

endpackage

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
  localparam logic [2:0] FMT_BF16  = 3'd2;
  localparam logic [2:0] FMT_E4M3  = 3'd3;
  localparam logic [2:0] FMT_E5M2  = 3'd4;

  localparam logic [1:0] RMODE_RNE = 2'd0;

  // ==========================================================================
  // Register map and TAP
  // ==========================================================================

  localparam logic [31:0] ADDR_GROUP0  = 32'h00;
  localparam logic [31:0] ADDR_STATUS  = 32'h20;
  localparam logic [31:0] ADDR_CONTROL = 32'h24;

  localparam int STATUS_STALL  = 16;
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

  // The benches cannot read the design's lane count, so ALIGN_LANES states
  // the count that they expect, and the slice bench stops on its first row
  // when the design's load edges disagree. With one lane every row holds the
  // lane for two cycles and the high half of res_data loads one edge later.
  localparam int ALIGN_LANES      = 2;
  localparam int ROW_LATENCY      = (ALIGN_LANES == 2) ? 14 : 15;
  localparam int GRANT_SPACING    = (ALIGN_LANES == 2) ? 1 : 2;

  // Slice edges from the one that samples rd_valid to the loads of res_data
  localparam int SLICE_LOW_LOAD   = 11;
  localparam int SLICE_HIGH_LOAD  = (ALIGN_LANES == 2) ? 11 : 12;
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

  // ==========================================================================
  // FP sum rows with known results
  // ==========================================================================

  // Every element of the row is one of these sums:
  //   A + (-A) + x + y, with emax placed so that the result's exponent falls
  //   on the smallest normal or below it, and no 1 bit of x or y shifted
  //   out, so the sum is exact and needs no rounding
  //   -inf (or -NaN in E4M3) among finite operands, once or twice
  //   -inf with +inf, which gives the canonical NaN
  //   +inf among finite operands
  // Masked contributors beyond the first four carry signed zeros, and
  // contributors outside the mask carry any code, NaN and inf included.
  function automatic logic [31:0] random_finite(input logic [2:0] fmt, input logic [31:0] value);
    logic [31:0] bits;
    bits = value;
    case (fmt)
      FMT_FP32: if (bits[30:23] == 8'hff) bits[30] = 1'b0;
      FMT_BF16: begin
        bits[31:16] = 16'd0;
        if (bits[14:7] == 8'hff) bits[14] = 1'b0;
      end
      FMT_E4M3: begin
        bits[31:8] = 24'd0;
        if (bits[6:0] == 7'h7f) bits[0] = 1'b0;
      end
      default: begin
        bits[31:8] = 24'd0;
        if (bits[6:2] == 5'h1f) bits[6] = 1'b0;
      end
    endcase
    return bits;
  endfunction

  function automatic void special_row(input int seed, input logic [2:0] fmt, input logic [7:0] mask,
                                      output logic [4095:0] flits, output logic [511:0] expected);
    int          width;
    int          fraction_bits;
    int          exponent_bits;
    int          guard_bits;
    logic [31:0] sign_bit;
    logic [31:0] infinity;
    logic [31:0] nan;
    logic [31:0] state;
    int          members [8];
    int          count;
    int          kind;
    int          emax;
    int          drop;
    logic [31:0] a;
    logic [31:0] magnitude [2];
    bit          negative [2];
    int          sum;
    logic [31:0] operand [8];
    logic [31:0] result;

    case (fmt)
      FMT_FP32: begin width = 32; exponent_bits = 8; fraction_bits = 23; guard_bits = 24; nan = 32'h7fc0_0000; end
      FMT_BF16: begin width = 16; exponent_bits = 8; fraction_bits = 7;  guard_bits = 8;  nan = 32'h7fc0;      end
      FMT_E4M3: begin width = 8;  exponent_bits = 4; fraction_bits = 3;  guard_bits = 5;  nan = 32'h7f;        end
      default:  begin width = 8;  exponent_bits = 5; fraction_bits = 2;  guard_bits = 6;  nan = 32'h7e;        end
    endcase
    sign_bit = 32'd1 << (width - 1);
    infinity = ((32'd1 << exponent_bits) - 1) << fraction_bits;
    state    = next_random(32'(seed) ^ 32'h3c6e_f372);

    for (int k = 0; k < 512 / width; k++) begin
      // contributors in a random order
      count = 0;
      for (int c = 0; c < 8; c++)
        if (mask[c]) begin
          members[count] = c;
          count++;
        end
      for (int i = count - 1; i > 0; i--) begin
        int j;
        int swap;
        state      = next_random(state);
        j          = int'(state % (i + 1));
        swap       = members[i];
        members[i] = members[j];
        members[j] = swap;
      end
      for (int c = 0; c < 8; c++) begin
        state      = next_random(state);
        operand[c] = state & ((width == 32) ? 32'hffff_ffff : (32'd1 << width) - 1);
      end
      state = next_random(state);
      kind  = int'(state % 10);

      if (kind < 7) begin
        // Exact sum at the subnormal boundary. emax steps through its range
        // from element to element and row to row, so that every slice meets
        // every floor position.
        emax  = 1 + (7 * seed + k) % (guard_bits + fraction_bits);
        state = next_random(state);
        a     = (state[31] ? sign_bit : 32'd0) | (32'(emax) << fraction_bits) |
                (state[30:0] & ((32'd1 << fraction_bits) - 1));
        drop  = emax - 1 - guard_bits;
        for (int i = 0; i < 2; i++) begin
          state        = next_random(state);
          magnitude[i] = (state[31] ? (32'd1 << fraction_bits) : 32'd0) |
                         (state[30:0] & ((32'd1 << fraction_bits) - 1));
          if (drop > 0)
            magnitude[i] = magnitude[i] & ~((32'd1 << drop) - 1);
          if (magnitude[i] == 32'd0)
            magnitude[i] = 32'd1 << ((drop > 0) ? drop : 0);
          negative[i] = state[29];
        end
        if (negative[0] == negative[1] && magnitude[0] + magnitude[1] >= (32'd2 << fraction_bits))
          negative[1] = !negative[0];
        if (negative[0] != negative[1] && magnitude[0] == magnitude[1])
          magnitude[1] = 32'd0;
        sum = (negative[0] ? -int'(magnitude[0]) : int'(magnitude[0])) +
              (negative[1] ? -int'(magnitude[1]) : int'(magnitude[1]));
        result = (sum < 0) ? (sign_bit | 32'(-sum)) : 32'(sum);
        operand[members[0]] = a;
        operand[members[1]] = a ^ sign_bit;
        operand[members[2]] = (negative[0] ? sign_bit : 32'd0) | magnitude[0];
        operand[members[3]] = (negative[1] ? sign_bit : 32'd0) | magnitude[1];
        for (int i = 4; i < count; i++) begin
          state               = next_random(state);
          operand[members[i]] = state[0] ? sign_bit : 32'd0;
        end
      end else begin
        for (int i = 0; i < count; i++) begin
          state               = next_random(state);
          operand[members[i]] = random_finite(fmt, state);
        end
        if (fmt == FMT_E4M3) begin
          // no infinities: a NaN of either sign
          operand[members[0]] = (kind == 9) ? 32'h7f : 32'hff;
          result              = nan;
        end else if (kind < 8) begin
          operand[members[0]] = sign_bit | infinity;
          if (state[7])
            operand[members[1]] = sign_bit | infinity;
          result = sign_bit | infinity;
        end else if (kind == 8) begin
          operand[members[0]] = sign_bit | infinity;
          operand[members[1]] = infinity;
          result              = nan;
        end else begin
          operand[members[0]] = infinity;
          result              = infinity;
        end
      end

      for (int b = 0; b < width; b++) begin
        for (int c = 0; c < 8; c++)
          flits[512*c + width*k + b] = operand[c][b];
        expected[width*k + b] = result[b];
      end
    end
  endfunction

endpackage

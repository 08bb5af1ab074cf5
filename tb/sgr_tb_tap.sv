// ============================================================================
// sgr_tb_tap.sv
// IEEE 1149.1 TAP master with a gated tck
// ============================================================================

`timescale 1ns/100fs

module sgr_tb_tap
  import sgr_tb_pkg::*;
#(
  parameter real OFFSET_NS = 4.611
) (
  output logic tck,
  output logic trst_n,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  // ==========================================================================
  // Clock
  // ==========================================================================

  // tck runs only while the driver steps the TAP. Its edges stay on a fixed
  // 10 ns grid, so that they never meet a core_clk or hclk edge.
  logic phase;
  logic gate;

  initial begin
    phase  = 1'b0;
    gate   = 1'b0;
    trst_n = 1'b1;
    tms    = 1'b1;
    tdi    = 1'b0;
    #(OFFSET_NS);
    forever #10.0 phase = ~phase;
  end

  assign tck = phase & gate;

  // One tck cycle: TMS and TDI change while tck is low, TDO is taken at the
  // rising edge (it changes on the falling edge).
  task automatic step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge phase);
    tms  = tms_value;
    tdi  = tdi_value;
    gate = 1'b1;
    @(posedge phase);
    tdo_value = tdo;
  endtask

  task automatic stop();
    @(negedge phase);
    gate = 1'b0;
  endtask

  task automatic move(input logic tms_value);
    logic unused;
    step(tms_value, 1'b0, unused);
  endtask

  // ==========================================================================
  // Sequences
  // ==========================================================================

  // Reset by TMS
  task automatic reset_sequence();
    repeat (5) move(1'b1);
    move(1'b0);
  endtask

  // IR or DR scan, bit 0 first
  task automatic shift(input bit instruction, input int length, input logic [127:0] value,
                       output logic [127:0] captured);
    logic bit_out;
    captured = '0;
    move(1'b0);
    move(1'b1);
    if (instruction)
      move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, value[i], bit_out);
      captured[i] = bit_out;
    end
    move(1'b1);
    move(1'b0);
  endtask

  // ==========================================================================
  // Requests
  // ==========================================================================

  localparam int KIND_SHIFT_IR = 0;
  localparam int KIND_SHIFT_DR = 1;
  localparam int KIND_RESET    = 2;
  localparam int KIND_WANDER   = 3;

  int           requested = 0;
  int           completed = 0;
  int           kind;
  int           length;
  logic [127:0] value;
  logic [127:0] result;

  // One process runs every sequence and stops tck after it.
  initial begin
    logic [31:0] pattern;
    logic        unused;
    forever begin
      wait (requested != completed);
      case (kind)
        KIND_SHIFT_IR: shift(1'b1, length, value, result);
        KIND_SHIFT_DR: shift(1'b0, length, value, result);
        KIND_RESET:    reset_sequence();
        default: begin
          pattern = value[31:0];
          for (int i = 0; i < length; i++)
            step(pattern[i], pattern[31-i], unused);
        end
      endcase
      stop();
      completed = completed + 1;
    end
  end

  task automatic go(input int request_kind, input int request_length,
                    input logic [127:0] request_value, output logic [127:0] captured);
    kind      = request_kind;
    length    = request_length;
    value     = request_value;
    requested = requested + 1;
    wait (completed == requested);
    captured = result;
  endtask

  task automatic shift_ir(input logic [3:0] instruction, output logic [3:0] captured);
    logic [127:0] bits;
    go(KIND_SHIFT_IR, 4, {124'd0, instruction}, bits);
    captured = bits[3:0];
  endtask

  task automatic shift_dr(input int bits, input logic [127:0] data, output logic [127:0] captured);
    go(KIND_SHIFT_DR, bits, data, captured);
  endtask

  task automatic reset_by_tms();
    logic [127:0] unused;
    go(KIND_RESET, 0, 128'd0, unused);
  endtask

  // Free TMS and TDI pattern
  task automatic wander(input int cycles, input logic [31:0] pattern);
    logic [127:0] unused;
    go(KIND_WANDER, cycles, {96'd0, pattern}, unused);
  endtask

  task automatic set_trst(input logic level);
    trst_n = level;
  endtask

  task automatic load_ir(input logic [3:0] instruction);
    logic [3:0] captured;
    shift_ir(instruction, captured);
    if (captured !== IR_CAPTURE)
      fail($sformatf("IR captured %b, expected %b", captured, IR_CAPTURE));
  endtask

  task automatic read_idcode(output logic [31:0] idcode);
    logic [127:0] captured;
    shift_dr(32, 128'd0, captured);
    idcode = captured[31:0];
  endtask

endmodule

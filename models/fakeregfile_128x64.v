// ============================================================================
// fakeregfile_128x64.v
// Behavioural model of the 128x64 register file
// ============================================================================

// Pin names follow the macro's LEF. A plusarg +ram_fault=PATH, where PATH is
// the tail of an instance path (u_slice3.u_buf5.u_ram), makes bit 5 of
// address 17 of that instance read as 1.

module fakeregfile_128x64 (
  input  wire        rclk,
  input  wire        wclk,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  output reg  [63:0] rdata_out,
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);

  localparam integer WORDS = 128;

  reg [63:0] memory [0:WORDS-1];

  // ==========================================================================
  // Fault injection
  // ==========================================================================

  reg         faulty;
  reg [2047:0] fault_path;
  reg [2047:0] own_path;
  integer     position;
  integer     tail_length;

  initial begin
    faulty = 1'b0;
    if ($value$plusargs("ram_fault=%s", fault_path)) begin
      $sformat(own_path, "%m");

      // Strings are right-aligned, so compare from the last character
      tail_length = 0;
      while (tail_length < 256 && fault_path[8*tail_length +: 8] != 8'd0) begin
        tail_length = tail_length + 1;
      end

      faulty = (tail_length > 0);
      for (position = 0; position < tail_length; position = position + 1) begin
        if (fault_path[8*position +: 8] != own_path[8*position +: 8]) begin
          faulty = 1'b0;
        end
      end

      // The match must start at a hierarchy boundary
      if (faulty && tail_length < 256) begin
        if (own_path[8*tail_length +: 8] != 8'd0 && own_path[8*tail_length +: 8] != ".") begin
          faulty = 1'b0;
        end
      end

      if (faulty) begin
        $display("%m: fault injected, address 17 bit 5 stuck at 1");
      end
    end
  end

  // ==========================================================================
  // Write port
  // ==========================================================================

  integer word;

  always @(posedge wclk) begin
    if (wen_in === 1'b1 && ^waddr_in !== 1'bx) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end else if (wen_in === 1'b1 || (wen_in !== 1'b0 && ^waddr_in === 1'bx)) begin
      // Unknown address while enabled corrupts every word
      for (word = 0; word < WORDS; word = word + 1) begin
        memory[word] <= {64{1'bx}};
      end
    end else if (wen_in !== 1'b0) begin
      memory[waddr_in] <= {64{1'bx}};
    end
  end

  // ==========================================================================
  // Read port
  // ==========================================================================

  reg [63:0] read_word;

  always @(*) begin
    read_word = memory[raddr_in];
    if (faulty && raddr_in == 7'd17) begin
      read_word[5] = 1'b1;
    end
  end

  always @(posedge rclk) begin
    if (ren_in === 1'b1 && ^raddr_in !== 1'bx) begin
      if (wen_in !== 1'b0 && (waddr_in === raddr_in || ^waddr_in === 1'bx)) begin
        // Same-address read and write in one cycle is undefined
        rdata_out <= {64{1'bx}};
      end else begin
        rdata_out <= read_word;
      end
    end else if (ren_in !== 1'b0) begin
      rdata_out <= {64{1'bx}};
    end
  end

endmodule

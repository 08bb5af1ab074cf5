// ============================================================================
// fakeregfile_128x64.v
// Behavioural model of the 128x64 register file
// ============================================================================

// Pin names follow the macro's LEF. A plusarg +ram_fault=PATH, where PATH names
// an instance by the pieces of its path (u_slice3.u_buf5.u_ram), makes bit 5 of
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

  reg    faulty;
  string wanted;
  string own_path;
  string piece;
  integer piece_start;
  integer search_from;
  integer found_at;
  integer index;

  // Position of needle in haystack at or after start, or -1
  function automatic integer find(input string haystack, input string needle, input integer start);
    integer at;
    begin
      find = -1;
      for (at = start; at + needle.len() <= haystack.len() && find < 0; at = at + 1) begin
        if (haystack.substr(at, at + needle.len() - 1) == needle) begin
          find = at;
        end
      end
    end
  endfunction

  // Each dot-separated piece of the plusarg must appear in the instance path,
  // in order. A flattened netlist renames the macro (u_u_buf5.u_ram as one
  // escaped name), so pieces are matched as substrings.
  initial begin
    faulty = 1'b0;
    if ($value$plusargs("ram_fault=%s", wanted)) begin
      own_path    = $sformatf("%m");
      faulty      = (wanted.len() > 0);
      piece_start = 0;
      search_from = 0;
      for (index = 0; index <= wanted.len(); index = index + 1) begin
        if (index == wanted.len() || wanted[index] == ".") begin
          piece    = wanted.substr(piece_start, index - 1);
          found_at = find(own_path, piece, search_from);
          if (found_at < 0) begin
            faulty = 1'b0;
          end else begin
            search_from = found_at + piece.len();
          end
          piece_start = index + 1;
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

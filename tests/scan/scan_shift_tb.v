// ============================================================================
// scan_shift_tb.v
// Shift bench for the stitched netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.vh"

  localparam real PERIOD = 10.0;

  reg              clock = 1'b0;
  reg  [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;

  `include "scan_design.vh"

  // Pseudo-random bit of a chain's pattern, distinct per chain so that
  // swapped or shorted chains show
  function pattern(input integer chain, input integer index);
    reg [31:0] hash;
    begin
      hash = index * 32'h9E37_79B1 + (chain + 1) * 32'h85EB_CA6B;
      hash = hash ^ (hash >> 15);
      hash = hash * 32'hC2B2_AE35;
      hash = hash ^ (hash >> 13);
      pattern = hash[31];
    end
  endfunction

  always #(PERIOD / 2) clock = ~clock;

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  integer cycle;
  integer chain;
  integer errors [0:CHAINS-1];
  integer unknown [0:CHAINS-1];
  integer checked [0:CHAINS-1];
  integer first_error [0:CHAINS-1];
  integer failed;
  reg     expected;

  initial begin
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      errors[chain]      = 0;
      unknown[chain]     = 0;
      checked[chain]     = 0;
      first_error[chain] = -1;
    end

    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      @(posedge clock);

      // Inputs change a quarter period after the edge
      #(PERIOD / 4);
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        scan_in[chain] = pattern(chain, cycle);

      // Outputs are read just before the next edge
      #(PERIOD * 0.65);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle >= chain_latency(chain)) begin
          expected = pattern(chain, cycle - chain_latency(chain)) ^ chain_inverted(chain);
          checked[chain] = checked[chain] + 1;
          if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) begin
            unknown[chain] = unknown[chain] + 1;
            if (first_error[chain] < 0) first_error[chain] = cycle;
          end else if (scan_out[chain] !== expected) begin
            errors[chain] = errors[chain] + 1;
            if (first_error[chain] < 0) first_error[chain] = cycle;
          end
        end
      end
    end

    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("CHAIN %0d latency %0d checked %0d mismatched %0d unknown %0d first %0d",
               chain, chain_latency(chain), checked[chain], errors[chain], unknown[chain],
               first_error[chain]);
      if (errors[chain] != 0 || unknown[chain] != 0 || checked[chain] == 0)
        failed = failed + 1;
    end

    if (failed != 0) begin
      $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
      $error("scan shift failed");
    end else begin
      $display("SCAN PASS %0d chains", CHAINS);
    end
    $finish;
  end

endmodule

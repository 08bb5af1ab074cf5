// ============================================================================
// sgr_reset_sync.v
// Core reset synchronizer, asynchronous assert
// ============================================================================

module sgr_reset_sync (
  input  wire clk,
  input  wire rst_n_async,
  input  wire test_mode,
  output wire srst_n
);

  reg meta;
  reg stable;

  always @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      meta   <= 1'b0;
      stable <= 1'b0;
    end else begin
      meta   <= 1'b1;
      stable <= meta;
    end
  end

  // The pin drives the reset directly in test mode, so that scan can
  // control it.
  assign srst_n = test_mode ? rst_n_async : stable;

endmodule

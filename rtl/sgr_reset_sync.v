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
  // control it. The bypass term is a library AND gate of its own: synthesis
  // keeps an instantiated cell, so with test_mode held at 0 the gate's output
  // is a constant and timing analysis sees no path from the pin into the
  // core's registers in functional mode. A mux written in RTL was merged into
  // the reset's fan-out logic, where that constant no longer blocked the pin.
  wire bypass;

  AND2x2_ASAP7_75t_R u_bypass (
    .A (test_mode),
    .B (rst_n_async),
    .Y (bypass)
  );

  assign srst_n = bypass | (~test_mode & stable);

endmodule

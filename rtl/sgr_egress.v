// ============================================================================
// sgr_egress.v
// Result sideband pipeline
// ============================================================================

module sgr_egress (
  input  wire       core_clk,
  input  wire       core_srst_n,
  input  wire       row_valid,
  input  wire [2:0] row_group,
  output wire       egr_valid,
  output wire [2:0] egr_group
);

  // The slices register rd_* at the first stage and load res_data eleven
  // edges later.
  localparam integer STAGES = 12;

  reg [STAGES-1:0] valid_pipe;
  reg [2:0]        group_pipe [0:STAGES-1];

  always @(posedge core_clk) begin
    if (!core_srst_n)
      valid_pipe <= {STAGES{1'b0}};
    else
      valid_pipe <= {valid_pipe[STAGES-2:0], row_valid};
  end

  // The group is reset as well, so that egr_group is never unknown.
  integer i;

  always @(posedge core_clk) begin
    if (!core_srst_n) begin
      for (i = 0; i < STAGES; i = i + 1)
        group_pipe[i] <= 3'd0;
    end else begin
      group_pipe[0] <= row_group;
      for (i = 1; i < STAGES; i = i + 1)
        group_pipe[i] <= group_pipe[i-1];
    end
  end

  assign egr_valid = valid_pipe[STAGES-1];
  assign egr_group = group_pipe[STAGES-1];

endmodule

// ============================================================================
// sgr_tap.v
// IEEE 1149.1 TAP with MBIST registers
// ============================================================================

module sgr_tap #(
  parameter [31:0] IDCODE = 32'h1535_2001
) (
  input  wire        tck,
  input  wire        trst_n,
  input  wire        tms,
  input  wire        tdi,
  output wire        tdo,
  input  wire        scan_en,

  output reg         mbist_start,
  input  wire        mbist_done,
  input  wire        mbist_running,
  input  wire        mbist_refused,
  input  wire [63:0] mbist_fail
);

  // ==========================================================================
  // Controller
  // ==========================================================================

  localparam [3:0] EXIT2_DR         = 4'h0;
  localparam [3:0] EXIT1_DR         = 4'h1;
  localparam [3:0] SHIFT_DR         = 4'h2;
  localparam [3:0] PAUSE_DR         = 4'h3;
  localparam [3:0] SELECT_IR        = 4'h4;
  localparam [3:0] UPDATE_DR        = 4'h5;
  localparam [3:0] CAPTURE_DR       = 4'h6;
  localparam [3:0] SELECT_DR        = 4'h7;
  localparam [3:0] EXIT2_IR         = 4'h8;
  localparam [3:0] EXIT1_IR         = 4'h9;
  localparam [3:0] SHIFT_IR         = 4'hA;
  localparam [3:0] PAUSE_IR         = 4'hB;
  localparam [3:0] RUN_TEST_IDLE    = 4'hC;
  localparam [3:0] UPDATE_IR        = 4'hD;
  localparam [3:0] CAPTURE_IR       = 4'hE;
  localparam [3:0] TEST_LOGIC_RESET = 4'hF;

  reg [3:0] state;
  reg [3:0] state_next;

  always @(*) begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR        : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR        : SHIFT_IR;
      default:          state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
    endcase
  end

  // shift_window is high in the Shift and Exit1 states and gates tdo, so
  // that tdo is 0 after trst_n even before the first falling edge of tck.
  reg shift_window;

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state        <= TEST_LOGIC_RESET;
      shift_window <= 1'b0;
    end else begin
      state        <= state_next;
      shift_window <= (state_next == SHIFT_DR) | (state_next == EXIT1_DR) |
                      (state_next == SHIFT_IR) | (state_next == EXIT1_IR);
    end
  end

  wire in_reset   = (state == TEST_LOGIC_RESET);
  wire capture_dr = (state == CAPTURE_DR);
  wire shift_dr   = (state == SHIFT_DR);
  wire update_dr  = (state == UPDATE_DR);
  wire capture_ir = (state == CAPTURE_IR);
  wire shift_ir   = (state == SHIFT_IR);
  wire update_ir  = (state == UPDATE_IR);

  // ==========================================================================
  // Instruction register
  // ==========================================================================

  localparam [3:0] IR_IDCODE       = 4'b0001;
  localparam [3:0] IR_MBIST_CTRL   = 4'b1000;
  localparam [3:0] IR_MBIST_STATUS = 4'b1001;

  reg [3:0] ir_shift;
  reg [3:0] ir;

  always @(posedge tck) begin
    if (capture_ir)
      ir_shift <= 4'b0001;
    else if (shift_ir)
      ir_shift <= {tdi, ir_shift[3:1]};
  end

  // The update stage acts on the falling edge of tck in Update-IR and in
  // Test-Logic-Reset, as IEEE 1149.1 has it, so that it also acts with tck
  // stopped low in either state.
  always @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      ir <= IR_IDCODE;
    else if (in_reset)
      ir <= IR_IDCODE;
    else if (update_ir)
      ir <= ir_shift;
  end

  wire select_idcode = (ir == IR_IDCODE);
  wire select_ctrl   = (ir == IR_MBIST_CTRL);
  wire select_status = (ir == IR_MBIST_STATUS);
  wire select_one    = ~select_idcode & ~select_status;

  // ==========================================================================
  // Data registers
  // ==========================================================================

  wire [2:0] status_sync;

  sgr_sync #(.WIDTH(3)) u_status_sync (
    .clk    (tck),
    .srst_n (~in_reset),
    .d      ({mbist_refused, mbist_running, mbist_done}),
    .q      (status_sync)
  );

  wire done_sync = status_sync[0];

  // Fail flags cross without synchronizers. They are captured only once
  // the synchronized done is set, after the last compare has settled.
  wire [63:0] fail_qualified = {64{done_sync}} & mbist_fail;

  wire [67:0] status_word = {fail_qualified, |fail_qualified, status_sync};

  // One shift register serves every data register. tdi enters at the
  // selected register's last bit, and tdo always leaves from bit 0.
  reg  [67:0] dr;
  reg  [67:0] dr_shifted;
  wire        dr_clk;

  always @(*) begin
    dr_shifted = {tdi, dr[67:1]};
    if (select_idcode)
      dr_shifted[31] = tdi;
    if (select_one)
      dr_shifted[0] = tdi;
  end

  sgr_icg u_dr_icg (
    .clk         (tck),
    .enable      (capture_dr | shift_dr | in_reset),
    .test_enable (scan_en),
    .gated_clk   (dr_clk)
  );

  always @(posedge dr_clk) begin
    if (capture_dr) begin
      if (select_idcode)
        dr <= {36'd0, IDCODE};
      else if (select_status)
        dr <= status_word;
      else if (select_ctrl)
        dr <= {67'd0, mbist_start};
      else
        dr <= 68'd0;
    end else if (shift_dr) begin
      dr <= dr_shifted;
    end
  end

  // ==========================================================================
  // MBIST start bit
  // ==========================================================================

  // Updated on the falling edge of tck in Update-DR and cleared on the
  // falling edge in Test-Logic-Reset, like the instruction register.
  always @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      mbist_start <= 1'b0;
    else if (in_reset)
      mbist_start <= 1'b0;
    else if (update_dr & select_ctrl)
      mbist_start <= dr[0];
  end

  // ==========================================================================
  // Test data out
  // ==========================================================================

  reg tdo_fall;

  always @(negedge tck) begin
    tdo_fall <= (shift_ir & ir_shift[0]) | (shift_dr & dr[0]);
  end

  assign tdo = tdo_fall & shift_window;

endmodule

// ============================================================================
// xreset_tb.v
// Four-state bench for control outputs after each reset
// ============================================================================

`timescale 1ns/1ps

module xreset_tb;

  localparam [31:0] IDCODE = 32'h1535_2001;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  reg core_clk    = 1'b0;
  reg hclk        = 1'b0;
  reg tck         = 1'b0;
  reg tck_running = 1'b1;

  always #0.4545 core_clk = ~core_clk;
  always #1.0    hclk     = ~hclk;

  // A stopped tck rests low.
  always begin
    #10.0;
    if (tck_running || tck)
      tck = ~tck;
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  reg           core_rst_n = 1'b1;
  reg           hresetn    = 1'b1;
  reg           trst_n     = 1'b1;

  reg  [7:0]    ing_valid  = 8'd0;
  reg  [23:0]   ing_group  = 24'd0;
  reg  [4095:0] ing_data   = {4096{1'b0}};
  wire [7:0]    ing_credit;
  wire          egr_valid;
  wire [2:0]    egr_group;
  wire [511:0]  egr_data;

  reg           ahb_hsel   = 1'b0;
  reg  [31:0]   ahb_haddr  = 32'd0;
  reg  [1:0]    ahb_htrans = 2'd0;
  reg           ahb_hwrite = 1'b0;
  reg  [2:0]    ahb_hsize  = 3'd2;
  reg  [31:0]   ahb_hwdata = 32'd0;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire [31:0]   ahb_hrdata;

  reg           tms = 1'b1;
  reg           tdi = 1'b0;
  wire          tdo;

  wire [17:0]   scan_out;

  sgr_top device (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .ing_valid     (ing_valid),
    .ing_group     (ing_group),
    .ing_data      (ing_data),
    .ing_credit    (ing_credit),
    .egr_valid     (egr_valid),
    .egr_group     (egr_group),
    .egr_data      (egr_data),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd3),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (18'd0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Each domain's outputs are checked from the end of its first reset on.
  reg core_armed = 1'b0;
  reg hclk_armed = 1'b0;
  reg tck_armed  = 1'b0;

  integer unknown_credit    = 0;
  integer unknown_valid     = 0;
  integer unknown_group     = 0;
  integer unknown_readyout  = 0;
  integer unknown_response  = 0;
  integer unknown_tdo       = 0;
  integer shifted_bits      = 0;
  integer core_samples      = 0;
  integer hclk_samples      = 0;
  integer failures          = 0;
  reg [8*48-1:0] first_unknown = "";
  realtime       first_time    = 0.0;

  task note_unknown(input [8*48-1:0] name);
    begin
      if (first_time == 0.0) begin
        first_unknown = name;
        first_time    = $realtime;
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (core_armed) begin
      core_samples = core_samples + 1;
      if (^ing_credit === 1'bx) begin
        unknown_credit = unknown_credit + 1;
        note_unknown("ing_credit");
      end
      if (^egr_valid === 1'bx) begin
        unknown_valid = unknown_valid + 1;
        note_unknown("egr_valid");
      end
      if (^egr_group === 1'bx) begin
        unknown_group = unknown_group + 1;
        note_unknown("egr_group");
      end
    end
  end

  always @(negedge hclk) begin
    if (hclk_armed) begin
      hclk_samples = hclk_samples + 1;
      if (^ahb_hreadyout === 1'bx) begin
        unknown_readyout = unknown_readyout + 1;
        note_unknown("ahb_hreadyout");
      end
      if (^ahb_hresp === 1'bx) begin
        unknown_response = unknown_response + 1;
        note_unknown("ahb_hresp");
      end
    end
  end

  // ==========================================================================
  // TAP
  // ==========================================================================

  localparam [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam [3:0] RUN_TEST_IDLE    = 4'd1;
  localparam [3:0] SELECT_DR        = 4'd2;
  localparam [3:0] CAPTURE_DR       = 4'd3;
  localparam [3:0] SHIFT_DR         = 4'd4;
  localparam [3:0] EXIT1_DR         = 4'd5;
  localparam [3:0] PAUSE_DR         = 4'd6;
  localparam [3:0] EXIT2_DR         = 4'd7;
  localparam [3:0] UPDATE_DR        = 4'd8;
  localparam [3:0] SELECT_IR        = 4'd9;
  localparam [3:0] CAPTURE_IR       = 4'd10;
  localparam [3:0] SHIFT_IR         = 4'd11;
  localparam [3:0] EXIT1_IR         = 4'd12;
  localparam [3:0] PAUSE_IR         = 4'd13;
  localparam [3:0] EXIT2_IR         = 4'd14;
  localparam [3:0] UPDATE_IR        = 4'd15;

  reg [3:0]  tap_state = TEST_LOGIC_RESET;
  reg [31:0] captured;

  function [3:0] tap_next(input [3:0] state, input mode);
    case (state)
      TEST_LOGIC_RESET: tap_next = mode ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    tap_next = mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        tap_next = mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       tap_next = mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         tap_next = mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         tap_next = mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         tap_next = mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         tap_next = mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        tap_next = mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        tap_next = mode ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       tap_next = mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         tap_next = mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         tap_next = mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         tap_next = mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         tap_next = mode ? UPDATE_IR : SHIFT_IR;
      default:          tap_next = mode ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  // tdo changes on the falling edge and is read at the rising one.
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_state <= TEST_LOGIC_RESET;
    end else begin
      if (tck_armed && (tap_state == SHIFT_DR || tap_state == SHIFT_IR)) begin
        shifted_bits = shifted_bits + 1;
        if (tdo !== 1'b0 && tdo !== 1'b1) begin
          unknown_tdo = unknown_tdo + 1;
          note_unknown("tdo");
        end
        if (tap_state == SHIFT_DR)
          captured = {tdo, captured[31:1]};
      end
      tap_state <= tap_next(tap_state, tms);
    end
  end

  task tap_step(input mode, input data);
    begin
      @(negedge tck);
      tms = mode;
      tdi = data;
      @(posedge tck);
    end
  endtask

  // From Run-Test/Idle or Test-Logic-Reset, back to Run-Test/Idle
  task read_idcode(input integer stop_after);
    integer bit;
    begin
      tap_step(1'b0, 1'b0);
      tap_step(1'b1, 1'b0);
      tap_step(1'b0, 1'b0);
      tap_step(1'b0, 1'b0);
      for (bit = 0; bit < 32 && bit < stop_after; bit = bit + 1)
        tap_step(bit == 31, 1'b0);
      if (stop_after >= 32) begin
        tap_step(1'b1, 1'b0);
        tap_step(1'b0, 1'b0);
      end
    end
  endtask

  task check_idcode(input [8*32-1:0] step);
    begin
      if (captured !== IDCODE) begin
        $display("XRESET IDCODE after %0s read %h, expected %h", step, captured, IDCODE);
        failures = failures + 1;
      end
    end
  endtask

  task load_bypass;
    integer bit;
    begin
      tap_step(1'b0, 1'b0);
      tap_step(1'b1, 1'b0);
      tap_step(1'b1, 1'b0);
      tap_step(1'b0, 1'b0);
      tap_step(1'b0, 1'b0);
      for (bit = 0; bit < 4; bit = bit + 1)
        tap_step(bit == 3, 1'b1);
      tap_step(1'b1, 1'b0);
      tap_step(1'b0, 1'b0);
    end
  endtask

  // ==========================================================================
  // AHB and traffic
  // ==========================================================================

  task ahb_write(input [31:0] address, input [31:0] data);
    begin
      @(posedge hclk);
      #0.1;
      ahb_hsel   = 1'b1;
      ahb_htrans = 2'b10;
      ahb_hwrite = 1'b1;
      ahb_haddr  = address;
      ahb_hsize  = 3'd2;
      @(posedge hclk);
      #0.1;
      ahb_hsel   = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hwrite = 1'b0;
      ahb_hwdata = data;
      @(posedge hclk);
    end
  endtask

  // Each contributor sends group 0 while it holds a credit. A core reset
  // clears the senders' credits too.
  reg     traffic = 1'b0;
  integer credits [0:7];
  integer sent    = 0;
  integer contributor;
  integer seed    = 1;

  initial begin
    for (contributor = 0; contributor < 8; contributor = contributor + 1)
      credits[contributor] = 0;
  end

  always @(posedge core_clk) begin
    for (contributor = 0; contributor < 8; contributor = contributor + 1) begin
      if (!core_rst_n)
        credits[contributor] = 0;
      else if (ing_credit[contributor] === 1'b1)
        credits[contributor] = credits[contributor] + 1;
    end
    #0.1;
    for (contributor = 0; contributor < 8; contributor = contributor + 1) begin
      if (traffic && core_rst_n && credits[contributor] > 0) begin
        ing_valid[contributor] = 1'b1;
        ing_group[3*contributor +: 3] = 3'd0;
        ing_data[512*contributor +: 32] = $random(seed);
        credits[contributor] = credits[contributor] - 1;
        sent = sent + 1;
      end else begin
        ing_valid[contributor] = 1'b0;
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  integer egress_rows = 0;

  always @(posedge core_clk)
    if (egr_valid === 1'b1)
      egress_rows = egress_rows + 1;

  initial begin
    #1000000.0;
    $display("XRESET FAIL watchdog");
    $error("watchdog");
    $finish;
  end

  initial begin
    // Every register starts unknown; each domain is reset alone in turn.
    #50.0;

    // hclk reset alone, released synchronously
    @(posedge hclk);
    #0.1 hresetn = 1'b0;
    repeat (4) @(posedge hclk);
    #0.1 hresetn = 1'b1;
    hclk_armed = 1'b1;

    // TAP reset alone, tck running
    @(negedge tck);
    trst_n = 1'b0;
    #40.0;
    trst_n = 1'b1;
    tck_armed = 1'b1;
    read_idcode(32);
    check_idcode("trst_n");

    // Core reset alone
    @(posedge core_clk);
    #0.2 core_rst_n = 1'b0;
    repeat (10) @(posedge core_clk);
    #0.2 core_rst_n = 1'b1;
    core_armed = 1'b1;
    repeat (40) @(posedge core_clk);

    // Traffic on group 0: INT32 sum over all eight contributors
    ahb_write(32'h0000_0000, 32'h00FF_0001);
    repeat (20) @(posedge core_clk);
    traffic = 1'b1;
    repeat (300) @(posedge core_clk);

    // TAP reset in the middle of a data shift
    read_idcode(10);
    @(negedge tck);
    trst_n = 1'b0;
    #15.0;
    trst_n = 1'b1;
    read_idcode(32);
    check_idcode("trst_n while shifting");

    // Core reset in mid-traffic
    @(posedge core_clk);
    #0.2 core_rst_n = 1'b0;
    repeat (10) @(posedge core_clk);
    #0.2 core_rst_n = 1'b1;
    repeat (300) @(posedge core_clk);

    // hclk reset in mid-traffic
    @(posedge hclk);
    #0.1 hresetn = 1'b0;
    repeat (4) @(posedge hclk);
    #0.1 hresetn = 1'b1;
    repeat (300) @(posedge core_clk);

    // TAP reset with tck stopped, after BYPASS was loaded
    load_bypass;
    tck_running = 1'b0;
    #60.0;
    trst_n = 1'b0;
    #30.0;
    trst_n = 1'b1;
    #30.0;
    tck_running = 1'b1;
    read_idcode(32);
    check_idcode("trst_n with tck stopped");
    traffic = 1'b0;
    repeat (100) @(posedge core_clk);

    // Verdict
    $display("XRESET samples core %0d hclk %0d tdo %0d, flits %0d, rows %0d",
             core_samples, hclk_samples, shifted_bits, sent, egress_rows);
    $display("XRESET unknown ing_credit %0d egr_valid %0d egr_group %0d ahb_hreadyout %0d ahb_hresp %0d tdo %0d",
             unknown_credit, unknown_valid, unknown_group, unknown_readyout, unknown_response,
             unknown_tdo);
    failures = failures + unknown_credit + unknown_valid + unknown_group + unknown_readyout +
               unknown_response + unknown_tdo;
    if (core_samples == 0 || hclk_samples == 0 || shifted_bits == 0 || sent == 0)
      failures = failures + 1;
    if (first_time != 0.0)
      $display("XRESET first unknown %0s at %0.3f ns", first_unknown, first_time);
    if (failures != 0) begin
      $display("XRESET FAIL");
      $error("control outputs unknown after reset");
    end else begin
      $display("XRESET PASS");
    end
    $finish;
  end

endmodule

// ============================================================================
// sgr_slice_tb.sv
// Self-checking block testbench of sgr_slice
// ============================================================================

`timescale 1ns/100fs

module sgr_slice_tb;

  // ==========================================================================
  // Codes and timing
  // ==========================================================================

  localparam logic [2:0] OP_SUM    = 3'd0;
  localparam logic [2:0] OP_MIN    = 3'd1;
  localparam logic [2:0] OP_MAX    = 3'd2;
  localparam logic [2:0] OP_AND    = 3'd3;
  localparam logic [2:0] OP_OR     = 3'd4;
  localparam logic [2:0] OP_XOR    = 3'd5;
  localparam logic [2:0] FMT_INT32 = 3'd0;

  // Edges from the one that samples rd_valid to the loads of res_data
  localparam int LOW_LOAD  = 11;
  localparam int HIGH_LOAD = 12;

  // Cycles the MBIST flags are given to settle
  localparam int FAIL_SETTLE = 8;

  // ==========================================================================
  // Clock
  // ==========================================================================

  real  period_ns;
  logic core_clk;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    core_clk = 1'b0;
    forever begin
      #(period_ns / 2.0) core_clk = 1'b1;
      #(period_ns / 2.0) core_clk = 1'b0;
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic          core_srst_n;
  logic [511:0]  wr_data;
  logic [7:0]    wr_valid;
  logic [55:0]   wr_addr;
  logic          rd_valid;
  logic [7:0]    rd_en;
  logic [55:0]   rd_addr;
  logic [2:0]    rd_op;
  logic [2:0]    rd_fmt;
  logic [1:0]    rd_rmode;
  logic          bist_mode;
  logic          bist_we;
  logic          bist_re;
  logic [6:0]    bist_addr;
  logic          bist_wdata;
  logic          bist_check;
  logic          bist_expect;
  logic          bist_clear;
  logic [7:0]    bist_fail;
  logic          scan_en;
  logic          test_mode;
  logic [15:0]   scan_in;
  logic [15:0]   scan_out;
  logic [63:0]   res_data;

  sgr_slice dut (
    .core_clk    (core_clk),
    .core_srst_n (core_srst_n),
    .wr_data     (wr_data),
    .wr_valid    (wr_valid),
    .wr_addr     (wr_addr),
    .rd_valid    (rd_valid),
    .rd_en       (rd_en),
    .rd_addr     (rd_addr),
    .rd_op       (rd_op),
    .rd_fmt      (rd_fmt),
    .rd_rmode    (rd_rmode),
    .bist_mode   (bist_mode),
    .bist_we     (bist_we),
    .bist_re     (bist_re),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .res_data    (res_data)
  );

  // ==========================================================================
  // Run control
  // ==========================================================================

  string test_name;
  int    seed;
  int    watchdog_edges;
  int    edge_count;
  logic  reset_edge;

  // Edge n ends cycle n-1. Inputs are driven after the falling edge of the
  // cycle, and outputs are read there too.
  initial begin
    edge_count     = 0;
    reset_edge     = 1'b1;
    watchdog_edges = 20000;
  end

  always @(posedge core_clk) begin
    edge_count <= edge_count + 1;
    reset_edge <= !core_srst_n;
    if (edge_count == watchdog_edges)
      fail($sformatf("watchdog: test %s still running at edge %0d", test_name, edge_count));
  end

  task automatic fail(input string message);
    $display("BENCH FAIL %s", message);
    $error("%s", message);
    $finish;
  endtask

  function automatic bit chance(input int percent);
    return $urandom_range(99, 0) < percent;
  endfunction

  // ==========================================================================
  // Buffer model
  // ==========================================================================

  // A slot is ready from the cycle after its write command until the cycle
  // of its read command.
  logic [63:0] memory      [8][128];
  bit          ready       [8][128];
  int          ready_count [8];
  logic [63:0] flit_data   [8];
  logic [7:0]  flit_pending;
  bit          last_read;

  task automatic forget_buffers();
    for (int c = 0; c < 8; c++) begin
      for (int slot = 0; slot < 128; slot++)
        ready[c][slot] = 1'b0;
      ready_count[c] = 0;
    end
    flit_pending = 8'd0;
  endtask

  function automatic int pick_slot(input int c, input bit want_ready);
    int start;
    int slot;
    start = $urandom_range(127, 0);
    for (int offset = 0; offset < 128; offset++) begin
      slot = (start + offset) % 128;
      if (ready[c][slot] == want_ready)
        return slot;
    end
    return -1;
  endfunction

  function automatic logic [7:0] pick_mask(input logic [7:0] candidates, input int size);
    logic [7:0] mask;
    int         left;
    int         c;
    mask = 8'd0;
    left = $countones(candidates);
    while (size > 0 && left > 0) begin
      c = $urandom_range(7, 0);
      if (candidates[c] && !mask[c]) begin
        mask[c] = 1'b1;
        size    = size - 1;
        left    = left - 1;
      end
    end
    return mask;
  endfunction

  // ==========================================================================
  // Operand data and expected results
  // ==========================================================================

  function automatic logic [31:0] draw_element();
    logic [31:0] corner [8];
    corner = '{32'h0000_0000, 32'h0000_0001, 32'hFFFF_FFFF, 32'h7FFF_FFFF,
               32'h8000_0000, 32'h8000_0001, 32'h7FFF_FFFE, 32'hFFFF_0000};
    case ($urandom_range(7, 0))
      0:       return corner[$urandom_range(7, 0)];
      1:       return 32'($urandom_range(15, 0)) - 32'd8;
      default: return $urandom;
    endcase
  endfunction

  function automatic logic [63:0] draw_operand();
    return {draw_element(), draw_element()};
  endfunction

  function automatic logic [63:0] reduce(input logic [2:0]  op,
                                         input logic [7:0]  mask,
                                         input logic [63:0] operand [8]);
    logic [63:0] result;
    logic [31:0] left;
    logic [31:0] right;
    bit          first;
    result = 64'd0;
    first  = 1'b1;
    for (int c = 0; c < 8; c++) begin
      if (!mask[c])
        continue;
      if (first) begin
        result = operand[c];
        first  = 1'b0;
        continue;
      end
      for (int element = 0; element < 2; element++) begin
        left  = result[32*element +: 32];
        right = operand[c][32*element +: 32];
        case (op)
          OP_SUM:  left = left + right;
          OP_MIN:  left = ($signed(right) < $signed(left)) ? right : left;
          OP_MAX:  left = ($signed(right) > $signed(left)) ? right : left;
          OP_AND:  left = left & right;
          OP_OR:   left = left | right;
          OP_XOR:  left = left ^ right;
          default: left = 32'hx;
        endcase
        result[32*element +: 32] = left;
      end
    end
    return result;
  endfunction

  // ==========================================================================
  // Result checks
  // ==========================================================================

  typedef struct {
    int          sample_edge;
    logic [2:0]  op;
    logic [2:0]  fmt;
    logic [7:0]  mask;
    logic [55:0] address;
    logic [63:0] operand [8];
    logic [63:0] expected;
  } row_t;

  row_t        low_due  [int];
  row_t        high_due [int];
  logic [63:0] last_result;
  bit          checking;
  int          rows_checked;
  int          rows_by_op   [6];
  int          rows_by_size [9];
  bit          fail_watch;
  logic [7:0]  fail_value;

  initial begin
    checking     = 1'b0;
    rows_checked = 0;
    fail_watch   = 1'b0;
    fail_value   = 8'd0;
    foreach (rows_by_op[i])
      rows_by_op[i] = 0;
    foreach (rows_by_size[i])
      rows_by_size[i] = 0;
  end

  function automatic string describe(input row_t row);
    string text;
    text = $sformatf("row sampled at edge %0d op %0d fmt %0d mask %02h", row.sample_edge,
                     row.op, row.fmt, row.mask);
    for (int c = 0; c < 8; c++)
      if (row.mask[c])
        text = {text, $sformatf(", buffer %0d slot %0d %016h", c, row.address[7*c +: 7],
                                row.operand[c])};
    return text;
  endfunction

  // The hold rule is checked from the first edge after the reset ends. Rows
  // still in flight when a reset edge arrives are lost.
  task automatic check_outputs();
    row_t row;
    if (reset_edge) begin
      low_due.delete();
      high_due.delete();
    end else if (checking) begin
      if (low_due.exists(edge_count)) begin
        row = low_due[edge_count];
        if (res_data[31:0] !== row.expected[31:0])
          fail($sformatf("edge %0d: res_data[31:0] %08h, expected %08h, %s", edge_count,
                         res_data[31:0], row.expected[31:0], describe(row)));
        low_due.delete(edge_count);
      end else if (res_data[31:0] !== last_result[31:0]) begin
        fail($sformatf("edge %0d: res_data[31:0] changed from %08h to %08h with no row due",
                       edge_count, last_result[31:0], res_data[31:0]));
      end

      if (high_due.exists(edge_count)) begin
        row = high_due[edge_count];
        if (res_data[63:32] !== row.expected[63:32])
          fail($sformatf("edge %0d: res_data[63:32] %08h, expected %08h, %s", edge_count,
                         res_data[63:32], row.expected[63:32], describe(row)));
        high_due.delete(edge_count);
        rows_checked = rows_checked + 1;
        rows_by_op[row.op] = rows_by_op[row.op] + 1;
        rows_by_size[$countones(row.mask)] = rows_by_size[$countones(row.mask)] + 1;
      end else if (res_data[63:32] !== last_result[63:32]) begin
        fail($sformatf("edge %0d: res_data[63:32] changed from %08h to %08h with no row due",
                       edge_count, last_result[63:32], res_data[63:32]));
      end
    end
    last_result = res_data;

    if (fail_watch && bist_fail !== fail_value)
      fail($sformatf("edge %0d: bist_fail %02h, expected %02h", edge_count, bist_fail,
                     fail_value));
  endtask

  task automatic step();
    @(negedge core_clk);
    check_outputs();
  endtask

  // ==========================================================================
  // Functional drive
  // ==========================================================================

  task automatic drive_idle();
    core_srst_n = 1'b1;
    wr_valid    = 8'd0;
    rd_valid    = 1'b0;
    for (int c = 0; c < 8; c++) begin
      wr_data[64*c +: 64] = {$urandom, $urandom};
      wr_addr[7*c +: 7]   = 7'($urandom);
      rd_addr[7*c +: 7]   = 7'($urandom);
    end
    rd_en        = 8'($urandom);
    rd_op        = 3'($urandom_range(5, 0));
    rd_fmt       = 3'($urandom_range(4, 0));
    rd_rmode     = 2'($urandom);
    flit_pending = 8'd0;
    last_read    = 1'b0;
  endtask

  task automatic clear_bist();
    bist_mode   = 1'b0;
    bist_we     = 1'b0;
    bist_re     = 1'b0;
    bist_addr   = 7'd0;
    bist_wdata  = 1'b0;
    bist_check  = 1'b0;
    bist_expect = 1'b0;
    bist_clear  = 1'b0;
  endtask

  // One cycle of traffic. A flit presented in one cycle gets its write
  // command in the next, and a row is read no earlier than the cycle after
  // the write commands of its flits.
  task automatic drive_traffic(input int flit_percent, input int read_percent);
    logic [63:0] operand [8];
    logic [7:0]  candidates;
    logic [7:0]  mask;
    int          read_slot [8];
    int          slot;
    row_t        row;

    core_srst_n = 1'b1;
    wr_valid    = 8'd0;
    rd_valid    = 1'b0;
    rd_en       = 8'($urandom);
    rd_op       = 3'($urandom_range(5, 0));
    rd_fmt      = 3'($urandom_range(4, 0));
    rd_rmode    = 2'($urandom);
    for (int c = 0; c < 8; c++) begin
      wr_addr[7*c +: 7] = 7'($urandom);
      rd_addr[7*c +: 7] = 7'($urandom);
      operand[c]        = 64'd0;
      read_slot[c]      = -1;
    end

    // Read command
    for (int c = 0; c < 8; c++)
      candidates[c] = ready_count[c] != 0;
    if (!last_read && candidates != 8'd0 && chance(read_percent)) begin
      mask = pick_mask(candidates, $urandom_range(8, 1));
      for (int c = 0; c < 8; c++) begin
        if (mask[c]) begin
          read_slot[c]      = pick_slot(c, 1'b1);
          rd_addr[7*c +: 7] = 7'(read_slot[c]);
          operand[c]        = memory[c][read_slot[c]];
        end
      end
      rd_valid = 1'b1;
      rd_en    = mask;
      if (rd_op > OP_MAX)
        rd_fmt = 3'($urandom_range(4, 0));
      else
        rd_fmt = FMT_INT32;
      row.sample_edge = edge_count + 1;
      row.op          = rd_op;
      row.fmt         = rd_fmt;
      row.mask        = mask;
      row.address     = rd_addr;
      row.operand     = operand;
      row.expected    = reduce(rd_op, mask, operand);
      low_due[row.sample_edge + LOW_LOAD]   = row;
      high_due[row.sample_edge + HIGH_LOAD] = row;
    end

    // Write commands, with an occasional flit refused by the top
    for (int c = 0; c < 8; c++) begin
      if (flit_pending[c] && chance(94)) begin
        slot = pick_slot(c, 1'b0);
        if (slot >= 0) begin
          wr_valid[c]       = 1'b1;
          wr_addr[7*c +: 7] = 7'(slot);
          memory[c][slot]   = flit_data[c];
        end
      end
      if (wr_valid[c] && !(rd_valid && rd_en[c]) && rd_addr[7*c +: 7] == wr_addr[7*c +: 7])
        rd_addr[7*c +: 7] = rd_addr[7*c +: 7] + 7'd1;
    end

    for (int c = 0; c < 8; c++) begin
      if (read_slot[c] >= 0) begin
        ready[c][read_slot[c]] = 1'b0;
        ready_count[c]         = ready_count[c] - 1;
      end
      if (wr_valid[c]) begin
        ready[c][wr_addr[7*c +: 7]] = 1'b1;
        ready_count[c]              = ready_count[c] + 1;
      end
    end

    // Flits, with data on every lane whether a flit is presented or not
    for (int c = 0; c < 8; c++) begin
      flit_pending[c]     = chance(flit_percent);
      wr_data[64*c +: 64] = draw_operand();
      flit_data[c]        = wr_data[64*c +: 64];
    end
    last_read = rd_valid;
  endtask

  // Random commands while the reset is asserted, within the top's rules
  task automatic drive_reset_cycle(input bit read_wanted, input bit read_blocked);
    core_srst_n = 1'b0;
    wr_valid    = 8'($urandom);
    rd_en       = 8'($urandom) | (8'd1 << $urandom_range(7, 0));
    rd_op       = 3'($urandom_range(5, 0));
    rd_fmt      = 3'($urandom_range(4, 0));
    rd_rmode    = 2'($urandom);
    rd_valid    = !last_read && !read_blocked && (read_wanted || chance(50));
    for (int c = 0; c < 8; c++) begin
      wr_data[64*c +: 64] = draw_operand();
      wr_addr[7*c +: 7]   = 7'($urandom);
      rd_addr[7*c +: 7]   = 7'($urandom);
      if (wr_valid[c] && rd_addr[7*c +: 7] == wr_addr[7*c +: 7])
        rd_addr[7*c +: 7] = rd_addr[7*c +: 7] + 7'd1;
    end
    forget_buffers();
    last_read = rd_valid;
  endtask

  task automatic run_traffic(input int cycles, input int flit_percent, input int read_percent);
    repeat (cycles) begin
      step();
      drive_traffic(flit_percent, read_percent);
    end
  endtask

  task automatic run_phases(input int phases);
    int flit_rates [4];
    int read_rates [4];
    flit_rates = '{15, 40, 70, 95};
    read_rates = '{25, 60, 90, 100};
    repeat (phases)
      run_traffic($urandom_range(300, 100), flit_rates[$urandom_range(3, 0)],
                  read_rates[$urandom_range(3, 0)]);
  endtask

  task automatic drain();
    repeat (HIGH_LOAD + 6) begin
      step();
      drive_idle();
    end
    if (low_due.num() != 0 || high_due.num() != 0)
      fail($sformatf("%0d rows still due after the drain", high_due.num()));
  endtask

  task automatic initial_reset();
    repeat (4) begin
      step();
      drive_idle();
      core_srst_n = 1'b0;
    end
    forget_buffers();
    step();
    drive_idle();
    checking = 1'b1;
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_rows();
    watchdog_edges = 12000;
    initial_reset();
    run_phases(24);
    drain();
    for (int op = 0; op < 6; op++)
      if (rows_by_op[op] == 0)
        fail($sformatf("no row of operation %0d was checked", op));
    for (int size = 1; size <= 8; size++)
      if (rows_by_size[size] == 0)
        fail($sformatf("no row of %0d buffers was checked", size));
  endtask

  // Every reset comes in mid-traffic with random commands on the ports. Half
  // of them end with a read command in their last cycle. Fresh flits are
  // presented in the first cycle after the release.
  task automatic test_reset();
    int  length;
    int  rows_before;
    bit  read_last;
    watchdog_edges = 12000;
    initial_reset();
    run_traffic(60, 60, 90);

    for (int episode = 0; episode < 24; episode++) begin
      length    = $urandom_range(6, 1);
      read_last = episode % 2 == 0;
      for (int i = 0; i < length; i++) begin
        step();
        drive_reset_cycle(read_last && i == length - 1, read_last && i == length - 2);
      end

      rows_before = rows_checked;
      run_traffic(1, 100, 100);
      run_traffic(4, 80, 100);
      run_traffic($urandom_range(120, 30), 60, 70);
      if (rows_checked == rows_before)
        fail($sformatf("no row was checked after the reset ending at edge %0d", edge_count));
    end

    long_resets();
    drain();
  endtask

  // Every clock gate is open during reset, so a reset longer than the lane
  // leaves res_data at one value whatever rows came before it. The settings
  // on rd_* are held the same through each such reset.
  task automatic long_resets();
    logic [2:0]  op;
    logic [2:0]  fmt;
    logic [1:0]  rmode;
    logic [63:0] previous [3];
    logic [63:0] flushed [3];
    op    = 3'($urandom_range(5, 0));
    fmt   = 3'($urandom_range(4, 0));
    rmode = 2'($urandom);
    for (int k = 0; k < 3; k++) begin
      run_traffic($urandom_range(120, 60), 60, 90);
      previous[k] = res_data;
      for (int i = 0; i < HIGH_LOAD + 8; i++) begin
        step();
        drive_reset_cycle(1'b0, 1'b0);
        rd_op    = op;
        rd_fmt   = fmt;
        rd_rmode = rmode;
      end
      step();
      flushed[k] = res_data;
      drive_traffic(100, 100);
      if (flushed[k] !== flushed[0])
        fail($sformatf("res_data %016h after long reset %0d, %016h after the first (op %0d fmt %0d)",
                       flushed[k], k, flushed[0], op, fmt));
    end
    if (previous[0] === previous[1] && previous[1] === previous[2])
      $display("long resets: res_data was %016h before each, the check is weak", previous[0]);
  endtask

  task automatic bist_cycle(input bit write, input bit read, input int address,
                            input bit value, input bit check, input bit clear);
    bist_we     = write;
    bist_re     = read;
    bist_addr   = 7'(address);
    bist_wdata  = write ? value : 1'($urandom);
    bist_check  = check;
    bist_expect = (read || check) ? value : 1'($urandom);
    bist_clear  = clear;
  endtask

  task automatic bist_step(input bit write, input bit read, input int address,
                           input bit value, input bit check, input bit clear);
    step();
    drive_idle();
    bist_cycle(write, read, address, value, check, clear);
  endtask

  task automatic bist_idle(input int cycles);
    repeat (cycles)
      bist_step(1'b0, 1'b0, $urandom_range(127, 0), 1'b0, 1'b0, 1'b0);
  endtask

  task automatic wait_fail(input logic [7:0] value, input string what);
    fail_watch = 1'b0;
    for (int i = 0; i < FAIL_SETTLE; i++) begin
      bist_idle(1);
      if (bist_fail === value)
        break;
    end
    if (bist_fail !== value)
      fail($sformatf("edge %0d: bist_fail %02h, expected %02h %s", edge_count, bist_fail,
                     value, what));
    fail_value = value;
    fail_watch = 1'b1;
  endtask

  // March element: each address is read and checked against the old
  // background, then written with the new one.
  task automatic march(input bit down, input bit old_value, input bit new_value);
    int address;
    for (int i = 0; i < 128; i++) begin
      address = down ? 127 - i : i;
      bist_step(1'b0, 1'b1, address, old_value, 1'b1, 1'b0);
      bist_step(1'b1, 1'b0, address, new_value, 1'b0, 1'b0);
    end
  endtask

  task automatic test_mbist();
    int address;
    watchdog_edges = 8000;
    initial_reset();
    run_phases(2);
    drain();

    // Clean start, with every buffer empty as the top requires
    forget_buffers();
    step();
    drive_idle();
    bist_mode = 1'b1;
    bist_step(1'b0, 1'b0, 0, 1'b0, 1'b0, 1'b1);
    wait_fail(8'h00, "after bist_clear");

    // March C- with the right expected values
    for (int i = 0; i < 128; i++)
      bist_step(1'b1, 1'b0, i, 1'b0, 1'b0, 1'b0);
    march(1'b0, 1'b0, 1'b1);
    march(1'b0, 1'b1, 1'b0);
    march(1'b1, 1'b0, 1'b1);
    march(1'b1, 1'b1, 1'b0);
    for (int i = 0; i < 128; i++)
      bist_step(1'b0, 1'b1, i, 1'b0, 1'b1, 1'b0);
    bist_idle(FAIL_SETTLE);

    // Reads without a check, and checks without a read, set no flag
    for (int i = 0; i < 128; i++)
      bist_step(1'b0, 1'b1, i, 1'b1, 1'b0, 1'b0);
    for (int i = 0; i < 16; i++)
      bist_step(1'b0, 1'b0, i, 1'b1, 1'b1, 1'b0);
    bist_idle(FAIL_SETTLE);

    // One checked read with the wrong background flags every macro
    address = $urandom_range(127, 0);
    bist_step(1'b0, 1'b1, address, 1'b1, 1'b1, 1'b0);
    wait_fail(8'hFF, "after a read checked against the wrong background");

    // The flags are sticky through passing reads
    for (int i = 0; i < 32; i++)
      bist_step(1'b0, 1'b1, i, 1'b0, 1'b1, 1'b0);
    bist_idle(FAIL_SETTLE);

    bist_step(1'b0, 1'b0, 0, 1'b0, 1'b0, 1'b1);
    wait_fail(8'h00, "after bist_clear");

    // Background of ones, then a wrong expectation of zeros
    for (int i = 0; i < 128; i++)
      bist_step(1'b1, 1'b0, i, 1'b1, 1'b0, 1'b0);
    for (int i = 0; i < 128; i++)
      bist_step(1'b0, 1'b1, i, 1'b1, 1'b1, 1'b0);
    bist_idle(FAIL_SETTLE);
    bist_step(1'b0, 1'b1, $urandom_range(127, 0), 1'b0, 1'b1, 1'b0);
    wait_fail(8'hFF, "after a read of ones checked against zeros");
    bist_step(1'b0, 1'b0, 0, 1'b0, 1'b0, 1'b1);
    wait_fail(8'h00, "after bist_clear");
    fail_watch = 1'b0;

    // Back to functional rows
    step();
    drive_idle();
    clear_bist();
    run_phases(2);
    drain();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    core_srst_n = 1'b0;
    scan_en     = 1'b0;
    test_mode   = 1'b0;
    scan_in     = 16'd0;
    last_result = 64'd0;
    drive_idle();
    core_srst_n = 1'b0;
    clear_bist();
    forget_buffers();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "rows";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(32'h5ee0_0000 + 32'(seed)));
    $display("test %s seed %0d core_clk %0.4f ns", test_name, seed, period_ns);

    case (test_name)
      "rows":  test_rows();
      "reset": test_reset();
      "mbist": test_mbist();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("rows checked %0d at edge %0d", rows_checked, edge_count);
    $display("BENCH PASS");
    $finish;
  end

endmodule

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
  localparam logic [2:0] FMT_FP32  = 3'd1;

  // Lane count and its timing, from the testbench package
  localparam int LANES        = sgr_tb_pkg::ALIGN_LANES;
  localparam int LOW_LOAD     = sgr_tb_pkg::SLICE_LOW_LOAD;
  localparam int HIGH_LOAD    = sgr_tb_pkg::SLICE_HIGH_LOAD;
  localparam int READ_SPACING = sgr_tb_pkg::GRANT_SPACING;

  // Cycles the MBIST flags are given to settle
  localparam int FAIL_SETTLE = 8;

  // Reduction vectors of the reference model, one slice's share of a row a line
  localparam int VECTOR_LINES = 10240;

  // Power virus: rows streamed, rows at each end left out of the window, and
  // the virus file's lines (256 rows of eight slices)
  localparam int VIRUS_ROWS   = 8000;
  localparam int VIRUS_SETTLE = 200;
  localparam int VIRUS_LINES  = 2048;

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

  function automatic string lane_text(input int lanes);
    return (lanes == 1) ? "one lane" : $sformatf("%0d lanes", lanes);
  endfunction

  // ==========================================================================
  // Reference
  // ==========================================================================

  // INT32 and bitwise rows take the top bench's reduction on the slice's
  // 64 bits. FP rows come only from the model's vectors.
  function automatic logic [63:0] reference(input logic [2:0]  op,
                                            input logic [7:0]  mask,
                                            input logic [63:0] operand [8]);
    logic [4095:0] flits;
    logic [511:0]  result;
    flits = '0;
    for (int c = 0; c < 8; c++)
      flits[512*c +: 64] = operand[c];
    result = sgr_tb_pkg::reduce_row(op, mask, flits);
    return result[63:0];
  endfunction

  logic [599:0] vectors [VECTOR_LINES];
  int           vector_count;
  int           vector_order [VECTOR_LINES];
  int           vector_next;
  bit           vector_once;

  initial begin
    vector_count = 0;
    vector_next  = 0;
    vector_once  = 1'b0;
  end

  task automatic load_vectors(input string file);
    int          first;
    int          lines;
    logic [63:0] operand [8];
    logic [2:0]  op;
    logic [2:0]  fmt;
    logic [7:0]  mask;
    first = vector_count;
    for (int i = first; i < VECTOR_LINES; i++)
      vectors[i] = '1;
    $readmemh(file, vectors, first);
    lines = 0;
    while (first + lines < VECTOR_LINES && vectors[first + lines][599:596] != 4'hf)
      lines++;
    if (lines == 0)
      fail($sformatf("%s: no vector lines", file));
    for (int i = first; i < first + lines; i++) begin
      op   = vectors[i][598:596];
      fmt  = vectors[i][594:592];
      mask = vectors[i][583:576];
      if (vectors[i][599:596] > 4'd5 || vectors[i][595:592] > 4'd4 || vectors[i][591:588] > 4'd3 ||
          vectors[i][587:584] != 4'd0 || mask == 8'd0)
        fail($sformatf("%s: bad header %06h at vector line %0d", file, vectors[i][599:576], i - first));
      // The file's INT32 and bitwise results must agree with the bench's own
      if (op >= OP_AND || fmt == FMT_INT32) begin
        for (int c = 0; c < 8; c++)
          operand[c] = vectors[i][64*c + 64 +: 64];
        if (reference(op, mask, operand) !== vectors[i][63:0])
          fail($sformatf("%s: vector line %0d gives %016h, the bench's reduction %016h", file,
                         i - first, vectors[i][63:0], reference(op, mask, operand)));
      end
    end
    vector_count = first + lines;
    $display("%s: %0d vector lines", file, lines);
  endtask

  task automatic load_all_vectors();
    int j;
    int swap;
    load_vectors("tests/cases/random.hex");
    load_vectors("tests/cases/directed.hex");
    load_vectors("tests/cases/corners.hex");
    load_vectors("tests/cases/bf16_stream.hex");
    load_vectors("tests/cases/fp8_stream.hex");
    load_vectors("tests/cases/virus.hex");
    load_vectors("tests/slice/sticky.hex");
    for (int i = 0; i < vector_count; i++)
      vector_order[i] = i;
    for (int i = vector_count - 1; i > 0; i--) begin
      j               = $urandom_range(i, 0);
      swap            = vector_order[i];
      vector_order[i] = vector_order[j];
      vector_order[j] = swap;
    end
    vector_next = $urandom_range(vector_count - 1, 0);
  endtask

  // ==========================================================================
  // Rows
  // ==========================================================================

  typedef struct {
    int          id;
    int          source;
    int          sample_edge;
    logic [2:0]  op;
    logic [2:0]  fmt;
    logic [1:0]  rmode;
    logic [7:0]  mask;
    logic [7:0]  arrived;
    bit          listed;
    int          slot [8];
    logic [63:0] operand [8];
    logic [63:0] expected;
  } row_t;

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

  // INT32 sum, min and max, or a bitwise operation under any format code
  function automatic row_t bench_row();
    row_t row;
    row.source = -1;
    row.op     = 3'($urandom_range(5, 0));
    row.fmt    = (row.op >= OP_AND) ? 3'($urandom_range(4, 0)) : FMT_INT32;
    row.rmode  = 2'($urandom);
    row.mask   = pick_mask(8'hFF, $urandom_range(8, 1));
    for (int c = 0; c < 8; c++)
      row.operand[c] = draw_operand();
    row.expected = reference(row.op, row.mask, row.operand);
    return row;
  endfunction

  // The rounding mode counts only in an FP sum, and a bitwise row ignores the
  // format, so those codes are drawn afresh.
  function automatic row_t vector_row(input int line);
    row_t row;
    row.source = line;
    row.op     = vectors[line][598:596];
    row.fmt    = vectors[line][594:592];
    row.rmode  = vectors[line][589:588];
    row.mask   = vectors[line][583:576];
    for (int c = 0; c < 8; c++)
      row.operand[c] = vectors[line][64*c + 64 +: 64];
    row.expected = vectors[line][63:0];
    if (row.op != OP_SUM || row.fmt == FMT_INT32)
      row.rmode = 2'($urandom);
    if (row.op >= OP_AND)
      row.fmt = 3'($urandom_range(4, 0));
    return row;
  endfunction

  // FP sums from the testbench package, whose results need no rounding:
  // exact sums at the subnormal boundary and sums with infinities. The row
  // takes one slice's share, and every rounding mode gives the same result.
  int special_seed;

  function automatic row_t special_row_share();
    row_t          row;
    logic [4095:0] flits;
    logic [511:0]  expected;
    int            share;
    row.source = -2;
    row.op     = OP_SUM;
    row.fmt    = 3'($urandom_range(4, 1));
    row.rmode  = 2'($urandom);
    row.mask   = pick_mask(8'hFF, $urandom_range(8, 4));
    sgr_tb_pkg::special_row(special_seed, row.fmt, row.mask, flits, expected);
    special_seed++;
    share = $urandom_range(7, 0);
    for (int c = 0; c < 8; c++)
      row.operand[c] = flits[512*c + 64*share +: 64];
    row.expected = expected[64*share +: 64];
    return row;
  endfunction

  function automatic string describe(input row_t row);
    string text;
    if (row.source >= 0)
      text = $sformatf("row from vector line %0d", row.source);
    else if (row.source == -2)
      text = "package FP row";
    else
      text = "bench row";
    text = {text, $sformatf(" sampled at edge %0d op %0d fmt %0d rmode %0d mask %02h",
                            row.sample_edge, row.op, row.fmt, row.rmode, row.mask)};
    for (int c = 0; c < 8; c++)
      if (row.mask[c])
        text = {text, $sformatf(", buffer %0d slot %0d %016h", c, row.slot[c], row.operand[c])};
    return text;
  endfunction

  // ==========================================================================
  // Buffers and the row plan
  // ==========================================================================

  // Each contributor sends the flits of the planned rows in its mask in plan
  // order. A slot is ready from the cycle after its write command until the
  // cycle of its read command, and a row can be read from the cycle after
  // the write command of its last flit.
  bit         ready      [8][128];
  row_t       planned    [int];
  int         flit_queue [8][$];
  int         readable   [$];
  int         next_id;
  int         plan_limit;
  int         vector_percent;
  int         special_percent;
  logic [7:0] flit_pending;
  int         flit_row   [8];
  int         last_sample;

  initial begin
    next_id         = 0;
    plan_limit      = 64;
    vector_percent  = 50;
    special_percent = 30;
    last_sample     = -100;
  end

  task automatic forget_buffers();
    for (int c = 0; c < 8; c++) begin
      for (int slot = 0; slot < 128; slot++)
        ready[c][slot] = 1'b0;
      flit_queue[c].delete();
    end
    planned.delete();
    readable.delete();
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

  function automatic bit more_rows();
    return !vector_once || vector_next < vector_count;
  endfunction

  task automatic plan_row();
    row_t row;
    if (vector_once || chance(vector_percent)) begin
      row = vector_row(vector_order[vector_next % vector_count]);
      vector_next++;
    end else if (chance(special_percent)) begin
      row = special_row_share();
    end else begin
      row = bench_row();
    end
    row.id      = next_id;
    row.arrived = 8'd0;
    row.listed  = 1'b0;
    for (int c = 0; c < 8; c++) begin
      row.slot[c] = -1;
      if (row.mask[c])
        flit_queue[c].push_back(row.id);
    end
    planned[row.id] = row;
    next_id++;
  endtask

  // Rows are planned while some contributor has fewer than two flits to send
  task automatic top_up_plan();
    bit short;
    while (planned.num() < plan_limit && more_rows()) begin
      short = 1'b0;
      for (int c = 0; c < 8; c++)
        if (flit_queue[c].size() < 2)
          short = 1'b1;
      if (!short)
        break;
      plan_row();
    end
  endtask

  // ==========================================================================
  // Result checks
  // ==========================================================================

  row_t        low_due  [int];
  row_t        high_due [int];
  logic [63:0] last_result;
  bit          checking;
  int          rows_checked;
  int          vector_rows;
  int          special_rows;
  int          rows_by_op    [6];
  int          rows_by_size  [9];
  int          sums_by_fmt   [5];
  int          minmax_by_fmt [5];
  int          back_to_back;
  int          setting_changes;
  int          longest_burst;
  int          burst;
  logic [7:0]  last_setting;
  bit          fail_watch;
  logic [7:0]  fail_value;

  initial begin
    checking        = 1'b0;
    rows_checked    = 0;
    vector_rows     = 0;
    special_rows    = 0;
    back_to_back    = 0;
    setting_changes = 0;
    longest_burst   = 0;
    burst           = 0;
    last_setting    = 8'd0;
    fail_watch      = 1'b0;
    fail_value      = 8'd0;
    foreach (rows_by_op[i])
      rows_by_op[i] = 0;
    foreach (rows_by_size[i])
      rows_by_size[i] = 0;
    foreach (sums_by_fmt[i]) begin
      sums_by_fmt[i]   = 0;
      minmax_by_fmt[i] = 0;
    end
  end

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
        count_row(row);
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

  task automatic count_row(input row_t row);
    rows_checked++;
    rows_by_op[row.op]++;
    rows_by_size[$countones(row.mask)]++;
    if (row.source >= 0)
      vector_rows++;
    if (row.source == -2)
      special_rows++;
    if (row.op == OP_SUM)
      sums_by_fmt[row.fmt]++;
    if (row.op == OP_MIN || row.op == OP_MAX)
      minmax_by_fmt[row.fmt]++;
  endtask

  task automatic step();
    @(negedge core_clk);
    check_outputs();
  endtask

  // A read command: its row falls due at the two load edges
  task automatic issue_read(input row_t row);
    rd_valid = 1'b1;
    rd_en    = row.mask;
    rd_op    = row.op;
    rd_fmt   = row.fmt;
    rd_rmode = row.rmode;
    for (int c = 0; c < 8; c++)
      if (row.mask[c])
        rd_addr[7*c +: 7] = 7'(row.slot[c]);
    row.sample_edge = edge_count + 1;
    if (row.sample_edge - last_sample == 1) begin
      back_to_back++;
      burst++;
      if ({row.rmode, row.fmt, row.op} != last_setting)
        setting_changes++;
    end else begin
      burst = 1;
    end
    if (burst > longest_burst)
      longest_burst = burst;
    last_setting = {row.rmode, row.fmt, row.op};
    last_sample  = row.sample_edge;
    low_due[row.sample_edge + LOW_LOAD]   = row;
    high_due[row.sample_edge + HIGH_LOAD] = row;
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
  // command in the next, unless the top refuses it, and is then presented
  // again later.
  task automatic drive_traffic(input int flit_percent, input int read_percent);
    row_t row;
    bit   reading;
    int   pick;
    int   slot;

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
    end

    // Read command
    reading = readable.size() != 0 && edge_count + 1 - last_sample >= READ_SPACING &&
              chance(read_percent);
    if (reading) begin
      pick = $urandom_range(readable.size() - 1, 0);
      row  = planned[readable[pick]];
      readable.delete(pick);
      planned.delete(row.id);
      issue_read(row);
    end

    // Write commands
    for (int c = 0; c < 8; c++) begin
      if (flit_pending[c] && chance(94)) begin
        slot = pick_slot(c, 1'b0);
        if (slot >= 0) begin
          void'(flit_queue[c].pop_front());
          wr_valid[c]                   = 1'b1;
          wr_addr[7*c +: 7]             = 7'(slot);
          planned[flit_row[c]].slot[c]  = slot;
          planned[flit_row[c]].arrived |= 8'd1 << c;
        end
      end
      if (wr_valid[c] && !(rd_valid && rd_en[c]) && rd_addr[7*c +: 7] == wr_addr[7*c +: 7])
        rd_addr[7*c +: 7] = rd_addr[7*c +: 7] + 7'd1;
    end

    for (int c = 0; c < 8; c++) begin
      if (reading && row.mask[c])
        ready[c][row.slot[c]] = 1'b0;
      if (wr_valid[c]) begin
        ready[c][wr_addr[7*c +: 7]] = 1'b1;
        if (planned[flit_row[c]].arrived == planned[flit_row[c]].mask &&
            !planned[flit_row[c]].listed) begin
          planned[flit_row[c]].listed = 1'b1;
          readable.push_back(flit_row[c]);
        end
      end
    end

    // Flits, with data on every contributor whether a flit is presented or not
    top_up_plan();
    for (int c = 0; c < 8; c++) begin
      flit_pending[c] = flit_queue[c].size() != 0 && chance(flit_percent);
      if (flit_pending[c]) begin
        flit_row[c]         = flit_queue[c][0];
        wr_data[64*c +: 64] = planned[flit_row[c]].operand[c];
      end else begin
        wr_data[64*c +: 64] = draw_operand();
      end
    end
  endtask

  // Random commands while the reset is asserted, within the top's rules
  task automatic drive_reset_cycle(input bit read_wanted, input bit read_blocked);
    core_srst_n = 1'b0;
    wr_valid    = 8'($urandom);
    rd_en       = 8'($urandom) | (8'd1 << $urandom_range(7, 0));
    rd_op       = 3'($urandom_range(5, 0));
    rd_fmt      = 3'($urandom_range(4, 0));
    rd_rmode    = 2'($urandom);
    rd_valid    = edge_count + 1 - last_sample >= READ_SPACING && !read_blocked &&
                  (read_wanted || chance(50));
    for (int c = 0; c < 8; c++) begin
      wr_data[64*c +: 64] = draw_operand();
      wr_addr[7*c +: 7]   = 7'($urandom);
      rd_addr[7*c +: 7]   = 7'($urandom);
      if (wr_valid[c] && rd_addr[7*c +: 7] == wr_addr[7*c +: 7])
        rd_addr[7*c +: 7] = rd_addr[7*c +: 7] + 7'd1;
    end
    if (rd_valid)
      last_sample = edge_count + 1;
    forget_buffers();
  endtask

  task automatic run_traffic(input int cycles, input int flit_percent, input int read_percent);
    repeat (cycles) begin
      step();
      drive_traffic(flit_percent, read_percent);
    end
  endtask

  task automatic run_phases(input int phases);
    int flit_rates   [5];
    int read_rates   [5];
    int vector_rates [3];
    flit_rates   = '{15, 40, 70, 95, 100};
    read_rates   = '{25, 60, 90, 100, 100};
    vector_rates = '{20, 50, 80};
    repeat (phases) begin
      vector_percent = vector_rates[$urandom_range(2, 0)];
      plan_limit     = chance(25) ? 160 : 64;
      run_traffic($urandom_range(300, 100), flit_rates[$urandom_range(4, 0)],
                  read_rates[$urandom_range(4, 0)]);
    end
  endtask

  task automatic drain();
    repeat (HIGH_LOAD + 6) begin
      step();
      drive_idle();
    end
    if (low_due.num() != 0 || high_due.num() != 0)
      fail($sformatf("%0d rows still due after the drain", high_due.num()));
  endtask

  // ==========================================================================
  // Lane count
  // ==========================================================================

  // The first row is a lone XOR whose result differs from res_data in every
  // bit, so the edge at which each half loads shows the design's lane count.
  task automatic probe_lanes();
    row_t        row;
    logic [63:0] held;
    logic [63:0] target;
    int          first;
    int          low_edge;
    int          high_edge;
    int          sample;
    string       seen;
    string       wanted;

    held = res_data;
    for (int b = 0; b < 64; b++)
      target[b] = held[b] !== 1'b1;
    row     = bench_row();
    row.op  = OP_XOR;
    row.fmt = 3'($urandom_range(4, 0));
    first   = 0;
    while (!row.mask[first])
      first++;
    row.operand[first] = 64'd0;
    row.operand[first] = reference(OP_XOR, row.mask, row.operand) ^ target;
    row.expected       = reference(OP_XOR, row.mask, row.operand);

    step();
    drive_idle();
    for (int c = 0; c < 8; c++)
      if (row.mask[c])
        wr_data[64*c +: 64] = row.operand[c];
    step();
    drive_idle();
    for (int c = 0; c < 8; c++) begin
      row.slot[c] = $urandom_range(127, 0);
      if (row.mask[c]) begin
        wr_valid[c]       = 1'b1;
        wr_addr[7*c +: 7] = 7'(row.slot[c]);
      end
    end
    step();
    drive_idle();
    rd_valid = 1'b1;
    rd_en    = row.mask;
    rd_op    = row.op;
    rd_fmt   = row.fmt;
    rd_rmode = row.rmode;
    for (int c = 0; c < 8; c++)
      rd_addr[7*c +: 7] = 7'(row.slot[c]);
    sample          = edge_count + 1;
    row.sample_edge = sample;
    last_sample     = sample;

    low_edge  = -1;
    high_edge = -1;
    repeat (HIGH_LOAD + 4) begin
      step();
      drive_idle();
      if (low_edge < 0 && res_data[31:0] !== held[31:0])
        low_edge = edge_count - sample;
      if (high_edge < 0 && res_data[63:32] !== held[63:32])
        high_edge = edge_count - sample;
    end

    if (low_edge != LOW_LOAD || high_edge != HIGH_LOAD) begin
      wanted = (LOW_LOAD == HIGH_LOAD) ? $sformatf("both halves at edge %0d", LOW_LOAD)
                                       : $sformatf("the low half at edge %0d and the high half at edge %0d",
                                                   LOW_LOAD, HIGH_LOAD);
      if (low_edge < 0 || high_edge < 0)
        seen = $sformatf("res_data did not load both halves within %0d edges (low %0d, high %0d)",
                         HIGH_LOAD + 4, low_edge, high_edge);
      else if (low_edge == high_edge)
        seen = $sformatf("res_data loaded at edge %0d for both halves", low_edge);
      else
        seen = $sformatf("res_data loaded its low half at edge %0d and its high half at edge %0d",
                         low_edge, high_edge);
      fail($sformatf("lane count: %s, the bench expects %s (%s), counting from the edge that sampled rd_valid; ALIGN_LANES in the testbench package must give the design's lane count",
                     seen, lane_text(LANES), wanted));
    end
    if (res_data !== row.expected)
      fail($sformatf("edge %0d: res_data %016h, expected %016h, %s", edge_count, res_data,
                     row.expected, describe(row)));
    count_row(row);
    $display("lane count: the first row loaded as for %s", lane_text(LANES));
  endtask

  task automatic initial_reset();
    repeat (4) begin
      step();
      drive_idle();
      core_srst_n = 1'b0;
    end
    forget_buffers();
    repeat (2) begin
      step();
      drive_idle();
    end
    probe_lanes();
    last_result = res_data;
    checking    = 1'b1;
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic check_variety(input int pairs);
    for (int op = 0; op < 6; op++)
      if (rows_by_op[op] == 0)
        fail($sformatf("no row of operation %0d was checked", op));
    for (int size = 1; size <= 8; size++)
      if (rows_by_size[size] == 0)
        fail($sformatf("no row of %0d buffers was checked", size));
    for (int fmt = 0; fmt < 5; fmt++)
      if (sums_by_fmt[fmt] == 0 || minmax_by_fmt[fmt] == 0)
        fail($sformatf("format %0d: %0d sum and %0d min or max rows checked, each must be some",
                       fmt, sums_by_fmt[fmt], minmax_by_fmt[fmt]));
    if (back_to_back < pairs || setting_changes < pairs / 2)
      fail($sformatf("%0d reads in the cycle after another, %0d of them with other settings, expected at least %0d and %0d",
                     back_to_back, setting_changes, pairs, pairs / 2));
    $display("rows checked %0d, %0d from the model's vectors, %0d FP rows from the package, %0d read in the cycle after another (%0d with other settings), longest run %0d",
             rows_checked, vector_rows, special_rows, back_to_back, setting_changes, longest_burst);
  endtask

  task automatic test_rows();
    watchdog_edges = 12000;
    load_all_vectors();
    initial_reset();
    run_phases(24);
    drain();
    check_variety(500);
  endtask

  // Every vector line once, in a random order, with reads as early as
  // the flits allow
  task automatic test_vectors();
    watchdog_edges = 16000;
    load_all_vectors();
    vector_next = 0;
    vector_once = 1'b1;
    plan_limit  = 64;
    initial_reset();
    while (vector_next < vector_count || planned.num() != 0)
      run_traffic(1, 100, 100);
    drain();
    if (vector_rows != vector_count)
      fail($sformatf("%0d of %0d vector lines checked", vector_rows, vector_count));
    check_variety(vector_count / 2);
  endtask

  // Power virus. All eight contributors stream the virus file's FP32 sums at
  // one row per cycle, so every macro is written and read in every cycle of
  // the stream. Row k takes line 8 (k mod 256) + (k / 256) mod 8, whose
  // signs alternate from row to row as well as between contributors.
  task automatic test_workload();
    row_t stream [$];
    row_t row;
    int   offset [8];
    int   rows_before;
    int   rows_at_start;
    int   window_start;
    int   window_end;
    int   window_rows;
    int   full_cycles;
    real  steady_from_ns;
    real  steady_to_ns;

    watchdog_edges = VIRUS_ROWS + 4000;
    load_vectors("tests/cases/virus.hex");
    if (vector_count != VIRUS_LINES)
      fail($sformatf("tests/cases/virus.hex: %0d vector lines, expected %0d", vector_count,
                     VIRUS_LINES));
    initial_reset();
    rows_before = rows_checked;
    full_cycles = 0;
    for (int c = 0; c < 8; c++)
      offset[c] = $urandom_range(127, 0);

    for (int k = 0; k < VIRUS_ROWS + 2; k++) begin
      step();
      drive_idle();

      // Flits of row k
      if (k < VIRUS_ROWS) begin
        row    = vector_row(8 * (k % 256) + (k / 256) % 8);
        row.id = k;
        if (row.op != OP_SUM || row.fmt != FMT_FP32 || row.mask != 8'hFF)
          fail($sformatf("virus line %0d: op %0d fmt %0d mask %02h, expected an FP32 sum of all eight",
                         row.source, row.op, row.fmt, row.mask));
        for (int c = 0; c < 8; c++) begin
          row.slot[c]         = (offset[c] + k) % 128;
          wr_data[64*c +: 64] = row.operand[c];
        end
        stream.push_back(row);
      end

      // Write command of row k-1
      if (k >= 1 && k <= VIRUS_ROWS) begin
        wr_valid = 8'hFF;
        for (int c = 0; c < 8; c++)
          wr_addr[7*c +: 7] = 7'((offset[c] + k - 1) % 128);
      end

      // Read command of row k-2
      if (k >= 2)
        issue_read(stream.pop_front());

      // Steady-state window, from the rising edge that starts this cycle
      if (k == VIRUS_SETTLE) begin
        window_start   = edge_count;
        rows_at_start  = rows_checked;
        steady_from_ns = $realtime - period_ns / 2.0;
      end
      if (k == VIRUS_ROWS - VIRUS_SETTLE) begin
        window_end     = edge_count;
        window_rows    = rows_checked - rows_at_start;
        steady_to_ns   = $realtime - period_ns / 2.0;
      end
      if (k >= VIRUS_SETTLE && k < VIRUS_ROWS - VIRUS_SETTLE && wr_valid == 8'hFF && rd_valid &&
          rd_en == 8'hFF)
        full_cycles++;
    end
    drain();

    $display("steady state: %0d cycles from cycle %0d, %0d rows, all eight buffers written and read in %0d",
             window_end - window_start, window_start, window_rows, full_cycles);
    if (rows_checked - rows_before != VIRUS_ROWS)
      fail($sformatf("%0d of %0d virus rows checked", rows_checked - rows_before, VIRUS_ROWS));
    if (full_cycles != window_end - window_start || window_rows != window_end - window_start)
      fail("steady state: fewer than one row and eight writes and reads in every cycle");
    $display("FIGURE rows_per_kcycle %0d", window_rows * 1000 / (window_end - window_start));
    $display("FIGURE steady_from_ns %0d", int'(steady_from_ns));
    $display("FIGURE steady_to_ns %0d", int'(steady_to_ns));
  endtask

  // Every reset comes in mid-traffic with random commands on the ports. Half
  // of them end with a read command in their last cycle. Fresh flits are
  // presented in the first cycle after the release.
  task automatic test_reset();
    int  length;
    int  rows_before;
    bit  read_last;
    watchdog_edges = 12000;
    load_all_vectors();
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
    load_all_vectors();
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
    special_seed = 1000 * seed;
    $display("test %s seed %0d core_clk %0.4f ns, %s expected", test_name, seed, period_ns,
             lane_text(LANES));

    case (test_name)
      "rows":     test_rows();
      "vectors":  test_vectors();
      "workload": test_workload();
      "reset":    test_reset();
      "mbist":    test_mbist();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase

    $display("rows checked %0d at edge %0d", rows_checked, edge_count);
    $display("FIGURE cycles %0d", edge_count);
    $display("BENCH PASS");
    $finish;
  end

endmodule

// ============================================================================
// sgr_tb.sv
// Self-checking testbench of sgr_top
// ============================================================================

`timescale 1ns/100fs

module sgr_tb;

  import sgr_tb_pkg::*;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // core_clk edges fall on a tenth of a picosecond, hclk and tck edges on
  // whole picoseconds in different residues, so no two clocks share an edge.
  localparam real CORE_OFFSET_NS = 0.3001;
  localparam real HCLK_OFFSET_NS = 0.137;
  localparam real HCLK_HALF_NS   = 1.0;

  real  period_ns;
  logic core_clk;
  logic hclk;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    core_clk = 1'b0;
    #(CORE_OFFSET_NS);
    forever begin
      #(period_ns / 2.0) core_clk = 1'b1;
      #(period_ns / 2.0) core_clk = 1'b0;
    end
  end

  initial begin
    hclk = 1'b0;
    #(HCLK_OFFSET_NS);
    forever #(HCLK_HALF_NS) hclk = ~hclk;
  end

  // ==========================================================================
  // Design and bench components
  // ==========================================================================

  logic          core_rst_n;
  logic [7:0]    ing_valid;
  logic [23:0]   ing_group;
  logic [4095:0] ing_data;
  logic [7:0]    ing_credit;
  logic          egr_valid;
  logic [2:0]    egr_group;
  logic [511:0]  egr_data;
  logic          hresetn;
  logic          ahb_hsel;
  logic [31:0]   ahb_haddr;
  logic [1:0]    ahb_htrans;
  logic          ahb_hwrite;
  logic [2:0]    ahb_hsize;
  logic [2:0]    ahb_hburst;
  logic [3:0]    ahb_hprot;
  logic [31:0]   ahb_hwdata;
  logic          ahb_hready;
  logic          ahb_hreadyout;
  logic          ahb_hresp;
  logic [31:0]   ahb_hrdata;
  logic          tck;
  logic          trst_n;
  logic          tms;
  logic          tdi;
  logic          tdo;
  logic          scan_en;
  logic          test_mode;
  logic [17:0]   scan_in;
  logic [17:0]   scan_out;
  logic [255:0]  flit_row;

  sgr_top dut (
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
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  sgr_tb_ingress u_ingress (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .ing_credit (ing_credit),
    .ing_valid  (ing_valid),
    .ing_group  (ing_group),
    .ing_data   (ing_data),
    .flit_row   (flit_row)
  );

  sgr_tb_scoreboard u_score (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .ing_valid  (ing_valid),
    .ing_group  (ing_group),
    .ing_credit (ing_credit),
    .egr_valid  (egr_valid),
    .egr_group  (egr_group),
    .egr_data   (egr_data),
    .flit_row   (flit_row)
  );

  sgr_tb_ahb u_ahb (
    .hclk          (hclk),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata)
  );

  sgr_tb_tap u_tap (
    .tck    (tck),
    .trst_n (trst_n),
    .tms    (tms),
    .tdi    (tdi),
    .tdo    (tdo)
  );

  // ==========================================================================
  // Run control
  // ==========================================================================

  string       test_name;
  int          seed;
  int          watchdog_cycles;
  int          cycle;
  logic [31:0] random_state;

  // The resets fall just after time zero, so that an asynchronous reset
  // sees an edge in a two-state simulation too.
  initial begin
    core_rst_n      = 1'b1;
    hresetn         = 1'b0;
    scan_en         = 1'b0;
    test_mode       = 1'b0;
    scan_in         = 18'd0;
    cycle           = 0;
    watchdog_cycles = 20000;
  end

  always @(posedge core_clk) begin
    cycle = cycle + 1;
    if (cycle == watchdog_cycles) begin
      fail($sformatf("watchdog: %s still running after %0d cycles", test_name, cycle));
      end_run();
    end
  end

  function automatic logic [31:0] draw();
    random_state = next_random(random_state);
    return random_state;
  endfunction

  function automatic int draw_range(input int low, input int high);
    return low + int'(draw() % (high - low + 1));
  endfunction

  // Run totals over the tests of one run
  int run_rows         = 0;
  int run_latency      = 0;
  int run_free_latency = 0;

  // Every test of a run judges its own rows, so the scoreboard's figures
  // are folded into the run totals and restarted between tests.
  task automatic fold_figures();
    run_rows         = run_rows + u_score.rows_checked;
    run_latency      = (u_score.max_latency > run_latency) ? u_score.max_latency : run_latency;
    run_free_latency = (u_score.max_free_latency > run_free_latency) ? u_score.max_free_latency :
                                                                       run_free_latency;
    u_score.rows_checked     = 0;
    u_score.max_latency      = 0;
    u_score.max_free_latency = 0;
    u_score.window_active    = 1'b0;
    u_score.window_cycles    = 0;
    u_score.window_rows      = 0;
    u_score.window_flits     = 0;
    u_score.arbiter_window   = 1'b0;
    u_score.run_length       = 0;
    u_score.longest_run      = 0;
    for (int g = 0; g < 8; g++)
      u_score.group_rows[g] = 0;
  endtask

  task automatic start_test(input string name);
    test_name = name;
    fold_figures();
  endtask

  task automatic end_run();
    fold_figures();
    $display("FIGURE cycles %0d", cycle);
    $display("rows checked %0d, largest row latency %0d cycles, %0d with no row ahead",
             run_rows, run_latency, run_free_latency);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // +test=NAME runs one test, +test=NAME+NAME runs several in turn. Each
  // starts from its own power-up.
  initial begin
    string tests;
    string names [$];
    int    start;

    if (!$value$plusargs("test=%s", tests))
      tests = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = next_random(32'(seed) * 32'h2f6b_3a1d);
    u_ingress.seed(random_state);
    $display("test %s seed %0d core_clk %0.4f ns", tests, seed, period_ns);

    start = 0;
    for (int i = 0; i <= tests.len(); i++)
      if (i == tests.len() || tests.getc(i) == "+") begin
        names.push_back(tests.substr(start, i - 1));
        start = i + 1;
      end

    foreach (names[i]) begin
      start_test(names[i]);
      if (names.size() > 1)
        $display("test %s from cycle %0d", test_name, cycle);
      case (test_name)
        "workload":     test_workload();
        "bf16":         test_bf16();
        "fp8":          test_fp8();
        "random":       test_random();
        "gapfree":      test_gapfree();
        "core_reset":   test_core_reset();
        "hclk_reset":   test_hclk_reset();
        "tck_reset":    test_tck_reset();
        "errors":       test_errors();
        "order":        test_order();
        "mbist":        test_mbist();
        "mbist_fault":  test_mbist_fault();
        "regs":         test_regs();
        default:        fail($sformatf("unknown test %s", test_name));
      endcase
    end
    end_run();
  end

  // ==========================================================================
  // Vectors
  // ==========================================================================

  localparam int VECTOR_LINES = 8192;

  logic [599:0] vectors [VECTOR_LINES];
  int           vector_lines;

  // Load one vector file
  task automatic load_vectors(input string file, output int first_block, output int blocks);
    int first_line;
    int lines;
    first_line = vector_lines;
    for (int i = first_line; i < VECTOR_LINES; i++)
      vectors[i] = '1;
    $readmemh(file, vectors, first_line);
    lines = 0;
    while (first_line + lines < VECTOR_LINES && vectors[first_line + lines][599:596] != 4'hf)
      lines++;
    if (lines == 0 || lines % 8 != 0)
      fail($sformatf("%s: %0d vector lines, expected a non-zero multiple of 8", file, lines));
    for (int i = first_line; i + 8 <= first_line + lines; i += 8)
      for (int s = 1; s < 8; s++)
        if (vectors[i + s][599:576] !== vectors[i][599:576])
          fail($sformatf("%s: block at line %0d mixes headers", file, i - first_line));
    vector_lines = first_line + lines;
    first_block  = first_line / 8;
    blocks       = lines / 8;
    $display("%s: %0d rows", file, blocks);
  endtask

  function automatic logic [23:0] vector_header(input int block);
    return vectors[8*block][599:576];
  endfunction

  function automatic logic [7:0] vector_mask(input int block);
    return vectors[8*block][583:576];
  endfunction

  // ==========================================================================
  // Row requests
  // ==========================================================================

  // Tests queue requests and one feeder process turns them into rows and
  // flits, so that the row code exists once.
  localparam int REQUESTS       = 16384;
  localparam int REQUEST_VECTOR = 0;
  localparam int REQUEST_BENCH  = 1;
  localparam int REQUEST_FLIT   = 2;
  localparam int REQUEST_RING   = 3;
  localparam int REQUEST_FP     = 4;

  localparam int RING_ALL = 0;
  localparam int RING_ONE = 1;

  int         request_kind        [REQUESTS];
  logic [2:0] request_group       [REQUESTS];
  logic [2:0] request_op          [REQUESTS];
  logic [2:0] request_fmt         [REQUESTS];
  logic [7:0] request_mask        [REQUESTS];
  int         request_block       [REQUESTS];
  int         request_contributor [REQUESTS];
  bit         request_accepted    [REQUESTS];
  bit         request_force       [REQUESTS];
  int         request_head = 0;
  int         request_tail = 0;
  bit         feeder_busy  = 1'b0;
  int         bench_seed   = 1;

  function automatic void request(input int kind, input logic [2:0] group, input logic [2:0] op,
                                  input logic [7:0] mask, input int block, input int contributor,
                                  input bit accepted, input bit force_send);
    int slot;
    if (request_tail - request_head >= REQUESTS) begin
      fail("row request queue full");
      return;
    end
    slot                      = request_tail % REQUESTS;
    request_kind[slot]        = kind;
    request_group[slot]       = group;
    request_op[slot]          = op;
    request_mask[slot]        = mask;
    request_block[slot]       = block;
    request_contributor[slot] = contributor;
    request_accepted[slot]    = accepted;
    request_force[slot]       = force_send;
    request_tail              = request_tail + 1;
  endfunction

  function automatic void send_vector_row(input logic [2:0] group, input int block);
    request(REQUEST_VECTOR, group, 3'd0, vector_mask(block), block, 0, 1'b1, 1'b0);
  endfunction

  function automatic void send_bench_row(input logic [2:0] group, input logic [2:0] op,
                                         input logic [7:0] mask);
    request(REQUEST_BENCH, group, op, mask, 0, 0, 1'b1, 1'b0);
  endfunction

  // Flit discarded at the head
  function automatic void send_discarded(input int c, input logic [2:0] group,
                                         input bit force_send = 1'b0);
    request(REQUEST_FLIT, group, 3'd0, 8'd0, 0, c, 1'b1, force_send);
  endfunction

  // Flits the block must refuse
  function automatic void send_refused(input int c, input logic [2:0] group);
    request(REQUEST_FLIT, group, 3'd0, 8'd0, ROW_REFUSED, c, 1'b0, 1'b1);
  endfunction

  function automatic void send_closed(input int c, input logic [2:0] group);
    request(REQUEST_FLIT, group, 3'd0, 8'd0, ROW_CLOSED, c, 1'b0, 1'b1);
  endfunction

  function automatic void send_fp_row(input logic [2:0] group, input logic [2:0] fmt,
                                      input logic [7:0] mask);
    request(REQUEST_FP, group, OP_SUM, mask, 0, 0, 1'b1, 1'b0);
    request_fmt[(request_tail - 1) % REQUESTS] = fmt;
  endfunction

  // Ring order of groups 0, 1, 2, every contributor or only contributor 0
  // out of the global order
  function automatic void send_ring(input int variant);
    request(REQUEST_RING, 3'd0, 3'd0, 8'd0, 0, variant, 1'b1, 1'b0);
  endfunction

  function automatic bit feeder_idle();
    return request_head == request_tail && !feeder_busy;
  endfunction

  // Stop the feeder
  task automatic stop_traffic(input bit drop_unsent);
    request_tail = request_head;
    wait (!feeder_busy);
    if (drop_unsent)
      u_ingress.flush();
  endtask

  initial begin : feeder
    int            slot;
    int            r;
    int            c;
    int            rows [3];
    logic [2:0]    op;
    logic [7:0]    mask;
    logic [4095:0] flits;
    logic [511:0]  expected;
    logic [599:0]  line;

    forever begin
      wait (request_head != request_tail);
      slot         = request_head % REQUESTS;
      request_head = request_head + 1;
      feeder_busy  = 1'b1;
      mask         = request_mask[slot];
      op           = request_op[slot];

      // flits and the expected result
      if (request_kind[slot] == REQUEST_VECTOR) begin
        for (int s = 0; s < 8; s++) begin
          line = vectors[8*request_block[slot] + s];
          for (int k = 0; k < 8; k++)
            flits[512*k + 64*s +: 64] = line[64*k + 64 +: 64];
          expected[64*s +: 64] = line[63:0];
        end
      end else if (request_kind[slot] == REQUEST_FP) begin
        special_row(bench_seed, request_fmt[slot], mask, flits, expected);
        bench_seed = bench_seed + 1;
      end else begin
        for (int k = 0; k < 8; k++)
          flits[512*k +: 512] = bench_flit(bench_seed, k);
        bench_seed = bench_seed + 1;
        expected   = reduce_row(op, mask, flits);
      end

      case (request_kind[slot])
        REQUEST_FLIT: begin
          c = request_contributor[slot];
          if (request_accepted[slot])
            r = u_score.new_row(request_group[slot], 8'd1 << c, 1'b0, '0);
          else
            r = request_block[slot];
          u_ingress.push(c, request_group[slot], flits[512*c +: 512], r, request_force[slot]);
        end
        REQUEST_RING: begin
          rows[0] = u_score.new_row(3'd0, 8'h03, 1'b1, reduce_row(OP_SUM, 8'h03, flits));
          rows[1] = u_score.new_row(3'd1, 8'h06, 1'b1, reduce_row(OP_XOR, 8'h06, flits));
          rows[2] = u_score.new_row(3'd2, 8'h05, 1'b1, reduce_row(OP_OR, 8'h05, flits));
          for (int k = 0; k < 6; k++) begin
            c = k / 2;
            if (request_contributor[slot] == RING_ALL)
              r = (k == 0) ? rows[0] : (k == 1) ? rows[2] : (k == 2) ? rows[1] :
                  (k == 3) ? rows[0] : (k == 4) ? rows[2] : rows[1];
            else
              r = (k == 0) ? rows[2] : (k == 1) ? rows[0] : (k == 2) ? rows[0] :
                  (k == 3) ? rows[1] : (k == 4) ? rows[1] : rows[2];
            u_ingress.push(c, 3'(u_score.row_group[r]), flits[512*c +: 512], r, 1'b0);
          end
        end
        default: begin
          r = u_score.new_row(request_group[slot], mask, 1'b1, expected);
          for (int k = 0; k < 8; k++)
            if (mask[k])
              u_ingress.push(k, request_group[slot], flits[512*k +: 512], r, 1'b0);
        end
      endcase
      feeder_busy = 1'b0;
    end
  end

  // Wait for every row, limit without progress
  task automatic wait_drained(input int limit);
    int waited;
    int seen;
    waited = 0;
    seen   = u_score.rows_checked;
    while ((u_score.pending_rows() != 0 || !u_ingress.idle() || !feeder_idle()) && waited < limit) begin
      @(posedge core_clk);
      waited++;
      if (u_score.rows_checked != seen) begin
        seen   = u_score.rows_checked;
        waited = 0;
      end
    end
    if (waited >= limit)
      fail($sformatf("%0d rows pending, ingress idle %b, feeder idle %b, %0d cycles without a row",
                     u_score.pending_rows(), u_ingress.idle(), feeder_idle(), limit));
  endtask

  // Owed credits drain at one per cycle, so allow a full buffer's worth.
  task automatic wait_credits(input string where);
    int waited;
    bit settled;
    waited  = 0;
    settled = 1'b0;
    while (!settled && waited < 4 * CREDITS) begin
      @(posedge core_clk);
      settled = 1'b1;
      for (int c = 0; c < 8; c++)
        if (u_score.pulses[c] != CREDITS + u_score.accepted[c])
          settled = 1'b0;
      waited++;
    end
    u_score.check_credits(where);
    for (int c = 0; c < 8; c++)
      if (u_ingress.credits[c] != CREDITS)
        fail($sformatf("%s: sender %0d holds %0d credits", where, c, u_ingress.credits[c]));
  endtask

  task automatic set_rates(input int low, input int high);
    for (int c = 0; c < 8; c++)
      u_ingress.rate[c] = draw_range(low, high);
  endtask

  task automatic full_rate();
    for (int c = 0; c < 8; c++) begin
      u_ingress.rate[c]        = 100;
      u_ingress.enable[c]      = 1'b1;
      u_ingress.pause_until[c] = 0;
    end
  endtask

  // ==========================================================================
  // Resets and registers
  // ==========================================================================

  // Power-up resets
  task automatic power_up(input bit use_tap);
    #0.05;
    core_rst_n = 1'b0;
    hresetn    = 1'b0;
    u_tap.set_trst(1'b0);
    repeat (6) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
    if (use_tap)
      u_tap.set_trst(1'b1);
    core_release();
  endtask

  task automatic core_assert();
    @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b0;
  endtask

  task automatic core_release();
    @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
    repeat (2) @(posedge core_clk);
  endtask

  task automatic core_reset(input int cycles);
    core_assert();
    repeat (cycles) @(posedge core_clk);
    core_release();
  endtask

  task automatic write_reg(input logic [31:0] addr, input logic [31:0] data);
    u_ahb.write(addr, data);
  endtask

  task automatic read_reg(input logic [31:0] addr, output logic [31:0] data);
    u_ahb.read(addr, data);
  endtask

  task automatic expect_reg(input logic [31:0] addr, input logic [31:0] expected,
                            input string what);
    logic [31:0] value;
    read_reg(addr, value);
    if (value !== expected)
      fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h", what, addr,
                     value, expected));
  endtask

  // A core change shows in STATUS within three hclk cycles, and STATUS.empty
  // within one core_clk cycle more: four hclk cycles cover both.
  task automatic expect_status(input logic [31:0] mask, input logic [31:0] expected,
                               input string what);
    logic [31:0] value;
    repeat (4) @(posedge hclk);
    read_reg(ADDR_STATUS, value);
    if ((value & mask) !== expected)
      fail($sformatf("%s: STATUS 0x%08h, expected 0x%08h under mask 0x%08h", what, value,
                     expected, mask));
  endtask

  task automatic wait_status_bit(input int position, input int limit, input string what);
    logic [31:0] value;
    int          reads;
    reads = 0;
    value = 32'd0;
    while (value[position] !== 1'b1 && reads < limit) begin
      read_reg(ADDR_STATUS, value);
      reads++;
    end
    if (value[position] !== 1'b1)
      fail($sformatf("%s: STATUS bit %0d not set after %0d reads", what, position, limit));
  endtask

  task automatic clear_flags();
    write_reg(ADDR_CONTROL, 32'd1);
  endtask

  task automatic set_group(input int g, input bit enable, input logic [2:0] op,
                           input logic [2:0] fmt, input logic [1:0] rmode, input logic [7:0] mask);
    write_reg(ADDR_GROUP0 + 4*g, group_word(enable, op, fmt, rmode, mask));
  endtask

  // The core takes an entry within six core cycles of the write's last edge.
  task automatic settle();
    @(posedge hclk);
    repeat (ENABLE_CYCLES + 2) @(posedge core_clk);
  endtask

  // ==========================================================================
  // MBIST through the TAP
  // ==========================================================================

  task automatic mbist_start(input logic value);
    logic [127:0] captured;
    u_tap.load_ir(IR_MBIST_CTRL);
    u_tap.shift_dr(1, {127'd0, value}, captured);
  endtask

  task automatic mbist_status(output logic [67:0] status);
    logic [127:0] captured;
    u_tap.load_ir(IR_MBIST_STATUS);
    u_tap.shift_dr(MBIST_STATUS_LENGTH, 128'd0, captured);
    status = captured[67:0];
  endtask

  // A status read takes about 1,700 core cycles, so the first one starts
  // late enough to find a clean run done.
  task automatic mbist_wait_done(output logic [67:0] status);
    int reads;
    reads = 0;
    status = '0;
    repeat (1500) @(posedge core_clk);
    while (status[0] !== 1'b1 && reads < 4) begin
      mbist_status(status);
      reads++;
    end
    if (status[0] !== 1'b1)
      fail($sformatf("MBIST not done, status %h", status));
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // Sustained stream
  localparam int STREAM_SETTLE = 200;

  int  stream_start_cycle;
  real stream_start_ns;
  real stream_end_ns;

  // Every contributor streams at full rate. Each header of the file gets a
  // group of its own, and rows leaving are counted per core cycle from the
  // 200th row to the 200th before the last.
  task automatic run_stream(input string file, input int rows, output int per_kcycle);
    int          first;
    int          blocks;
    int          groups;
    int          group_of [VECTOR_LINES / 8];
    logic [23:0] header [8];
    int          base;

    load_vectors(file, first, blocks);
    groups = 0;
    for (int b = 0; b < blocks; b++) begin
      group_of[b] = -1;
      for (int g = 0; g < groups; g++)
        if (header[g] == vector_header(first + b))
          group_of[b] = g;
      if (group_of[b] < 0 && groups == 8) begin
        fail($sformatf("%s: more than eight headers", file));
        return;
      end
      if (group_of[b] < 0) begin
        header[groups] = vector_header(first + b);
        group_of[b]    = groups;
        groups++;
      end
    end

    power_up(1'b0);
    for (int g = 0; g < groups; g++)
      set_group(g, 1'b1, header[g][22:20], header[g][18:16], header[g][13:12], header[g][7:0]);
    settle();
    full_rate();

    base = u_score.egress_total;
    for (int r = 0; r < rows; r++)
      send_vector_row(3'(group_of[r % blocks]), first + (r % blocks));

    wait (u_score.egress_total >= base + STREAM_SETTLE);
    @(posedge core_clk);
    stream_start_ns       = $realtime;
    stream_start_cycle    = cycle;
    u_score.window_active = 1'b1;
    wait (u_score.egress_total >= base + rows - STREAM_SETTLE);
    @(posedge core_clk);
    u_score.window_active = 1'b0;
    stream_end_ns         = $realtime;
    wait_drained(600);
    wait_credits(file);

    // one row and one flit per contributor every GRANT_SPACING cycles
    $display("steady state: %0d cycles from cycle %0d, %0d rows, %0d flits accepted",
             u_score.window_cycles, stream_start_cycle, u_score.window_rows, u_score.window_flits);
    if (u_score.window_rows * GRANT_SPACING < u_score.window_cycles - GRANT_SPACING)
      fail($sformatf("steady state: fewer than one row every %0d cycles", GRANT_SPACING));
    if (u_score.window_flits < 8 * u_score.window_rows - 16)
      fail("steady state: fewer than eight flits accepted per row");
    per_kcycle = (u_score.window_rows * 1000) / u_score.window_cycles;
  endtask

  // Power virus, FP32 sum on alternating signs
  task automatic test_workload();
    int per_kcycle;
    watchdog_cycles = cycle + 12000;
    run_stream("tests/cases/virus.hex", 8000 / GRANT_SPACING, per_kcycle);
    $display("FIGURE rows_per_kcycle %0d", per_kcycle);
    $display("FIGURE row_latency_cycles %0d", u_score.max_free_latency);
    $display("FIGURE steady_from_ns %0d", int'(stream_start_ns));
    $display("FIGURE steady_to_ns %0d", int'(stream_end_ns));
  endtask

  // BF16 sum
  task automatic test_bf16();
    int per_kcycle;
    watchdog_cycles = cycle + 8000;
    run_stream("tests/cases/bf16_stream.hex", 3000 / GRANT_SPACING, per_kcycle);
    $display("FIGURE bf16_rows_per_kcycle %0d", per_kcycle);
  endtask

  // E4M3 and E5M2 sums in two groups, rows alternating
  task automatic test_fp8();
    int per_kcycle;
    watchdog_cycles = cycle + 8000;
    run_stream("tests/cases/fp8_stream.hex", 3000 / GRANT_SPACING, per_kcycle);
    $display("FIGURE fp8_rows_per_kcycle %0d", per_kcycle);
  endtask

  // Random rows
  localparam int BATCH_ROWS   = 40;
  localparam int VECTOR_GROUPS = 6;
  localparam int FP_ROWS       = 64;

  task automatic test_random();
    int          first;
    int          blocks;
    int          more;
    int          order [1024];
    int          total;
    int          position;
    logic [23:0] header [8];
    int          groups;
    int          batch_block [BATCH_ROWS];
    int          batch_group [BATCH_ROWS];
    int          batch_rows;
    logic [2:0]  bench_op [2];
    logic [7:0]  bench_mask [2];
    int          bench_rows;
    int          sent_vector;
    int          batches;
    int          lagging;
    logic [7:0]  fp_mask [4];

    watchdog_cycles = cycle + 40000;
    load_vectors("tests/cases/random.hex", first, blocks);
    load_vectors("tests/cases/directed.hex", more, total);
    total = blocks + total;
    load_vectors("tests/cases/corners.hex", more, blocks);
    total = total + blocks;
    if (total > 1024)
      fail($sformatf("%0d vector rows, the test takes 1024", total));
    for (int i = 0; i < total && i < 1024; i++)
      order[i] = first + i;
    for (int i = total - 1; i > 0; i--) begin
      int j;
      int swap;
      j        = int'(draw() % (i + 1));
      swap     = order[i];
      order[i] = order[j];
      order[j] = swap;
    end

    power_up(1'b0);
    position = 0;
    batches  = 0;
    while (position < total) begin
      // rows of up to six headers
      groups     = 0;
      batch_rows = 0;
      while (position < total && batch_rows < BATCH_ROWS) begin
        int g;
        g = -1;
        for (int k = 0; k < groups; k++)
          if (header[k] == vector_header(order[position]))
            g = k;
        if (g < 0) begin
          if (groups == VECTOR_GROUPS)
            break;
          g         = groups;
          header[g] = vector_header(order[position]);
          groups++;
        end
        batch_block[batch_rows] = order[position];
        batch_group[batch_rows] = g;
        batch_rows++;
        position++;
      end

      // testbench rows in groups 6 and 7
      for (int k = 0; k < 2; k++) begin
        bench_op[k]   = 3'(draw_range(0, 5));
        bench_mask[k] = 8'(draw_range(1, 255));
      end
      bench_rows = draw_range(5, 20);
      if (batches == 2) begin
        bench_mask[0] = 8'hff;
        bench_rows    = 200;
      end

      // reprogram the table
      u_ahb.list_count = 0;
      for (int g = 0; g < 8; g++)
        u_ahb.add(ADDR_GROUP0 + 4*g, 1'b1, 3'd2, 32'd0);
      u_ahb.add_ignored(ADDR_GROUP0, 1'b0, 32'd0, 1'b1);
      u_ahb.add_ignored(ADDR_GROUP0, 1'b0, 32'd0, 1'b1);
      for (int g = 0; g < groups; g++)
        u_ahb.add(ADDR_GROUP0 + 4*g, 1'b1, 3'd2,
                  group_word(1'b1, header[g][22:20], header[g][18:16], header[g][13:12],
                             header[g][7:0]));
      for (int k = 0; k < 2; k++)
        u_ahb.add(ADDR_GROUP0 + 4*(6+k), 1'b1, 3'd2,
                  group_word(1'b1, bench_op[k], FMT_INT32, 2'(draw_range(0, 3)), bench_mask[k]));
      u_ahb.go();
      settle();

      // sender pacing
      set_rates(30, 100);
      for (int c = 0; c < 8; c++)
        if (draw_range(0, 3) == 0)
          u_ingress.pause_until[c] = u_ingress.cycle + draw_range(0, 60);
      if (batches == 2) begin
        full_rate();
        lagging                        = draw_range(0, 7);
        u_ingress.pause_until[lagging] = u_ingress.cycle + 300;
        $display("batch %0d: contributor %0d starts 300 cycles late", batches, lagging);
      end

      // one global order
      sent_vector = 0;
      for (int k = 0; k < batch_rows + bench_rows; k++) begin
        if (sent_vector < batch_rows &&
            (k - sent_vector >= bench_rows || draw_range(0, batch_rows + bench_rows) < batch_rows)) begin
          send_vector_row(3'(batch_group[sent_vector]), batch_block[sent_vector]);
          sent_vector++;
        end else begin
          int which;
          which = draw_range(0, 1);
          send_bench_row(3'(6 + which), bench_op[which], bench_mask[which]);
        end
      end
      wait_drained(3000);
      batches++;
    end
    $display("%0d batches, %0d vector rows", batches, total);

    // FP sums at the subnormal boundary and with infinities, every format
    u_ahb.list_count = 0;
    for (int g = 0; g < 8; g++)
      u_ahb.add(ADDR_GROUP0 + 4*g, 1'b1, 3'd2, 32'd0);
    u_ahb.add_ignored(ADDR_GROUP0, 1'b0, 32'd0, 1'b1);
    u_ahb.add_ignored(ADDR_GROUP0, 1'b0, 32'd0, 1'b1);
    for (int g = 0; g < 4; g++) begin
      fp_mask[g] = 8'(draw());
      while (popcount8(fp_mask[g]) < 4)
        fp_mask[g] = fp_mask[g] | (8'd1 << draw_range(0, 7));
      u_ahb.add(ADDR_GROUP0 + 4*g, 1'b1, 3'd2,
                group_word(1'b1, OP_SUM, FMT_FP32 + 3'(g), 2'(draw_range(0, 3)), fp_mask[g]));
    end
    u_ahb.go();
    settle();
    set_rates(50, 100);
    for (int r = 0; r < 4 * FP_ROWS; r++) begin
      int g;
      g = draw_range(0, 3);
      send_fp_row(3'(g), FMT_FP32 + 3'(g), fp_mask[g]);
    end
    wait_drained(3000);

    wait_credits("random");
    expect_status(32'h0003_ffff, 32'h0002_0000, "after random rows");
  endtask

  // Gap-free stream. tck never runs and trst_n stays low, so MBIST must
  // stay idle from any power-up state.
  task automatic test_gapfree();
    watchdog_cycles = cycle + 6000;
    power_up(1'b0);
    set_group(0, 1'b1, OP_SUM, FMT_INT32, RMODE_RNE, 8'hff);
    settle();
    full_rate();
    for (int r = 0; r < 1500; r++)
      send_bench_row(3'd0, OP_SUM, 8'hff);

    // write to an enabled entry
    wait (u_score.rows_checked >= 300);
    set_group(0, 1'b1, OP_XOR, FMT_FP32, 2'd3, 8'h0f);
    expect_reg(ADDR_GROUP0, group_word(1'b1, OP_XOR, FMT_FP32, 2'd3, 8'h0f), "write to an enabled entry");
    wait_drained(600);
    set_group(0, 1'b0, OP_SUM, FMT_INT32, RMODE_RNE, 8'hff);
    set_group(1, 1'b1, OP_XOR, FMT_INT32, RMODE_RNE, 8'hff);
    settle();
    for (int r = 0; r < 500; r++)
      send_bench_row(3'd1, OP_XOR, 8'hff);
    wait_drained(600);
    wait_credits("gap-free stream");
    expect_status(32'h0007_ffff, 32'h0002_0000, "after gap-free stream");
  endtask

  // Core reset alone
  task automatic test_core_reset();
    int   release_cycle;

    watchdog_cycles = cycle + 12000;
    power_up(1'b0);
    set_group(0, 1'b1, OP_SUM, FMT_INT32, RMODE_RNE, 8'hff);
    set_group(1, 1'b1, OP_XOR, FMT_INT32, RMODE_RNE, 8'h5a);
    settle();
    set_rates(70, 100);

    for (int r = 0; r < 2000; r++) begin
      if (draw_range(0, 2) == 0)
        send_bench_row(3'd1, OP_XOR, 8'h5a);
      else
        send_bench_row(3'd0, OP_SUM, 8'hff);
    end
    wait (u_score.rows_checked >= 300);
    stop_traffic(1'b1);

    // reset with flits presented
    u_ingress.reset_junk = 1'b1;
    core_assert();
    set_group(2, 1'b1, OP_AND, FMT_INT32, RMODE_RNE, 8'h0f);

    // Flits of cycle 1 use a disabled group, so each must come back as a
    // discard and a credit.
    for (int c = 0; c < 8; c++)
      send_discarded(c, 3'd7, 1'b1);
    repeat (10) @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
    repeat (4) @(posedge core_clk);
    u_ingress.reset_junk = 1'b0;
    release_cycle = u_score.release_cycle;
    full_rate();

    // late sender and late contributor
    u_ingress.sender_holdoff[6] = CREDIT_HOLDOFF;
    u_ingress.lag_until[7]      = u_ingress.sent[0] + 101;
    for (int r = 0; r < 400; r++) begin
      if (r % 4 == 3)
        send_bench_row(3'd2, OP_AND, 8'h0f);
      else
        send_bench_row(3'd0, OP_SUM, 8'hff);
    end
    wait_drained(2000);
    wait_credits("after core reset");
    u_ingress.sender_holdoff[6] = 0;
    u_ingress.lag_until[7]      = 0;
    $display("core reset released in cycle %0d, first credit in cycle %0d after it", release_cycle,
             u_score.first_pulse[0]);
    expect_status(32'h0000_ffff, 32'h0000_ff00, "discards of cycle-1 flits");
    clear_flags();
    expect_status(32'h0007_ffff, 32'h0002_0000, "after clear");
  endtask

  // hclk reset alone
  task automatic test_hclk_reset();
    int          first;
    int          blocks;
    logic [7:0]  discarded;

    watchdog_cycles = cycle + 12000;
    load_vectors("tests/cases/virus.hex", first, blocks);
    power_up(1'b0);
    set_group(0, 1'b1, OP_SUM, FMT_FP32, RMODE_RNE, 8'hff);
    set_group(1, 1'b1, OP_XOR, FMT_INT32, RMODE_RNE, 8'h3c);
    settle();
    set_rates(60, 100);

    for (int r = 0; r < 2000; r++) begin
      if (draw_range(0, 2) == 0)
        send_bench_row(3'd1, OP_XOR, 8'h3c);
      else
        send_vector_row(3'd0, first + (r % blocks));
    end
    wait (u_score.rows_checked >= 200);

    // hresetn alone with the bus idle
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (5) @(negedge hclk);

    // senders stop
    repeat (20) @(posedge core_clk);
    stop_traffic(1'b1);

    // first cycle after release
    @(negedge hclk);
    hresetn = 1'b1;
    u_ahb.list_count = 0;
    u_ahb.add(ADDR_GROUP0 + 4*5, 1'b1, 3'd2, 32'hffa5_c6f0);
    u_ahb.add(ADDR_GROUP0 + 4*5, 1'b0, 3'd2, 32'd0);
    u_ahb.add(ADDR_GROUP0, 1'b0, 3'd2, 32'd0);
    u_ahb.add(ADDR_GROUP0 + 4, 1'b0, 3'd2, 32'd0);
    u_ahb.go(1'b1);
    if (u_ahb.list_rdata[1] !== (32'hffa5_c6f0 & 32'h00ff_3771))
      fail($sformatf("write in the first cycle after hresetn: GROUP5 reads 0x%08h",
                     u_ahb.list_rdata[1]));
    if (u_ahb.list_rdata[2] !== 32'd0 || u_ahb.list_rdata[3] !== 32'd0)
      fail($sformatf("GROUP0 0x%08h, GROUP1 0x%08h after hresetn", u_ahb.list_rdata[2],
                     u_ahb.list_rdata[3]));
    write_reg(ADDR_GROUP0 + 4*5, 32'd0);

    // drain
    repeat (4) @(posedge hclk);
    wait_status_bit(STATUS_EMPTY, 200, "drain after hresetn");
    wait_credits("after hresetn drain");
    discarded = u_score.discarded_mask();
    $display("hresetn: %0d rows left before the groups dropped, discards on contributors %b",
             u_score.rows_checked, discarded);
    if (discarded == 8'd0)
      fail("no flit was buffered at the hclk reset, the case is not covered");
    expect_status(32'h0000_ff00, {16'd0, discarded, 8'd0}, "discard flags after hresetn");
    u_score.drop_pending();

    // restart at a common row
    clear_flags();
    set_group(0, 1'b1, OP_SUM, FMT_FP32, RMODE_RNE, 8'hff);
    set_group(1, 1'b1, OP_XOR, FMT_INT32, RMODE_RNE, 8'h3c);
    settle();
    expect_status(32'h0007_ffff, 32'h0002_0000, "after restart");
    set_rates(60, 100);
    for (int r = 0; r < 300; r++) begin
      if (draw_range(0, 2) == 0)
        send_bench_row(3'd1, OP_XOR, 8'h3c);
      else
        send_vector_row(3'd0, first + (r % blocks));
    end
    wait_drained(2000);
    wait_credits("after restart");
    expect_status(32'h0007_ffff, 32'h0002_0000, "end of hclk reset test");
  endtask

  // TAP reset alone
  task automatic test_tck_reset();
    logic [31:0]  idcode;
    logic [67:0]  status;

    watchdog_cycles = cycle + 30000;
    power_up(1'b1);
    set_group(0, 1'b1, OP_SUM, FMT_INT32, RMODE_RNE, 8'hff);
    set_group(2, 1'b1, OP_MAX, FMT_INT32, RMODE_RNE, 8'h81);
    settle();
    set_rates(50, 100);

    for (int r = 0; r < 1500; r++) begin
      if (draw_range(0, 3) == 0)
        send_bench_row(3'd2, OP_MAX, 8'h81);
      else
        send_bench_row(3'd0, OP_SUM, 8'hff);
    end

    // trst_n with tck stopped
    u_tap.load_ir(IR_BYPASS);
    #100;
    u_tap.set_trst(1'b0);
    #50;
    u_tap.set_trst(1'b1);
    u_tap.read_idcode(idcode);
    if (idcode !== IDCODE_VALUE)
      fail($sformatf("IDCODE after trst_n with tck stopped: %h", idcode));

    // trst_n with tck running
    u_tap.load_ir(IR_BYPASS);
    u_tap.set_trst(1'b0);
    u_tap.wander(12, draw());
    u_tap.set_trst(1'b1);
    u_tap.read_idcode(idcode);
    if (idcode !== IDCODE_VALUE)
      fail($sformatf("IDCODE after trst_n with tck running: %h", idcode));

    if (u_score.rows_checked < 100)
      fail("too few rows crossed the TAP resets");
    stop_traffic(1'b0);
    wait_drained(3000);
    wait_credits("traffic across trst_n");

    // MBIST stopped by trst_n
    mbist_start(1'b1);
    wait_status_bit(STATUS_CLOSED, 20, "MBIST start");
    u_score.expect_closed = 1'b1;
    repeat (200) @(posedge core_clk);
    u_tap.set_trst(1'b0);
    #30;
    u_tap.set_trst(1'b1);
    repeat (MBIST_DONE_CYCLES + 200) @(posedge core_clk);
    mbist_status(status);
    if (status[2:0] !== 3'b000)
      fail($sformatf("MBIST after trst_n: done %b running %b refused %b", status[0], status[1],
                     status[2]));
    expect_status(32'h0004_0000, 32'h0004_0000, "ingress closed after the MBIST abort");

    // ingress stays closed
    for (int k = 0; k < 40; k++)
      for (int c = 0; c < 8; c++)
        send_closed(c, 3'd0);
    while (!u_ingress.idle())
      @(posedge core_clk);
    repeat (40) @(posedge core_clk);

    // core reset reopens it
    core_reset(4);
    u_score.expect_closed = 1'b0;
    expect_status(32'h0006_0000, 32'h0002_0000, "ingress open after core reset");
    full_rate();
    for (int r = 0; r < 300; r++)
      send_bench_row(3'd0, OP_SUM, 8'hff);
    wait_drained(2000);
    wait_credits("after core reset");

    // MBIST stopped by Test-Logic-Reset with tck stopped in that state.
    // Three TMS=1 edges lead from Run-Test/Idle to Test-Logic-Reset, and tck
    // stops low after the falling edge there.
    watchdog_cycles = cycle + 30000;
    mbist_start(1'b1);
    wait_status_bit(STATUS_CLOSED, 20, "MBIST start before Test-Logic-Reset");
    u_score.expect_closed = 1'b1;
    repeat (200) @(posedge core_clk);
    u_tap.wander(3, 32'h0000_0007);
    repeat (MBIST_DONE_CYCLES + 200) @(posedge core_clk);
    mbist_status(status);
    if (status[2:0] !== 3'b000)
      fail($sformatf("MBIST after Test-Logic-Reset with tck stopped: done %b running %b refused %b",
                     status[0], status[1], status[2]));
    core_reset(4);
    u_score.expect_closed = 1'b0;
    expect_status(32'h0006_0000, 32'h0002_0000, "ingress open after core reset");
    wait_credits("after the Test-Logic-Reset abort");

    // MBIST started with tck stopped in Update-DR. MBIST_CTRL is selected,
    // a 1 is shifted in and tck stops low after the falling edge in
    // Update-DR, where the start bit is updated.
    u_tap.load_ir(IR_MBIST_CTRL);
    u_tap.wander(5, 32'h1000_0019);
    wait_status_bit(STATUS_CLOSED, 20, "MBIST start with tck stopped in Update-DR");
    u_score.expect_closed = 1'b1;
    mbist_wait_done(status);
    mbist_start(1'b0);
    core_reset(4);
    u_score.expect_closed = 1'b0;
    expect_status(32'h0006_0000, 32'h0002_0000, "ingress open after core reset");
    wait_credits("after the start in Update-DR");
  endtask

  // Error flags
  task automatic test_errors();
    logic [31:0] value;
    int          start;
    int          sent;
    int          egress;
    int          used;
    int          hits;
    bit          stalled;

    watchdog_cycles = cycle + 24000;
    used            = -1;
    power_up(1'b0);
    set_group(0, 1'b1, OP_SUM, FMT_INT32, RMODE_RNE, 8'h0f);
    set_group(1, 1'b1, OP_XOR, FMT_INT32, RMODE_RNE, 8'hff);
    write_reg(ADDR_GROUP0 + 4*2, group_word(1'b1, 3'd6, FMT_INT32, RMODE_RNE, 8'hff));
    write_reg(ADDR_GROUP0 + 4*3, group_word(1'b1, OP_OR, 3'd5, RMODE_RNE, 8'hff));
    write_reg(ADDR_GROUP0 + 4*4, group_word(1'b1, OP_OR, FMT_INT32, RMODE_RNE, 8'h00));
    set_group(5, 1'b0, OP_OR, FMT_INT32, RMODE_RNE, 8'hff);
    settle();
    full_rate();
    repeat (20) @(posedge core_clk);

    // discards
    send_bench_row(3'd1, OP_XOR, 8'hff);
    send_discarded(6, 3'd0);
    send_discarded(2, 3'd5);
    send_discarded(3, 3'd2);
    send_discarded(4, 3'd3);
    send_discarded(5, 3'd4);
    send_discarded(5, 3'd4);
    for (int r = 0; r < 20; r++) begin
      send_bench_row(3'd0, OP_SUM, 8'h0f);
      send_bench_row(3'd1, OP_XOR, 8'hff);
    end
    wait_drained(500);
    wait_credits("after discards");
    expect_status(32'h0001_ffff, 32'h0000_7c00, "discard flags");

    clear_flags();
    expect_status(32'h0007_ffff, 32'h0002_0000, "flags after clear");

    // overflow
    for (int c = 1; c < 4; c++)
      u_ingress.enable[c] = 1'b0;
    for (int r = 0; r < CREDITS; r++)
      send_bench_row(3'd0, OP_SUM, 8'h0f);
    while (u_ingress.level(0) != 0)
      @(posedge core_clk);
    repeat (8) @(posedge core_clk);
    send_refused(0, 3'd0);
    while (u_ingress.level(0) != 0)
      @(posedge core_clk);
    expect_status(32'h0001_ffff, 32'h0000_0001, "overflow flag");
    clear_flags();
    expect_status(32'h0001_ffff, 32'h0000_0000, "overflow flag after clear");

    // The oldest row completes in cycle t and is granted in cycle t+2, and
    // contributor 0 sends to its full buffer in that cycle. The freed
    // slot's credit is used at once, so the next flit lands in the slot that
    // the granted row is still reading.
    u_ingress.pause_until[0] = 1 << 30;
    send_refused(0, 3'd0);
    for (int r = 0; r < 8; r++)
      send_bench_row(3'd0, OP_SUM, 8'h0f);
    while (!feeder_idle())
      @(posedge core_clk);
    repeat (4) @(posedge core_clk);
    #0.1;
    start = u_ingress.cycle;
    sent  = u_ingress.sent[0];
    for (int c = 1; c < 4; c++)
      u_ingress.enable[c] = 1'b1;
    u_ingress.pause_until[0] = start + 2;
    egress = -1;
    for (int k = 0; k <= 20 && egress < 0; k++) begin
      @(negedge core_clk);
      if (egr_valid === 1'b1)
        egress = k;
      if (u_ingress.sent[0] == sent + 2 && used < 0)
        used = k;
    end
    $display("full buffer: row out in cycle t+%0d, next flit of contributor 0 in cycle t+%0d",
             egress, used);
    if (egress != ROW_LATENCY)
      fail($sformatf("oldest row left in cycle t+%0d, not t+%0d, so the refusal missed the decision cycle",
                     egress, ROW_LATENCY));
    wait_drained(1000);
    wait_credits("after overflow");
    expect_status(32'h0001_ffff, 32'h0000_0001, "overflow flag of the decision cycle");
    clear_flags();
    expect_status(32'h0007_ffff, 32'h0002_0000, "flags after second clear");

    // A stall flag set in the cycle in which a clear arrives stays set. The
    // clear's arrival is fixed by the hclk edge that ends the CONTROL write,
    // and the stall by the last discard 1024 cycles earlier, so the sweep
    // of the discard meets the clear's cycle exactly once.
    for (int c = 1; c < 4; c++)
      u_ingress.enable[c] = 1'b0;
    send_bench_row(3'd0, OP_SUM, 8'h0f);
    while (u_ingress.level(0) != 0)
      @(posedge core_clk);
    hits = 0;
    for (int offset = -3; offset <= 3; offset++) begin
      stall_clear_attempt(offset, stalled);
      $display("discard %0d cycles from the stall limit at the clear: stall %b", offset, stalled);
      if (stalled)
        hits++;
    end
    if (hits != 1)
      fail($sformatf("stall flag kept after %0d of 7 clears, expected exactly 1", hits));
    for (int c = 1; c < 4; c++)
      u_ingress.enable[c] = 1'b1;
    wait_drained(1000);
    wait_credits("after the stall sweep");
    clear_flags();
    expect_status(32'h0007_ffff, 32'h0002_0000, "flags after the stall sweep");
  endtask

  // One discard of contributor 6, then a CONTROL write whose data phase
  // ends about 1024 cycles after it
  task automatic stall_clear_attempt(input int offset, output bit stalled);
    realtime hclk_edge;
    realtime core_edge;
    realtime probe;
    int      r;
    logic [31:0] value;

    @(posedge hclk);
    hclk_edge = $realtime + 2.0 * 520;
    @(posedge core_clk);
    core_edge = $realtime;
    core_edge = core_edge + period_ns * $ceil((hclk_edge - core_edge) / period_ns);
    probe     = core_edge - period_ns * (STALL_CYCLES + 1 - offset);
    #(probe - $realtime + 0.1);
    r = u_score.new_row(3'd5, 8'h40, 1'b0, '0);
    u_ingress.push(6, 3'd5, '0, r, 1'b1);
    #(hclk_edge - 3.0 - $realtime);
    u_ahb.list_count = 0;
    u_ahb.add(ADDR_CONTROL, 1'b1, 3'd2, 32'd1);
    u_ahb.go(1'b1);
    repeat (40) @(posedge core_clk);
    read_reg(ADDR_STATUS, value);
    stalled = value[STATUS_STALL];
    clear_flags();
  endtask

  // Row order
  task automatic test_order();
    int          blocked;
    int          first;
    logic [31:0] value;

    watchdog_cycles = cycle + 12000;
    power_up(1'b0);
    set_group(0, 1'b1, OP_SUM, FMT_INT32, RMODE_RNE, 8'h03);
    set_group(1, 1'b1, OP_XOR, FMT_INT32, RMODE_RNE, 8'h05);
    settle();
    full_rate();

    // blocked row
    repeat (20) @(posedge core_clk);
    u_ingress.enable[1] = 1'b0;
    send_bench_row(3'd0, OP_SUM, 8'h03);
    send_bench_row(3'd1, OP_XOR, 8'h05);
    while (!feeder_idle())
      @(posedge core_clk);
    blocked = u_score.next_row - 1;
    repeat (40) @(posedge core_clk);
    u_ingress.enable[1] = 1'b1;
    wait_drained(600);
    $display("blocked row: complete in cycle %0d, latency %0d", u_score.row_complete[blocked],
             u_score.max_latency);
    if (u_score.max_latency != ROW_LATENCY + GRANT_SPACING)
      fail($sformatf("blocked row latency %0d, expected %0d", u_score.max_latency,
                     ROW_LATENCY + GRANT_SPACING));

    // ring order stalls
    set_group(0, 1'b0, OP_SUM, FMT_INT32, RMODE_RNE, 8'h03);
    set_group(1, 1'b0, OP_XOR, FMT_INT32, RMODE_RNE, 8'h05);
    repeat (2) @(posedge hclk);
    set_group(0, 1'b1, OP_SUM, FMT_INT32, RMODE_RNE, 8'h03);
    set_group(1, 1'b1, OP_XOR, FMT_INT32, RMODE_RNE, 8'h06);
    set_group(2, 1'b1, OP_OR, FMT_INT32, RMODE_RNE, 8'h05);
    settle();
    send_ring(RING_ALL);
    repeat (STALL_CYCLES - 100) @(posedge core_clk);
    expect_status(32'h0001_0000, 32'h0000_0000, "stall flag before 1024 cycles");
    repeat (150) @(posedge core_clk);
    expect_status(32'h0001_0000, 32'h0001_0000, "stall flag after ring order");
    if (u_score.pending_rows() != 3)
      fail("a row of the ring order left the block");

    // core reset frees it
    core_reset(4);
    expect_status(32'h0003_ffff, 32'h0002_0000, "flags after core reset");

    // only contributor 0 out of order also stalls
    send_ring(RING_ONE);
    repeat (STALL_CYCLES + 50) @(posedge core_clk);
    expect_status(32'h0001_0000, 32'h0001_0000, "stall flag with one contributor out of order");
    if (u_score.pending_rows() != 3)
      fail("a row left the block with one contributor out of order");
    core_reset(4);
    expect_status(32'h0003_ffff, 32'h0002_0000, "flags after the second core reset");

    // global order
    set_rates(40, 100);
    for (int round = 0; round < 60; round++) begin
      send_bench_row(3'd0, OP_SUM, 8'h03);
      send_bench_row(3'd1, OP_XOR, 8'h06);
      send_bench_row(3'd2, OP_OR, 8'h05);
    end
    wait_drained(2000);
    wait_credits("global order");
    expect_status(32'h0001_ffff, 32'h0000_0000, "no stall in global order");

    // Two groups always ready alternate, because the round-robin pointer
    // holds in the gap cycle after a grant.
    for (int g = 0; g < 3; g++)
      set_group(g, 1'b0, OP_SUM, FMT_INT32, RMODE_RNE, 8'h00);
    repeat (2) @(posedge hclk);
    set_group(3, 1'b1, OP_SUM, FMT_INT32, RMODE_RNE, 8'h0f);
    set_group(4, 1'b1, OP_XOR, FMT_INT32, RMODE_RNE, 8'hf0);
    settle();
    full_rate();
    for (int r = 0; r < 200; r++) begin
      send_bench_row(3'd3, OP_SUM, 8'h0f);
      send_bench_row(3'd4, OP_XOR, 8'hf0);
    end
    first = u_score.rows_checked;
    wait (u_score.rows_checked >= first + 40);
    u_score.arbiter_window = 1'b1;
    wait (u_score.rows_checked >= first + 340);
    u_score.arbiter_window = 1'b0;
    $display("two ready groups: %0d and %0d rows, longest run %0d", u_score.group_rows[3],
             u_score.group_rows[4], u_score.longest_run);
    if (u_score.group_rows[3] + u_score.group_rows[4] < 290 || u_score.longest_run != 1)
      fail($sformatf("two ready groups got %0d and %0d of the grants, longest run %0d",
                     u_score.group_rows[3], u_score.group_rows[4], u_score.longest_run));
    wait_drained(2000);
    wait_credits("two ready groups");
  endtask

  // MBIST
  task automatic test_mbist();
    logic [67:0]  status;
    int           partial;
    int           refused;
    int           started;
    int           r;
    logic [31:0]  value;
    logic [127:0] captured;

    watchdog_cycles = cycle + 30000;
    power_up(1'b1);
    set_group(0, 1'b1, OP_SUM, FMT_INT32, RMODE_RNE, 8'h03);
    set_group(1, 1'b1, OP_AND, FMT_INT32, RMODE_RNE, 8'hff);
    settle();
    full_rate();
    repeat (20) @(posedge core_clk);

    // refused with a partial row
    u_ingress.enable[1] = 1'b0;
    send_bench_row(3'd0, OP_SUM, 8'h03);
    while (u_ingress.level(0) != 0)
      @(posedge core_clk);
    repeat (10) @(posedge core_clk);
    mbist_start(1'b1);
    repeat (10) @(posedge core_clk);
    mbist_status(status);
    if (status[3:0] !== 4'b0100)
      fail($sformatf("MBIST start with a partial row: status %b, expected refused", status[3:0]));
    expect_status(32'h0004_0000, 32'h0000_0000, "ingress open after the refused start");
    u_ingress.enable[1] = 1'b1;
    for (int r = 0; r < 50; r++)
      send_bench_row(3'd1, OP_AND, 8'hff);
    wait_drained(500);
    wait_credits("after the refused start");

    // clean run, flits ignored
    mbist_start(1'b0);
    wait_status_bit(STATUS_EMPTY, 20, "buffers empty before MBIST");
    mbist_start(1'b1);
    wait_status_bit(STATUS_CLOSED, 20, "MBIST start");
    u_score.expect_closed = 1'b1;
    for (int k = 0; k < 60; k++)
      for (int c = 0; c < 8; c++)
        send_closed(c, 3'd1);
    mbist_wait_done(status);
    if (status[3:0] !== 4'b0001 || status[67:4] !== 64'd0)
      fail($sformatf("MBIST result: status %b, fail flags %h", status[3:0], status[67:4]));
    else
      $display("MBIST passed on all 64 macros");
    mbist_start(1'b0);
    expect_status(32'h0004_0000, 32'h0004_0000, "ingress closed after MBIST");
    for (int c = 0; c < 8; c++)
      send_closed(c, 3'd1);
    while (!u_ingress.idle())
      @(posedge core_clk);
    repeat (40) @(posedge core_clk);

    // core reset reopens ingress
    core_reset(4);
    u_score.expect_closed = 1'b0;
    expect_status(32'h0004_0000, 32'h0000_0000, "ingress open after core reset");
    for (int r = 0; r < 300; r++) begin
      if (r % 3 == 0)
        send_bench_row(3'd0, OP_SUM, 8'h03);
      send_bench_row(3'd1, OP_AND, 8'hff);
    end
    wait_drained(2000);
    wait_credits("after MBIST and core reset");

    // A flit in the cycle in which MBIST starts is ignored. Contributor 4
    // sends one flit of a row that contributor 5 never completes, k cycles
    // after the start bit rises, so a flit accepted before the start keeps
    // its buffer busy and the start is refused.
    set_group(2, 1'b1, OP_OR, FMT_INT32, RMODE_RNE, 8'h30);
    settle();
    u_ingress.enable[5] = 1'b0;
    u_tap.load_ir(IR_MBIST_CTRL);
    refused = 0;
    started = 0;
    for (int k = 0; k < 6; k++) begin
      core_reset(4);
      u_score.expect_closed = 1'b0;
      repeat (CREDIT_HOLDOFF + 4) @(posedge core_clk);
      u_tap.shift_dr(1, 128'd0, captured);
      fork
        u_tap.shift_dr(1, 128'd1, captured);
        begin
          // the start bit changes at the falling tck edge in Update-DR,
          // after the sixth rising edge of the scan
          repeat (6) @(posedge tck);
          @(negedge tck);
          repeat (k) @(posedge core_clk);
          #0.1;
          r = u_score.new_row(3'd2, 8'h30, 1'b1, '0);
          u_ingress.push(4, 3'd2, bench_flit(k, 4), r, 1'b1);
        end
      join
      repeat (40) @(posedge core_clk);
      read_reg(ADDR_STATUS, value);
      $display("flit %0d cycles after the start bit: closed %b empty %b", k,
               value[STATUS_CLOSED], value[STATUS_EMPTY]);
      if (value[STATUS_CLOSED] === 1'b1 && value[STATUS_EMPTY] === 1'b1) begin
        u_score.expect_closed = 1'b1;
        started++;
      end else if (value[STATUS_CLOSED] === 1'b0 && value[STATUS_EMPTY] === 1'b0) begin
        if (started != 0)
          fail($sformatf("flit %0d cycles after the start bit was taken after a later one was not", k));
        refused++;
      end else begin
        fail($sformatf("flit %0d cycles after the start bit: closed %b with empty %b", k,
                       value[STATUS_CLOSED], value[STATUS_EMPTY]));
      end
    end
    if (refused == 0 || started == 0)
      fail($sformatf("start sweep: %0d refused, %0d started, the start cycle was not met",
                     refused, started));
    u_tap.shift_dr(1, 128'd0, captured);
    core_reset(4);
    u_score.expect_closed = 1'b0;
    u_ingress.enable[5]   = 1'b1;
    for (int r = 0; r < 20; r++)
      send_bench_row(3'd1, OP_AND, 8'hff);
    wait_drained(1000);
    wait_credits("after the start sweep");
  endtask

  // MBIST fault
  task automatic test_mbist_fault();
    string       path;
    int          slice;
    int          buffer;
    logic [63:0] expected;
    logic [67:0] status;

    watchdog_cycles = cycle + 12000;
    if (!$value$plusargs("ram_fault=%s", path)) begin
      fail("mbist_fault needs +ram_fault=u_sliceS.u_bufB.u_ram");
      return;
    end
    // The path names one macro, one buffer in every slice, or every macro.
    expected = 64'd0;
    if ($sscanf(path, "u_slice%d.u_buf%d.u_ram", slice, buffer) == 2) begin
      expected[8*slice + buffer] = 1'b1;
    end else if ($sscanf(path, "u_buf%d.u_ram", buffer) == 1) begin
      for (int s = 0; s < 8; s++)
        expected[8*s + buffer] = 1'b1;
    end else if (path == "u_ram") begin
      expected = '1;
    end else begin
      fail($sformatf("cannot read +ram_fault=%s", path));
      return;
    end

    power_up(1'b1);
    mbist_start(1'b1);
    mbist_wait_done(status);
    if (status[3:0] !== 4'b1001 || status[67:4] !== expected)
      fail($sformatf("MBIST with %s: status %b, fail flags %h, expected %h", path, status[3:0],
                     status[67:4], expected));
    else
      $display("MBIST flags %s: %h", path, status[67:4]);
  endtask

  // Registers
  task automatic test_regs();
    logic [31:0]  value;
    logic [31:0]  pattern [8];
    logic [31:0]  model;
    logic [127:0] captured;
    logic [3:0]   ir;
    logic [127:0] through;

    watchdog_cycles = cycle + 20000;
    power_up(1'b1);

    // reset values
    for (int g = 0; g < 8; g++)
      expect_reg(ADDR_GROUP0 + 4*g, 32'd0, "reset value");
    repeat (4) @(posedge hclk);
    expect_reg(ADDR_STATUS, 32'h0002_0000, "STATUS reset value");
    expect_reg(ADDR_CONTROL, 32'd0, "CONTROL reads 0");

    // every field
    for (int g = 0; g < 8; g++) begin
      pattern[g] = draw() & 32'hffff_fffe;
      write_reg(ADDR_GROUP0 + 4*g, pattern[g]);
    end
    for (int g = 0; g < 8; g++)
      expect_reg(ADDR_GROUP0 + 4*g, pattern[g] & 32'h00ff_3771, "GROUP fields");
    write_reg(ADDR_GROUP0 + 4*7, 32'hffff_fffe);
    expect_reg(ADDR_GROUP0 + 4*7, 32'h00ff_3770, "GROUP7 all ones");

    // sub-word writes
    model = 32'd0;
    write_reg(ADDR_GROUP0 + 4*3, 32'd0);
    for (int lane = 0; lane < 4; lane++) begin
      u_ahb.list_count = 0;
      u_ahb.add(ADDR_GROUP0 + 4*3 + lane, 1'b1, 3'd0, 32'hffff_ffff);
      u_ahb.go();
      model[8*lane +: 8] = 8'hff;
      expect_reg(ADDR_GROUP0 + 4*3, model & 32'h00ff_3771, $sformatf("byte write, lane %0d", lane));
    end
    write_reg(ADDR_GROUP0 + 4*3, 32'd0);
    for (int half = 0; half < 2; half++) begin
      u_ahb.list_count = 0;
      u_ahb.add(ADDR_GROUP0 + 4*3 + 2*half, 1'b1, 3'd1, 32'h5555_aaaa ^ ((half != 0) ? 32'h0 : 32'hffff_ffff));
      u_ahb.go();
    end
    expect_reg(ADDR_GROUP0 + 4*3, {16'h5555, 16'h5555} & 32'h00ff_3771, "halfword writes");

    // unmapped and aliased offsets
    for (int offset = 32'h28; offset < 32'h40; offset += 4) begin
      write_reg(offset, 32'hffff_ffff);
      expect_reg(offset, 32'd0, "unmapped offset");
    end
    write_reg(32'h0000_0048, 32'h0012_1201);
    expect_reg(ADDR_GROUP0 + 4*2, 32'h0012_1201, "alias at 0x48");
    write_reg(32'habcd_0010, 32'h0034_2310);
    expect_reg(ADDR_GROUP0 + 4*4, 32'h0034_2310, "alias at 0xabcd0010");
    write_reg(ADDR_STATUS, 32'hffff_ffff);
    expect_reg(ADDR_STATUS, 32'h0002_0000, "STATUS after a write");

    // back-to-back transfers
    u_ahb.list_count = 0;
    u_ahb.add(ADDR_GROUP0, 1'b1, 3'd2, 32'h0011_2230);
    u_ahb.add(ADDR_GROUP0, 1'b0, 3'd2, 32'd0);
    u_ahb.add(ADDR_GROUP0 + 4, 1'b1, 3'd2, 32'h0022_1140);
    u_ahb.add(ADDR_GROUP0 + 8, 1'b1, 3'd2, 32'h0044_0350);
    u_ahb.add(ADDR_GROUP0 + 4, 1'b0, 3'd2, 32'd0);
    u_ahb.add_ignored(ADDR_GROUP0 + 8, 1'b1, 32'h00ff_ffff, 1'b1);
    u_ahb.add_ignored(ADDR_GROUP0 + 8, 1'b1, 32'h00ff_ffff, 1'b0);
    u_ahb.add(ADDR_GROUP0 + 8, 1'b0, 3'd2, 32'd0);
    u_ahb.add(ADDR_GROUP0, 1'b1, 3'd2, 32'h0088_1320);
    u_ahb.add(ADDR_GROUP0, 1'b0, 3'd2, 32'd0);
    u_ahb.add(ADDR_STATUS, 1'b0, 3'd2, 32'd0);
    u_ahb.go();
    if (u_ahb.list_rdata[1] !== 32'h0011_2230)
      fail($sformatf("read after write: 0x%08h", u_ahb.list_rdata[1]));
    if (u_ahb.list_rdata[4] !== 32'h0022_1140)
      fail($sformatf("back-to-back read of GROUP1: 0x%08h", u_ahb.list_rdata[4]));
    if (u_ahb.list_rdata[7] !== 32'h0044_0350)
      fail($sformatf("ignored transfers changed GROUP2: 0x%08h", u_ahb.list_rdata[7]));
    if (u_ahb.list_rdata[9] !== 32'h0088_1320)
      fail($sformatf("second read after write: 0x%08h", u_ahb.list_rdata[9]));
    if (u_ahb.list_rdata[10] !== 32'h0002_0000)
      fail($sformatf("STATUS in a burst: 0x%08h", u_ahb.list_rdata[10]));
    // transfer during hresetn
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (3) @(negedge hclk);
    u_ahb.list_count = 0;
    u_ahb.add(ADDR_GROUP0 + 4*6, 1'b1, 3'd2, 32'h00ff_3771);
    u_ahb.go(1'b1);
    @(negedge hclk);
    hresetn = 1'b1;
    for (int g = 0; g < 8; g++)
      expect_reg(ADDR_GROUP0 + 4*g, 32'd0, "after hresetn");

    // Sticky flags across hresetn, with the clear toggle at 0 and then at 1.
    // hresetn falls in the data phase of a write, which must be lost.
    for (int round = 0; round < 2; round++) begin
      send_discarded(round, 3'd1);
      wait_drained(200);
      expect_status(32'h0000_ffff, 32'h0000_0100 << round, "discard flag before hresetn");
      @(negedge hclk);
      u_ahb.list_count = 0;
      if (round == 0)
        u_ahb.add(ADDR_GROUP0 + 4*3, 1'b1, 3'd2, 32'h00ff_3771);
      else
        u_ahb.add(ADDR_CONTROL, 1'b1, 3'd2, 32'd1);
      u_ahb.go(1'b1);
      hresetn = 1'b0;
      repeat (3) @(negedge hclk);
      hresetn = 1'b1;
      expect_reg(ADDR_GROUP0 + 4*3, 32'd0, "write in the data phase at hresetn");
      expect_status(32'h0000_ffff, 32'h0000_0100 << round, "discard flag after hresetn");
      clear_flags();
      expect_status(32'h0000_ffff, 32'h0000_0000, "flags after clear");
    end

    // TAP registers
    u_tap.read_idcode(value);
    if (value !== IDCODE_VALUE)
      fail($sformatf("IDCODE after trst_n: %h", value));
    // Data shifted in leaves after the register's length, so every stage
    // of the shift path carries a 0 and a 1.
    through = {draw(), draw(), draw(), draw()} & ~128'd2 | 128'd1;
    u_tap.shift_ir(IR_IDCODE, ir);
    if (ir !== IR_CAPTURE)
      fail($sformatf("IR captured %b", ir));
    u_tap.shift_dr(64, through, captured);
    if (captured[31:0] !== IDCODE_VALUE || captured[63:32] !== through[31:0])
      fail($sformatf("64 bits through IDCODE: %h, sent %h", captured[63:0], through[31:0]));
    for (int k = 0; k < 3; k++) begin
      logic [3:0] code;
      code = (k == 0) ? IR_BYPASS : (k == 1) ? 4'b0000 : 4'(draw_range(2, 7));
      u_tap.load_ir(code);
      u_tap.shift_dr(24, {104'd0, 24'hc3a5_96}, captured);
      if (captured[23:0] !== {23'h43a5_96, 1'b0})
        fail($sformatf("IR %b: 24 bits through BYPASS gave %h", code, captured[23:0]));
    end
    u_tap.load_ir(IR_MBIST_STATUS);
    u_tap.shift_dr(128, through, captured);
    if (captured[67:0] !== 68'd0)
      fail($sformatf("MBIST_STATUS before any run: %h", captured[67:0]));
    if (captured[127:68] !== through[59:0])
      fail($sformatf("128 bits through MBIST_STATUS: %h, sent %h", captured[127:68], through[59:0]));
    u_tap.load_ir(IR_MBIST_CTRL);
    u_tap.shift_dr(1, 128'd0, captured);
    if (captured[0] !== 1'b0)
      fail("MBIST_CTRL start bit set after reset");
    u_tap.load_ir(IR_BYPASS);
    u_tap.reset_by_tms();
    u_tap.read_idcode(value);
    if (value !== IDCODE_VALUE)
      fail($sformatf("IDCODE after Test-Logic-Reset by TMS: %h", value));
  endtask

endmodule

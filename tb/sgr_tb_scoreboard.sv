// ============================================================================
// sgr_tb_scoreboard.sv
// Row, latency and credit checks at the ports
// ============================================================================

`timescale 1ns/100fs

module sgr_tb_scoreboard
  import sgr_tb_pkg::*;
(
  input logic          core_clk,
  input logic          core_rst_n,
  input logic [7:0]    ing_valid,
  input logic [23:0]   ing_group,
  input logic [7:0]    ing_credit,
  input logic          egr_valid,
  input logic [2:0]    egr_group,
  input logic [511:0]  egr_data,
  input logic [255:0]  flit_row
);

  // ==========================================================================
  // Row table
  // ==========================================================================

  localparam int ROWS        = 32768;
  localparam int QUEUE_DEPTH = 8192;
  localparam int HISTORY     = 4096;

  // row_complete: -1 not yet complete, -2 dropped, else the cycle.
  logic [2:0]   row_group    [ROWS];
  logic [7:0]   row_mask     [ROWS];
  bit           row_egress   [ROWS];
  logic [511:0] row_expect   [ROWS];
  int           row_arrived  [ROWS];
  int           row_last     [ROWS];
  int           row_complete [ROWS];
  int           row_junk     [ROWS];
  int           row_pred     [ROWS*8];

  int next_row;
  int scan_low;
  int scan_high;

  int queue      [8][QUEUE_DEPTH];
  int queue_head [8];
  int queue_tail [8];

  // ==========================================================================
  // Port state and counts
  // ==========================================================================

  int cycle;
  int release_cycle;
  bit in_reset;
  bit reset_acted;
  bit expect_closed;

  int last_row   [8];
  int junk_since [8];
  int accepted   [8];
  int pulses     [8];
  int used       [8];
  int first_pulse[8];

  int egress_total;
  int egress_history [HISTORY];
  int rows_checked;
  int max_latency;
  int max_free_latency;

  // steady-state window of the workload
  bit window_active;
  int window_cycles;
  int window_rows;
  int window_flits;
  int last_egress;

  // grant order while two groups are always ready
  bit         arbiter_window;
  int         group_rows [8];
  logic [2:0] run_group;
  int         run_length;
  int         longest_run;

  initial begin
    next_row        = 0;
    scan_low        = 0;
    scan_high       = -1;
    cycle           = 0;
    release_cycle   = 0;
    in_reset        = 1'b1;
    reset_acted     = 1'b0;
    expect_closed   = 1'b0;
    egress_total    = 0;
    rows_checked    = 0;
    max_latency     = 0;
    max_free_latency = 0;
    window_active   = 1'b0;
    window_cycles   = 0;
    window_rows     = 0;
    window_flits    = 0;
    last_egress     = -100;
    arbiter_window  = 1'b0;
    run_group       = 3'd0;
    run_length      = 0;
    longest_run     = 0;
    for (int g = 0; g < 8; g++)
      group_rows[g] = 0;
    for (int g = 0; g < 8; g++) begin
      queue_head[g] = 0;
      queue_tail[g] = 0;
    end
    for (int i = 0; i < HISTORY; i++)
      egress_history[i] = 0;
    clear_counts();
  end

  function automatic void clear_counts();
    for (int c = 0; c < 8; c++) begin
      last_row[c]    = -1;
      junk_since[c]  = 0;
      accepted[c]    = 0;
      pulses[c]      = 0;
      used[c]        = 0;
      first_pulse[c] = -1;
    end
  endfunction

  // ==========================================================================
  // Test interface
  // ==========================================================================

  // New row or discarded flit
  function automatic int new_row(input logic [2:0] group, input logic [7:0] mask,
                                 input bit egress, input logic [511:0] expected);
    int r;
    r = next_row;
    if (r >= ROWS) begin
      fail("row table full");
      return ROWS - 1;
    end
    next_row        = next_row + 1;
    row_group[r]    = group;
    row_mask[r]     = mask;
    row_egress[r]   = egress;
    row_expect[r]   = expected;
    row_arrived[r]  = 0;
    row_last[r]     = -1;
    row_complete[r] = -1;
    row_junk[r]     = 0;
    for (int c = 0; c < 8; c++)
      row_pred[8*r + c] = -1;
    if (egress) begin
      if (queue_tail[group] - queue_head[group] >= QUEUE_DEPTH)
        fail("result queue full");
      queue[group][queue_tail[group] % QUEUE_DEPTH] = r;
      queue_tail[group] = queue_tail[group] + 1;
    end
    return r;
  endfunction

  function automatic int pending_rows();
    int count;
    count = 0;
    for (int g = 0; g < 8; g++)
      count += queue_tail[g] - queue_head[g];
    return count;
  endfunction

  // Forget expected rows
  function automatic void drop_pending();
    for (int g = 0; g < 8; g++)
      queue_head[g] = queue_tail[g];
    for (int r = scan_low; r < next_row; r++)
      if (row_complete[r] == -1)
        row_complete[r] = -2;
    for (int c = 0; c < 8; c++) begin
      last_row[c]   = -1;
      junk_since[c] = 0;
    end
    scan_low  = next_row;
    scan_high = next_row - 1;
  endfunction

  // Credit rule at rest
  function automatic void check_credits(input string where);
    for (int c = 0; c < 8; c++)
      if (pulses[c] != CREDITS + accepted[c])
        fail($sformatf("%s: contributor %0d got %0d credit pulses for %0d accepted flits",
                       where, c, pulses[c], accepted[c]));
  endfunction

  function automatic logic [7:0] discarded_mask();
    logic [7:0] mask;
    for (int c = 0; c < 8; c++)
      mask[c] = (accepted[c] > used[c]);
    return mask;
  endfunction

  // ==========================================================================
  // Ingress monitor
  // ==========================================================================

  function automatic void accept(input int c, input int r, input int when);
    if (r >= next_row) begin
      fail($sformatf("contributor %0d sent unknown row %0d", c, r));
      return;
    end
    if (ing_group[3*c +: 3] !== row_group[r] && row_egress[r])
      fail($sformatf("contributor %0d row %0d tag mismatch", c, r));
    row_pred[8*r + c] = last_row[c];
    last_row[c]       = r;
    row_arrived[r]    = row_arrived[r] + 1;
    if (when > row_last[r])
      row_last[r] = when;
    accepted[c] = accepted[c] + 1;
    if (row_egress[r]) begin
      row_junk[r]   = row_junk[r] + junk_since[c];
      junk_since[c] = 0;
    end else begin
      junk_since[c] = junk_since[c] + 1;
    end
    if (r > scan_high)
      scan_high = r;
  endfunction

  // A row is complete once its own flits and every row ahead of it in its
  // contributors' buffers are complete. Rows are numbered in the global
  // order, so one ascending pass settles every row that can be settled.
  function automatic void resolve();
    int  complete;
    int  pred;
    bit  ready;
    for (int r = scan_low; r <= scan_high; r++) begin
      if (row_complete[r] == -1 && row_arrived[r] == popcount8(row_mask[r])) begin
        complete = row_last[r];
        ready    = 1'b1;
        for (int c = 0; c < 8; c++) begin
          if (row_mask[r][c]) begin
            pred = row_pred[8*r + c];
            if (pred >= 0) begin
              if (row_complete[pred] == -1)
                ready = 1'b0;
              else if (row_complete[pred] > complete)
                complete = row_complete[pred];
            end
          end
        end
        if (ready)
          row_complete[r] = complete;
      end
    end
    while (scan_low <= scan_high && row_complete[scan_low] != -1)
      scan_low = scan_low + 1;
  endfunction

  always @(posedge core_clk) begin
    int  r;
    bit  arrived;
    logic [7:0] taken;

    // reset
    if (core_rst_n === 1'b0)
      reset_acted = 1'b1;
    if (core_rst_n !== 1'b1) begin
      if (!in_reset) begin
        drop_pending();
        clear_counts();
      end
      in_reset = 1'b1;
    end else if (in_reset) begin
      in_reset      = 1'b0;
      release_cycle = cycle + 1;
      clear_counts();
    end

    // flits presented in this cycle
    arrived = 1'b0;
    taken   = 8'd0;
    for (int c = 0; c < 8; c++) begin
      if (ing_valid[c] === 1'b1) begin
        r = $signed(flit_row[32*c +: 32]);
        if (r == ROW_RESET && !in_reset && cycle > release_cycle)
          fail($sformatf("contributor %0d: reset flit sent after cycle 0", c));
        if (r == ROW_CLOSED && !expect_closed)
          fail($sformatf("contributor %0d: closed-ingress flit sent while open", c));
        if (r >= 0) begin
          if (in_reset || cycle <= release_cycle)
            fail($sformatf("contributor %0d row %0d sent during core reset", c, r));
          else if (expect_closed)
            fail($sformatf("contributor %0d row %0d sent while ingress is closed", c, r));
          accept(c, r, cycle);
          arrived  = 1'b1;
          taken[c] = 1'b1;
        end
      end
    end
    if (window_active)
      window_flits = window_flits + popcount8(taken);

    cycle = cycle + 1;
    if (arrived)
      resolve();
  end

  // ==========================================================================
  // Result and credit monitor
  // ==========================================================================

  function automatic void check_row();
    int r;
    int g;
    int latency;
    int ahead;
    int allowed;
    g = int'(egr_group);
    if (queue_head[g] == queue_tail[g]) begin
      fail($sformatf("unexpected row of group %0d", g));
      return;
    end
    r = queue[g][queue_head[g] % QUEUE_DEPTH];
    queue_head[g] = queue_head[g] + 1;
    rows_checked  = rows_checked + 1;
    for (int c = 0; c < 8; c++)
      if (row_mask[r][c])
        used[c] = used[c] + 1;

    if (egr_data !== row_expect[r]) begin
      for (int s = 0; s < 8; s++)
        if (egr_data[64*s +: 64] !== row_expect[r][64*s +: 64])
          fail($sformatf("group %0d row %0d slice %0d: got %h, expected %h", g, r, s,
                         egr_data[64*s +: 64], row_expect[r][64*s +: 64]));
    end

    if (row_complete[r] < 0) begin
      fail($sformatf("group %0d row %0d left before it was complete", g, r));
      return;
    end
    latency = cycle - row_complete[r];
    if (latency > max_latency)
      max_latency = latency;
    if (latency < ROW_LATENCY || latency >= HISTORY - 16) begin
      fail($sformatf("group %0d row %0d latency %0d cycles, expected %0d or more", g, r, latency,
                     ROW_LATENCY));
      return;
    end
    // rows granted ahead of it, each holding the tracker GRANT_SPACING cycles
    ahead   = egress_total - egress_history[(row_complete[r] + ROW_LATENCY - GRANT_SPACING) % HISTORY];
    allowed = ROW_LATENCY + GRANT_SPACING * (ahead + row_junk[r]);
    if (ahead == 0 && row_junk[r] == 0 && latency > max_free_latency)
      max_free_latency = latency;
    if (latency > allowed)
      fail($sformatf("group %0d row %0d latency %0d cycles, allowed %0d (%0d rows ahead, %0d discards)",
                     g, r, latency, allowed, ahead, row_junk[r]));
  endfunction

  function automatic void check_outputs();
    bit reset_at_edge;
    reset_at_edge = in_reset;

    // results
    if (egr_valid === 1'b1) begin
      if (reset_at_edge)
        fail("egr_valid high during core reset");
      else if ($isunknown(egr_group) || $isunknown(egr_data))
        fail("result row holds unknown bits");
      else
        check_row();
    end else if (egr_valid !== 1'b0 && !reset_at_edge) begin
      fail("egr_valid unknown");
    end
    if (egr_valid === 1'b1) begin
      if (cycle - last_egress < GRANT_SPACING)
        fail($sformatf("rows in cycles %0d and %0d, closer than %0d", last_egress, cycle,
                       GRANT_SPACING));
      last_egress  = cycle;
      egress_total = egress_total + 1;
    end

    if (arbiter_window && egr_valid === 1'b1 && !reset_at_edge) begin
      group_rows[egr_group] = group_rows[egr_group] + 1;
      run_length            = (egr_group == run_group) ? run_length + 1 : 1;
      run_group             = egr_group;
      if (run_length > longest_run)
        longest_run = run_length;
    end

    if (window_active) begin
      window_cycles = window_cycles + 1;
      if (egr_valid === 1'b1)
        window_rows = window_rows + 1;
    end

    // credits
    for (int c = 0; c < 8; c++) begin
      if (ing_credit[c] === 1'b1) begin
        if (reset_at_edge || cycle <= release_cycle + CREDIT_HOLDOFF)
          fail($sformatf("contributor %0d credit in cycle %0d after release (hold-off)",
                         c, cycle - release_cycle));
        else if (expect_closed)
          fail($sformatf("contributor %0d credit while ingress is closed", c));
        pulses[c] = pulses[c] + 1;
        if (first_pulse[c] < 0)
          first_pulse[c] = cycle - release_cycle;
        if (pulses[c] > CREDITS + accepted[c])
          fail($sformatf("contributor %0d: %0d credit pulses for %0d accepted flits",
                         c, pulses[c], accepted[c]));
      end else if (ing_credit[c] !== 1'b0 && !reset_at_edge) begin
        fail($sformatf("ing_credit[%0d] unknown", c));
      end
    end
    if (!reset_at_edge && !expect_closed && cycle == release_cycle + CREDIT_HOLDOFF + 2)
      for (int c = 0; c < 8; c++)
        if (first_pulse[c] < 0)
          fail($sformatf("contributor %0d: no credit by cycle %0d after release",
                         c, CREDIT_HOLDOFF + 2));
  endfunction

  // Outputs are judged only once the core reset has acted at an edge.
  always @(negedge core_clk) begin
    if (reset_acted)
      check_outputs();
    egress_history[cycle % HISTORY] = egress_total;
  end

endmodule

// ============================================================================
// sgr_tb_ingress.sv
// Contributor drivers with credit counts and pacing
// ============================================================================

`timescale 1ns/100fs

module sgr_tb_ingress
  import sgr_tb_pkg::*;
(
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic [7:0]    ing_credit,
  output logic [7:0]    ing_valid,
  output logic [23:0]   ing_group,
  output logic [4095:0] ing_data,
  output logic [255:0]  flit_row
);

  // ==========================================================================
  // Flit queues
  // ==========================================================================

  localparam int DEPTH = 256;

  logic [2:0]   queue_group [8][DEPTH];
  logic [511:0] queue_data  [8][DEPTH];
  int           queue_row   [8][DEPTH];
  bit           queue_force [8][DEPTH];

  // feeder moves tail, driver moves head
  int head [8];
  int tail [8];

  // ==========================================================================
  // Sender state
  // ==========================================================================

  int          credits      [8];
  int          rate         [8];
  int          pause_until  [8];
  int          sender_holdoff [8];
  int          lag_until    [8];
  bit          reset_junk;
  int          sent         [8];
  bit          enable       [8];
  int          cycle;
  int          release_cycle;
  bit          in_reset;
  logic [31:0] random_state;

  initial begin
    for (int c = 0; c < 8; c++) begin
      head[c]           = 0;
      tail[c]           = 0;
      credits[c]        = 0;
      rate[c]           = 100;
      pause_until[c]    = 0;
      sender_holdoff[c] = 0;
      lag_until[c]      = 0;
      sent[c]           = 0;
      enable[c]         = 1'b1;
    end
    cycle         = 0;
    release_cycle = 0;
    in_reset      = 1'b1;
    reset_junk    = 1'b0;
    random_state  = 32'h1;
    ing_valid     = 8'd0;
    ing_group     = 24'd0;
    ing_data      = '0;
    flit_row      = '0;
  end

  // ==========================================================================
  // Feeder interface
  // ==========================================================================

  function automatic int level(input int c);
    return tail[c] - head[c];
  endfunction

  function automatic bit idle();
    for (int c = 0; c < 8; c++)
      if (tail[c] != head[c])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic push(input int c, input logic [2:0] group, input logic [511:0] data,
                      input int row, input bit force_send);
    while (level(c) >= DEPTH)
      @(posedge core_clk);
    queue_group[c][tail[c] % DEPTH] = group;
    queue_data[c][tail[c] % DEPTH]  = data;
    queue_row[c][tail[c] % DEPTH]   = row;
    queue_force[c][tail[c] % DEPTH] = force_send;
    tail[c]                         = tail[c] + 1;
  endtask

  task automatic flush();
    for (int c = 0; c < 8; c++)
      head[c] = tail[c];
  endtask

  function automatic void seed(input logic [31:0] value);
    random_state = next_random(value ^ 32'h5bd1_e995);
  endfunction

  // ==========================================================================
  // Reset tracking
  // ==========================================================================

  // A sender clears its credits with the core reset and counts pulses from
  // cycle 1 after the synchronized release.
  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1) begin
      in_reset = 1'b1;
    end else if (in_reset) begin
      in_reset      = 1'b0;
      release_cycle = cycle + 1;
    end
    cycle = cycle + 1;
  end

  // ==========================================================================
  // Drive
  // ==========================================================================

  always @(negedge core_clk) begin
    logic [31:0] draw;
    int          slot;
    bit          go;

    for (int c = 0; c < 8; c++) begin
      if (in_reset) begin
        credits[c] = 0;
      end else if (ing_credit[c] === 1'b1 && cycle >= release_cycle + 1 + sender_holdoff[c]) begin
        credits[c] = credits[c] + 1;
      end

      random_state = next_random(random_state);
      draw         = random_state;
      slot         = head[c] % DEPTH;
      go           = 1'b0;
      if (head[c] != tail[c] && enable[c] && cycle >= pause_until[c] && sent[0] >= lag_until[c]) begin
        if (queue_force[c][slot] && queue_row[c][slot] < 0)
          go = 1'b1;
        else if (queue_force[c][slot])
          go = !in_reset && cycle > release_cycle;
        else if (!in_reset && credits[c] > 0 && (draw % 100) < rate[c])
          go = 1'b1;
      end

      // Up to cycle 0 after the release, every contributor presents a
      // full row that the block must ignore.
      if (reset_junk && (in_reset || cycle <= release_cycle)) begin
        ing_valid[c]             = 1'b1;
        ing_group[3*c +: 3]      = 3'd0;
        ing_data[512*c +: 512]   = ~ing_data[512*c +: 512];
        flit_row[32*c +: 32]     = ROW_RESET;
      end else if (go) begin
        ing_valid[c]             = 1'b1;
        ing_group[3*c +: 3]      = queue_group[c][slot];
        ing_data[512*c +: 512]   = queue_data[c][slot];
        flit_row[32*c +: 32]     = queue_row[c][slot];
        // A forced flit that the block accepts still uses a slot.
        if (!queue_force[c][slot] || queue_row[c][slot] >= 0)
          credits[c] = credits[c] - 1;
        head[c] = head[c] + 1;
        sent[c] = sent[c] + 1;
      end else begin
        // Idle lanes carry changing junk, so that valid alone must gate them.
        ing_valid[c]             = 1'b0;
        ing_group[3*c +: 3]      = draw[2:0];
        ing_data[512*c +: 512]   = ~ing_data[512*c +: 512];
        flit_row[32*c +: 32]     = ROW_REFUSED;
      end
    end
  end

endmodule

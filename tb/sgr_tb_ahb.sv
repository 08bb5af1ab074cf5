// ============================================================================
// sgr_tb_ahb.sv
// AHB-Lite master for the register tests
// ============================================================================

`timescale 1ns/100fs

module sgr_tb_ahb
  import sgr_tb_pkg::*;
(
  input  logic        hclk,
  output logic        ahb_hsel,
  output logic [31:0] ahb_haddr,
  output logic [1:0]  ahb_htrans,
  output logic        ahb_hwrite,
  output logic [2:0]  ahb_hsize,
  output logic [2:0]  ahb_hburst,
  output logic [3:0]  ahb_hprot,
  output logic [31:0] ahb_hwdata,
  output logic        ahb_hready,
  input  logic        ahb_hreadyout,
  input  logic        ahb_hresp,
  input  logic [31:0] ahb_hrdata
);

  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ    = 2'b11;

  // ==========================================================================
  // Transfer list
  // ==========================================================================

  localparam int LIST = 64;

  logic [31:0] list_addr  [LIST];
  bit          list_write [LIST];
  logic [2:0]  list_size  [LIST];
  logic [31:0] list_wdata [LIST];
  logic [31:0] list_rdata [LIST];
  logic [1:0]  list_trans [LIST];
  bit          list_sel   [LIST];
  int          list_count;

  initial begin
    ahb_hsel   = 1'b0;
    ahb_haddr  = 32'd0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize  = 3'd2;
    ahb_hburst = 3'd0;
    ahb_hprot  = 4'b0011;
    ahb_hwdata = 32'd0;
    ahb_hready = 1'b1;
    list_count = 0;
  end

  function automatic void add(input logic [31:0] addr, input bit write, input logic [2:0] size,
                              input logic [31:0] wdata);
    list_addr[list_count]  = addr;
    list_write[list_count] = write;
    list_size[list_count]  = size;
    list_wdata[list_count] = wdata;
    list_rdata[list_count] = 32'd0;
    list_trans[list_count] = (list_count > 0) ? HTRANS_SEQ : HTRANS_NONSEQ;
    list_sel[list_count]   = 1'b1;
    list_count             = list_count + 1;
  endfunction

  // Cycle the slave must ignore
  function automatic void add_ignored(input logic [31:0] addr, input bit write,
                                      input logic [31:0] wdata, input bit selected);
    add(addr, write, 3'd2, wdata);
    list_trans[list_count-1] = selected ? HTRANS_IDLE : HTRANS_NONSEQ;
    list_sel[list_count-1]   = selected;
  endfunction

  // ==========================================================================
  // Pipelined run
  // ==========================================================================

  // Back-to-back list from the next falling edge, or from now
  task automatic run(input bit from_now = 1'b0);
    for (int step = 0; step <= list_count; step++) begin
      if (step > 0 || !from_now)
        @(negedge hclk);
      if (step > 0) begin
        if (ahb_hreadyout !== 1'b1)
          fail($sformatf("hreadyout %b in the data phase of transfer %0d", ahb_hreadyout, step-1));
        if (ahb_hresp !== 1'b0)
          fail($sformatf("hresp %b in the data phase of transfer %0d", ahb_hresp, step-1));
        if (!list_write[step-1])
          list_rdata[step-1] = ahb_hrdata;
        ahb_hwdata = list_write[step-1] ? list_wdata[step-1] : ~list_wdata[step-1];
      end
      if (step < list_count) begin
        ahb_hsel   = list_sel[step];
        ahb_haddr  = list_addr[step];
        ahb_htrans = list_trans[step];
        ahb_hwrite = list_write[step];
        ahb_hsize  = list_size[step];
        ahb_hburst = 3'd1;
      end else begin
        ahb_hsel   = 1'b0;
        ahb_htrans = HTRANS_IDLE;
        ahb_hwrite = 1'b0;
      end
    end
  endtask

  // ==========================================================================
  // Requests
  // ==========================================================================

  // One process runs every list, so that callers stay small.
  int requested = 0;
  int completed = 0;
  bit from_now  = 1'b0;

  initial begin
    forever begin
      wait (requested != completed);
      run(from_now);
      completed = completed + 1;
    end
  end

  task automatic go(input bit now = 1'b0);
    from_now  = now;
    requested = requested + 1;
    wait (completed == requested);
  endtask

  task automatic write(input logic [31:0] addr, input logic [31:0] data);
    list_count = 0;
    add(addr, 1'b1, 3'd2, data);
    go();
  endtask

  task automatic read(input logic [31:0] addr, output logic [31:0] data);
    list_count = 0;
    add(addr, 1'b0, 3'd2, 32'd0);
    go();
    data = list_rdata[0];
  endtask

endmodule

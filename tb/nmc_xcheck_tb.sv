// =============================================================================
// nmc_xcheck_tb.sv : four-state reset check of nmc_top
// =============================================================================
`timescale 1ns/1ps

module nmc_xcheck_tb;

  // ===========================================================================
  // Clocks and inputs
  // ===========================================================================
  logic           clk           = 1'b0;
  logic           ring_clk      = 1'b0;
  logic           rst_n         = 1'b0;
  logic           ring_rst_n    = 1'b0;
  logic [15:0]    req_valid     = 'x;
  logic [159:0]   req_node      = 'x;
  logic [63:0]    req_unit      = 'x;
  logic [15:0]    spill_valid   = 'x;
  logic [15:0]    spill_pop     = 'x;
  logic [511:0]   spill_wdata   = 'x;
  logic           fill_valid    = 'x;
  logic [9:0]     fill_node     = 'x;
  logic [511:0]   fill_data     = 'x;
  logic           ring_in_valid = 'x;
  logic [7:0]     ring_in_data  = 'x;
  logic           test_mode     = 'x;
  logic           scan_en       = 'x;
  logic [7:0]     scan_in       = 'x;

  logic [15:0]    req_ready;
  logic [3:0]     bc_valid;
  logic [39:0]    bc_node;
  logic [63:0]    bc_mask;
  logic [2047:0]  bc_data;
  logic [3:0]     bc_error;
  logic [15:0]    spill_ready;
  logic [15:0]    spill_rvalid;
  logic [511:0]   spill_rdata;
  logic [15:0]    spill_rerror;
  logic           fill_ready;
  logic           ring_out_valid;
  logic [7:0]     ring_out_data;
  logic [7:0]     scan_out;

  always #0.5 clk = ~clk;

  initial begin
    #3.37;
    forever #5.0 ring_clk = ~ring_clk;
  end

  nmc_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_node       (req_node),
    .req_unit       (req_unit),
    .bc_valid       (bc_valid),
    .bc_node        (bc_node),
    .bc_mask        (bc_mask),
    .bc_data        (bc_data),
    .bc_error       (bc_error),
    .spill_valid    (spill_valid),
    .spill_ready    (spill_ready),
    .spill_pop      (spill_pop),
    .spill_wdata    (spill_wdata),
    .spill_rvalid   (spill_rvalid),
    .spill_rdata    (spill_rdata),
    .spill_rerror   (spill_rerror),
    .fill_valid     (fill_valid),
    .fill_ready     (fill_ready),
    .fill_node      (fill_node),
    .fill_data      (fill_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .shift_clk_top  (1'b0),
    .shift_clk_b0   (1'b0),
    .shift_clk_b1   (1'b0),
    .shift_clk_b2   (1'b0),
    .shift_clk_b3   (1'b0)
  );

  // ===========================================================================
  // Checks
  // ===========================================================================
  // +leave_x=NAME keeps one input unknown after reset, to show that the
  // check can fail.
  string leave_x;
  bit    checking = 1'b0;
  int    errors   = 0;

  // Narrower outputs are zero-extended on the way in.
  task automatic report(string name, logic [15:0] value);
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 20) $display("ERROR @%0t: %s is unknown (%b)", $time, name, value);
    end
  endtask

  always @(posedge clk) if (checking) begin
    report("req_ready", req_ready);
    report("bc_valid", bc_valid);
    report("bc_error", bc_error);
    report("spill_ready", spill_ready);
    report("spill_rvalid", spill_rvalid);
    report("spill_rerror", spill_rerror);
    report("fill_ready", fill_ready);
  end

  always @(posedge ring_clk) if (checking) report("ring_out_valid", ring_out_valid);

  // ===========================================================================
  // Sequence
  // ===========================================================================
  initial begin
    if (!$value$plusargs("leave_x=%s", leave_x)) leave_x = "";

    // Reset with every input unknown
    repeat (12) @(negedge ring_clk);

    // Idle values, still in reset
    if (leave_x != "req_valid")     req_valid     = '0;
    if (leave_x != "spill_valid")   spill_valid   = '0;
    if (leave_x != "fill_valid")    fill_valid    = 1'b0;
    if (leave_x != "ring_in_valid") ring_in_valid = 1'b0;
    if (leave_x != "test_mode")     test_mode     = 1'b0;
    if (leave_x != "scan_en")       scan_en       = 1'b0;
    req_node     = '0;
    req_unit     = '0;
    spill_pop    = '0;
    spill_wdata  = '0;
    fill_node    = '0;
    fill_data    = '0;
    ring_in_data = '0;
    scan_in      = '0;
    repeat (10) @(negedge ring_clk);

    // Release, allow for the synchronizers, then watch
    ring_rst_n = 1'b1;
    rst_n      = 1'b1;
    repeat (2) @(negedge ring_clk);
    checking = 1'b1;
    repeat (40) @(negedge ring_clk);

    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
      $error("%0d unknown control outputs", errors);
    end
    $finish;
  end

endmodule

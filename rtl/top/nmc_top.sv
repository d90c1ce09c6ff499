// =============================================================================
// nmc_top.sv : node memory cluster top level
// =============================================================================
module nmc_top (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          ring_clk,
  input  logic          ring_rst_n,
  input  logic [15:0]   req_valid,
  output logic [15:0]   req_ready,
  input  logic [159:0]  req_node,
  input  logic [63:0]   req_unit,
  output logic [3:0]    bc_valid,
  output logic [39:0]   bc_node,
  output logic [63:0]   bc_mask,
  output logic [2047:0] bc_data,
  output logic [3:0]    bc_error,
  input  logic [15:0]   spill_valid,
  output logic [15:0]   spill_ready,
  input  logic [15:0]   spill_pop,
  input  logic [511:0]  spill_wdata,
  output logic [15:0]   spill_rvalid,
  output logic [511:0]  spill_rdata,
  output logic [15:0]   spill_rerror,
  input  logic          fill_valid,
  output logic          fill_ready,
  input  logic [9:0]    fill_node,
  input  logic [511:0]  fill_data,
  input  logic          ring_in_valid,
  input  logic [7:0]    ring_in_data,
  output logic          ring_out_valid,
  output logic [7:0]    ring_out_data,
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out,
  input  logic          shift_clk_top,
  input  logic          shift_clk_b0,
  input  logic          shift_clk_b1,
  input  logic          shift_clk_b2,
  input  logic          shift_clk_b3
);

  logic                 shift_select;
  logic                 clk_core;
  logic                 ring_clk_core;
  logic                 clk_rst_n;
  logic                 clk_por_n;
  logic                 ring_rst_n_sync;
  logic                 ring_por_n;

  logic [15:0]          mask;
  logic                 bist_request;
  logic                 port_open;
  logic                 bist_active;
  logic                 bist_enable;
  logic                 bist_write;
  logic [7:0]           bist_addr;
  logic [31:0]          bist_wdata;
  logic                 bist_clear;
  logic                 bist_busy;
  logic                 bist_done;
  logic                 bist_fail;
  logic [3:0]           bist_fail_mask;
  logic                 bank_start;
  logic [3:0]           bank_busy;
  logic                 drained;

  logic [3:0][3:0]      lane_valid;
  logic [3:0][39:0]     lane_node;
  logic [3:0][15:0]     lane_unit;
  logic [3:0][2:0]      lane_credit;
  logic                 request_idle;

  logic [3:0]           fill_bus_valid;
  logic [7:0]           fill_bus_addr;
  logic [511:0]         fill_bus_data;
  logic [3:0]           bank_fill_ready;
  logic                 fill_idle;

  logic [3:0][31:0]     spill_sram_rdata;
  logic [3:0]           spill_idle;

  logic [4:0]           ring_valid;
  logic [4:0][7:0]      ring_data;
  logic [4:0][7:0]      scan_chain;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  assign shift_select = test_mode & scan_en;

  nmc_clock_mux u_clk_mux (
    .clk_func     (clk),
    .clk_shift    (shift_clk_top),
    .select_shift (shift_select),
    .clk_out      (clk_core)
  );

  nmc_clock_mux u_ring_clk_mux (
    .clk_func     (ring_clk),
    .clk_shift    (shift_clk_top),
    .select_shift (shift_select),
    .clk_out      (ring_clk_core)
  );

  nmc_resets u_resets (
    .clk             (clk_core),
    .ring_clk        (ring_clk_core),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .clk_rst_n       (clk_rst_n),
    .clk_por_n       (clk_por_n),
    .ring_rst_n_sync (ring_rst_n_sync),
    .ring_por_n      (ring_por_n)
  );

  // ===========================================================================
  // Register ring node
  // ===========================================================================

  nmc_top_ring u_ring (
    .ring_clk       (ring_clk_core),
    .ring_rst_n     (ring_rst_n_sync),
    .ring_por_n     (ring_por_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_valid[4]),
    .ring_out_data  (ring_data[4]),
    .clk            (clk_core),
    .clk_rst_n      (clk_rst_n),
    .clk_por_n      (clk_por_n),
    .mask           (mask),
    .bist_request   (bist_request),
    .bist_busy      (bist_busy),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .bist_fail_mask (bist_fail_mask)
  );

  // ===========================================================================
  // Node requests
  // ===========================================================================

  nmc_top_request u_request (
    .clk         (clk_core),
    .rst_n       (clk_rst_n),
    .scan_en     (scan_en),
    .open        (port_open),
    .mask        (mask),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .req_node    (req_node),
    .req_unit    (req_unit),
    .lane_valid  (lane_valid),
    .lane_node   (lane_node),
    .lane_unit   (lane_unit),
    .lane_credit (lane_credit),
    .idle        (request_idle)
  );

  // ===========================================================================
  // Fills
  // ===========================================================================

  nmc_top_fill u_fill (
    .clk        (clk_core),
    .rst_n      (clk_rst_n),
    .scan_en    (scan_en),
    .open       (port_open),
    .mask       (mask),
    .fill_valid (fill_valid),
    .fill_ready (fill_ready),
    .fill_node  (fill_node),
    .fill_data  (fill_data),
    .bank_ready (bank_fill_ready),
    .bus_valid  (fill_bus_valid),
    .bus_addr   (fill_bus_addr),
    .bus_data   (fill_bus_data),
    .idle       (fill_idle)
  );

  // ===========================================================================
  // Spill stacks
  // ===========================================================================

  for (genvar sram = 0; sram < 4; sram++) begin : g_spill
    nmc_top_spill u_spill (
      .clk          (clk_core),
      .rst_n        (clk_rst_n),
      .scan_en      (scan_en),
      .open         (port_open),
      .clear        (bist_clear),
      .spill_valid  (spill_valid[4*sram +: 4]),
      .spill_ready  (spill_ready[4*sram +: 4]),
      .spill_pop    (spill_pop[4*sram +: 4]),
      .spill_wdata  (spill_wdata[128*sram +: 128]),
      .spill_rvalid (spill_rvalid[4*sram +: 4]),
      .spill_rdata  (spill_rdata[128*sram +: 128]),
      .spill_rerror (spill_rerror[4*sram +: 4]),
      .bist_active  (bist_active),
      .bist_enable  (bist_enable),
      .bist_write   (bist_write),
      .bist_addr    (bist_addr),
      .bist_wdata   (bist_wdata),
      .sram_rdata   (spill_sram_rdata[sram]),
      .idle         (spill_idle[sram])
    );
  end

  // ===========================================================================
  // Memory BIST
  // ===========================================================================

  // Drained only once every ready output is already low, so nothing can
  // enter at the edge that starts the BIST.
  assign drained = request_idle & fill_idle & (&spill_idle)
                 & ~|req_ready & ~fill_ready & ~|spill_ready;

  nmc_top_bist u_bist (
    .clk        (clk_core),
    .rst_n      (clk_rst_n),
    .request    (bist_request),
    .drained    (drained),
    .port_open  (port_open),
    .bank_busy  (bank_busy),
    .bank_start (bank_start),
    .active     (bist_active),
    .mem_enable (bist_enable),
    .mem_write  (bist_write),
    .mem_addr   (bist_addr),
    .mem_wdata  (bist_wdata),
    .sram_rdata (spill_sram_rdata),
    .clear      (bist_clear),
    .busy       (bist_busy),
    .done       (bist_done),
    .fail       (bist_fail),
    .fail_mask  (bist_fail_mask)
  );

  // ===========================================================================
  // Banks
  // ===========================================================================

  // Ring order: top node, bank 3, bank 2, bank 1, bank 0
  assign ring_out_valid = ring_valid[0];
  assign ring_out_data  = ring_data[0];

  // Scan order: bank 3, bank 2, bank 1, bank 0
  assign scan_chain[4] = scan_in;
  assign scan_out      = scan_chain[0];

  nmc_bank u_bank0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .bank_id        (2'd0),
    .lane_valid     (lane_valid[0]),
    .lane_node      (lane_node[0]),
    .lane_unit      (lane_unit[0]),
    .lane_credit    (lane_credit[0]),
    .bc_valid       (bc_valid[0]),
    .bc_node        (bc_node[9:0]),
    .bc_mask        (bc_mask[15:0]),
    .bc_data        (bc_data[511:0]),
    .bc_error       (bc_error[0]),
    .fill_valid     (fill_bus_valid[0]),
    .fill_ready     (bank_fill_ready[0]),
    .fill_addr      (fill_bus_addr),
    .fill_data      (fill_bus_data),
    .ring_in_valid  (ring_valid[1]),
    .ring_in_data   (ring_data[1]),
    .ring_out_valid (ring_valid[0]),
    .ring_out_data  (ring_data[0]),
    .bist_start     (bank_start),
    .bist_busy      (bank_busy[0]),
    .shift_clk      (shift_clk_b0),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[1]),
    .scan_out       (scan_chain[0])
  );

  nmc_bank u_bank1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .bank_id        (2'd1),
    .lane_valid     (lane_valid[1]),
    .lane_node      (lane_node[1]),
    .lane_unit      (lane_unit[1]),
    .lane_credit    (lane_credit[1]),
    .bc_valid       (bc_valid[1]),
    .bc_node        (bc_node[19:10]),
    .bc_mask        (bc_mask[31:16]),
    .bc_data        (bc_data[1023:512]),
    .bc_error       (bc_error[1]),
    .fill_valid     (fill_bus_valid[1]),
    .fill_ready     (bank_fill_ready[1]),
    .fill_addr      (fill_bus_addr),
    .fill_data      (fill_bus_data),
    .ring_in_valid  (ring_valid[2]),
    .ring_in_data   (ring_data[2]),
    .ring_out_valid (ring_valid[1]),
    .ring_out_data  (ring_data[1]),
    .bist_start     (bank_start),
    .bist_busy      (bank_busy[1]),
    .shift_clk      (shift_clk_b1),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[2]),
    .scan_out       (scan_chain[1])
  );

  nmc_bank u_bank2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .bank_id        (2'd2),
    .lane_valid     (lane_valid[2]),
    .lane_node      (lane_node[2]),
    .lane_unit      (lane_unit[2]),
    .lane_credit    (lane_credit[2]),
    .bc_valid       (bc_valid[2]),
    .bc_node        (bc_node[29:20]),
    .bc_mask        (bc_mask[47:32]),
    .bc_data        (bc_data[1535:1024]),
    .bc_error       (bc_error[2]),
    .fill_valid     (fill_bus_valid[2]),
    .fill_ready     (bank_fill_ready[2]),
    .fill_addr      (fill_bus_addr),
    .fill_data      (fill_bus_data),
    .ring_in_valid  (ring_valid[3]),
    .ring_in_data   (ring_data[3]),
    .ring_out_valid (ring_valid[2]),
    .ring_out_data  (ring_data[2]),
    .bist_start     (bank_start),
    .bist_busy      (bank_busy[2]),
    .shift_clk      (shift_clk_b2),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[3]),
    .scan_out       (scan_chain[2])
  );

  nmc_bank u_bank3 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .bank_id        (2'd3),
    .lane_valid     (lane_valid[3]),
    .lane_node      (lane_node[3]),
    .lane_unit      (lane_unit[3]),
    .lane_credit    (lane_credit[3]),
    .bc_valid       (bc_valid[3]),
    .bc_node        (bc_node[39:30]),
    .bc_mask        (bc_mask[63:48]),
    .bc_data        (bc_data[2047:1536]),
    .bc_error       (bc_error[3]),
    .fill_valid     (fill_bus_valid[3]),
    .fill_ready     (bank_fill_ready[3]),
    .fill_addr      (fill_bus_addr),
    .fill_data      (fill_bus_data),
    .ring_in_valid  (ring_valid[4]),
    .ring_in_data   (ring_data[4]),
    .ring_out_valid (ring_valid[3]),
    .ring_out_data  (ring_data[3]),
    .bist_start     (bank_start),
    .bist_busy      (bank_busy[3]),
    .shift_clk      (shift_clk_b3),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[4]),
    .scan_out       (scan_chain[3])
  );

endmodule

// =============================================================================
// nmc_bank.sv : node memory bank partition
// =============================================================================
module nmc_bank
  import nmc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       ring_clk,
  input  logic                       ring_rst_n,
  input  logic [1:0]                 bank_id,

  input  logic [LANES-1:0]           lane_valid,
  input  logic [LANES*NODE_BITS-1:0] lane_node,
  input  logic [LANES*UNIT_BITS-1:0] lane_unit,
  output logic [2:0]                 lane_credit,

  output logic                       bc_valid,
  output logic [NODE_BITS-1:0]       bc_node,
  output logic [UNITS-1:0]           bc_mask,
  output logic [LINE_BITS-1:0]       bc_data,
  output logic                       bc_error,

  input  logic                       fill_valid,
  output logic                       fill_ready,
  input  logic [ADDR_BITS-1:0]       fill_addr,
  input  logic [LINE_BITS-1:0]       fill_data,

  input  logic                       ring_in_valid,
  input  logic [RING_BITS-1:0]       ring_in_data,
  output logic                       ring_out_valid,
  output logic [RING_BITS-1:0]       ring_out_data,

  input  logic                       bist_start,
  output logic                       bist_busy,

  input  logic                       shift_clk,
  input  logic                       test_mode,
  input  logic                       scan_en,
  input  logic [SCAN_CHAINS-1:0]     scan_in,
  output logic [SCAN_CHAINS-1:0]     scan_out
);

  localparam int STORED_BITS = LINE_BITS + WORDS * CHECK_BITS;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  logic select_shift;
  logic clk_core;
  logic ring_clk_core;
  logic clk_rst_n;
  logic clk_por_n;
  logic ring_rst_n_sync;
  logic ring_por_n;

  assign select_shift = test_mode & scan_en;

  nmc_clock_mux u_clk_mux (
    .clk_func     (clk),
    .clk_shift    (shift_clk),
    .select_shift (select_shift),
    .clk_out      (clk_core)
  );

  nmc_clock_mux u_ring_clk_mux (
    .clk_func     (ring_clk),
    .clk_shift    (shift_clk),
    .select_shift (select_shift),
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

  // ---------------------------------------------------------------------------
  // Scan chain ends
  // ---------------------------------------------------------------------------

  // Each chain is stitched in front of its latch after placement
  for (genvar chain = 0; chain < SCAN_CHAINS; chain++) begin : g_lockup
    nmc_lockup_latch u_lockup (
      .clk (clk_core),
      .d   (scan_in[chain]),
      .q   (scan_out[chain])
    );
  end

  // ---------------------------------------------------------------------------
  // Fill
  // ---------------------------------------------------------------------------

  logic [1:0]             err_inject;
  logic                   fill_pending;
  logic [ADDR_BITS-1:0]   fill_addr_q;
  logic [STORED_BITS-1:0] fill_word;

  nmc_bank_fill u_fill (
    .clk          (clk_core),
    .rst_n        (clk_rst_n),
    .scan_en      (scan_en),
    .bist_start   (bist_start),
    .bist_busy    (bist_busy),
    .fill_valid   (fill_valid),
    .fill_ready   (fill_ready),
    .fill_addr    (fill_addr),
    .fill_data    (fill_data),
    .err_inject   (err_inject),
    .fill_pending (fill_pending),
    .fill_addr_q  (fill_addr_q),
    .fill_word    (fill_word)
  );

  // ---------------------------------------------------------------------------
  // Pending table
  // ---------------------------------------------------------------------------

  logic                 read_request;
  logic [ADDR_BITS-1:0] read_addr;
  logic                 sram_valid;
  logic                 raw_valid;

  nmc_bank_table u_table (
    .clk          (clk_core),
    .rst_n        (clk_rst_n),
    .scan_en      (scan_en),
    .lane_valid   (lane_valid),
    .lane_node    (lane_node),
    .lane_unit    (lane_unit),
    .lane_credit  (lane_credit),
    .fill_accept  (fill_valid & fill_ready),
    .fill_addr    (fill_addr),
    .fill_pending (fill_pending),
    .read_enable  (~bist_busy),
    .read_request (read_request),
    .read_addr    (read_addr),
    .sram_valid   (sram_valid),
    .raw_valid    (raw_valid),
    .bc_valid     (bc_valid),
    .bc_node      (bc_node),
    .bc_mask      (bc_mask)
  );

  // ---------------------------------------------------------------------------
  // BIST
  // ---------------------------------------------------------------------------

  logic                         bist_done;
  logic [4:0]                   bist_fail;
  logic                         mem_enable;
  logic                         mem_write;
  logic [ADDR_BITS-1:0]         mem_addr;
  logic [STORED_BITS-1:0]       mem_wdata;
  logic [3:0][2*WORD_BITS-1:0]  data_rdata;
  logic [WORDS*CHECK_BITS-1:0]  check_rdata;

  nmc_bank_bist u_bist (
    .clk         (clk_core),
    .rst_n       (clk_rst_n),
    .bist_start  (bist_start),
    .bist_busy   (bist_busy),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail),
    .mem_enable  (mem_enable),
    .mem_write   (mem_write),
    .mem_addr    (mem_addr),
    .mem_wdata   (mem_wdata),
    .data_rdata  (data_rdata),
    .check_rdata (check_rdata)
  );

  // ---------------------------------------------------------------------------
  // SRAMs and decode
  // ---------------------------------------------------------------------------

  logic [LINE_BITS-1:0]             raw_data;
  logic [WORDS-1:0][CHECK_BITS-1:0] raw_syndrome;
  logic                             corrected_event;
  logic                             uncorrectable_event;

  nmc_bank_array u_array (
    .clk          (clk_core),
    .rst_n        (clk_rst_n),
    .scan_en      (scan_en),
    .fill_pending (fill_pending),
    .fill_addr    (fill_addr_q),
    .fill_word    (fill_word),
    .read_request (read_request),
    .read_addr    (read_addr),
    .bist_busy    (bist_busy),
    .mem_enable   (mem_enable),
    .mem_write    (mem_write),
    .mem_addr     (mem_addr),
    .mem_wdata    (mem_wdata),
    .sram_valid   (sram_valid),
    .data_rdata   (data_rdata),
    .check_rdata  (check_rdata),
    .raw_data     (raw_data),
    .raw_syndrome (raw_syndrome)
  );

  nmc_bank_correct u_correct (
    .clk                 (clk_core),
    .rst_n               (clk_rst_n),
    .scan_en             (scan_en),
    .raw_valid           (raw_valid),
    .raw_data            (raw_data),
    .raw_syndrome        (raw_syndrome),
    .bc_data             (bc_data),
    .bc_error            (bc_error),
    .corrected_event     (corrected_event),
    .uncorrectable_event (uncorrectable_event)
  );

  // ---------------------------------------------------------------------------
  // Register ring
  // ---------------------------------------------------------------------------

  nmc_bank_registers u_registers (
    .ring_clk            (ring_clk_core),
    .ring_rst_n          (ring_rst_n_sync),
    .ring_por_n          (ring_por_n),
    .clk                 (clk_core),
    .clk_rst_n           (clk_rst_n),
    .clk_por_n           (clk_por_n),
    .bank_id             (bank_id),
    .ring_in_valid       (ring_in_valid),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_data       (ring_out_data),
    .corrected_event     (corrected_event),
    .uncorrectable_event (uncorrectable_event),
    .bist_busy           (bist_busy),
    .bist_done           (bist_done),
    .bist_fail           (bist_fail),
    .err_inject          (err_inject)
  );

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // Held off by the reset port as well, because the synchronized reset is
  // unknown for two edges after power-up.
  logic checks_off;

  assign checks_off = (rst_n !== 1'b1) || (clk_rst_n !== 1'b1);

  // The free entries outside the slots cover every lane of the cycle
  lane_pick_covered : assert property (@(posedge clk_core) disable iff (checks_off)
    $countones(u_table.available) >= $countones(u_table.valid_q));

  allocate_into_free : assert property (@(posedge clk_core) disable iff (checks_off)
    (u_table.allocate_entry & (u_table.waiting | u_table.issued | u_table.closed)) == '0);

endmodule

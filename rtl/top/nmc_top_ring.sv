// =============================================================================
// nmc_top_ring.sv : ring node 0 and its registers
// =============================================================================
module nmc_top_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_por_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  input  logic        clk,
  input  logic        clk_rst_n,
  input  logic        clk_por_n,
  output logic [15:0] mask,
  output logic        bist_request,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic [3:0]  bist_fail_mask
);

  // Register numbers
  localparam logic [3:0] REG_ID        = 4'h0;
  localparam logic [3:0] REG_HASH_MASK = 4'h1;
  localparam logic [3:0] REG_BIST_CTRL = 4'h2;
  localparam logic [3:0] REG_STATUS    = 4'h3;

  logic        reg_write;
  logic [3:0]  reg_addr;
  logic [15:0] reg_wdata;
  logic [15:0] reg_rdata;

  logic [15:0] ring_mask_q;
  logic        send;
  logic [16:0] send_data;
  logic        pending;
  logic        recv_valid;
  logic [16:0] recv_data;
  logic        unused_answer_valid;
  logic        unused_answer_data;

  logic        busy_sync;
  logic        done_sync;
  logic        fail_sync;
  logic [3:0]  fail_mask_sync;

  // ===========================================================================
  // Ring side
  // ===========================================================================

  nmc_ring_node u_node (
    .ring_clk  (ring_clk),
    .ring_rst_n (ring_rst_n),
    .node_id   (3'd0),
    .in_valid  (ring_in_valid),
    .in_data   (ring_in_data),
    .out_valid (ring_out_valid),
    .out_data  (ring_out_data),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata)
  );

  // Every write to HASH_MASK or BIST_CTRL starts a transfer that carries
  // both masks, so the clk copy always follows the ring copy.
  assign send = reg_write & ~pending & ((reg_addr == REG_HASH_MASK) | (reg_addr == REG_BIST_CTRL));

  assign send_data = (reg_addr == REG_HASH_MASK) ? {1'b0, reg_wdata} : {reg_wdata[0], ring_mask_q};

  // Ring copy of the masks, kept across a ring reset alone
  always_ff @(posedge ring_clk) begin
    if (!ring_por_n) begin
      ring_mask_q <= '0;
    end else if (ring_rst_n && send && reg_addr == REG_HASH_MASK) begin
      ring_mask_q <= reg_wdata;
    end
  end

  // Read values
  always_comb begin
    case (reg_addr)
      REG_ID:        reg_rdata = 16'h4E00;
      REG_HASH_MASK: reg_rdata = ring_mask_q;
      REG_STATUS:    reg_rdata = {8'h00, fail_mask_sync & {4{done_sync}}, fail_sync & done_sync,
                                  done_sync, busy_sync, pending};
      default:       reg_rdata = 16'h0000;
    endcase
  end

  // ===========================================================================
  // Crossing to clk
  // ===========================================================================

  nmc_cdc_command #(
    .WIDTH        (17),
    .ANSWER_WIDTH (1)
  ) u_command (
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_por_n   (ring_por_n),
    .send         (send),
    .send_data    (send_data),
    .busy         (pending),
    .answer_valid (unused_answer_valid),
    .answer_data  (unused_answer_data),
    .clk          (clk),
    .clk_rst_n    (clk_rst_n),
    .clk_por_n    (clk_por_n),
    .recv_valid   (recv_valid),
    .recv_data    (recv_data),
    .answer_in    (1'b0)
  );

  // Working copy of the masks, kept across a clk reset alone
  always_ff @(posedge clk) begin
    if (!clk_por_n) begin
      mask <= '0;
    end else if (recv_valid) begin
      mask <= recv_data[15:0];
    end
  end

  assign bist_request = recv_valid & recv_data[16];

  // ===========================================================================
  // BIST status to ring_clk
  // ===========================================================================

  nmc_sync u_busy_sync (
    .clk     (ring_clk),
    .d_async (bist_busy),
    .q       (busy_sync)
  );

  nmc_sync u_done_sync (
    .clk     (ring_clk),
    .d_async (bist_done),
    .q       (done_sync)
  );

  nmc_sync u_fail_sync (
    .clk     (ring_clk),
    .d_async (bist_fail),
    .q       (fail_sync)
  );

  for (genvar sram = 0; sram < 4; sram++) begin : g_fail_mask_sync
    nmc_sync u_sync (
      .clk     (ring_clk),
      .d_async (bist_fail_mask[sram]),
      .q       (fail_mask_sync[sram])
    );
  end

endmodule

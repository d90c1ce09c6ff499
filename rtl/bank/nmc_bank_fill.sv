// =============================================================================
// nmc_bank_fill.sv : fill register and SEC-DED encoder
// =============================================================================
module nmc_bank_fill
  import nmc_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic                                  bist_start,
  input  logic                                  bist_busy,

  input  logic                                  fill_valid,
  output logic                                  fill_ready,
  input  logic [ADDR_BITS-1:0]                  fill_addr,
  input  logic [LINE_BITS-1:0]                  fill_data,

  input  logic [1:0]                            err_inject,
  output logic                                  fill_pending,
  output logic [ADDR_BITS-1:0]                  fill_addr_q,
  output logic [LINE_BITS+WORDS*CHECK_BITS-1:0] fill_word
);

  logic                 data_clk;
  logic [LINE_BITS-1:0] data_q;

  // ---------------------------------------------------------------------------
  // North register (edge B1)
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_ready   <= 1'b0;
      fill_pending <= 1'b0;
    end else begin
      fill_ready   <= ~bist_start & ~bist_busy;
      fill_pending <= fill_valid & fill_ready;
    end
  end

  nmc_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (fill_valid),
    .scan_en   (scan_en),
    .clk_gated (data_clk)
  );

  always_ff @(posedge data_clk) begin
    fill_addr_q <= fill_addr;
    data_q      <= fill_data;
  end

  // ---------------------------------------------------------------------------
  // Encode
  // ---------------------------------------------------------------------------

  logic [WORDS-1:0][CHECK_BITS-1:0] check;
  logic [LINE_BITS-1:0]             stored;

  for (genvar word = 0; word < WORDS; word++) begin : g_encode
    nmc_ecc_encode u_encode (
      .data  (data_q[word*WORD_BITS +: WORD_BITS]),
      .check (check[word])
    );
  end

  // Injected errors flip data bits after the check bits are formed
  always_comb begin
    stored      = data_q;
    stored[1:0] = data_q[1:0] ^ err_inject;
  end

  assign fill_word = {check, stored};

endmodule

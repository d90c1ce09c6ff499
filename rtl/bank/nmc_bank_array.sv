// =============================================================================
// nmc_bank_array.sv : SRAM input register, node SRAMs and syndromes
// =============================================================================
module nmc_bank_array
  import nmc_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  input  logic                                  fill_pending,
  input  logic [ADDR_BITS-1:0]                  fill_addr,
  input  logic [LINE_BITS+WORDS*CHECK_BITS-1:0] fill_word,
  input  logic                                  read_request,
  input  logic [ADDR_BITS-1:0]                  read_addr,

  input  logic                                  bist_busy,
  input  logic                                  mem_enable,
  input  logic                                  mem_write,
  input  logic [ADDR_BITS-1:0]                  mem_addr,
  input  logic [LINE_BITS+WORDS*CHECK_BITS-1:0] mem_wdata,

  input  logic                                  sram_valid,
  output logic [3:0][2*WORD_BITS-1:0]           data_rdata,
  output logic [WORDS*CHECK_BITS-1:0]           check_rdata,
  output logic [LINE_BITS-1:0]                  raw_data,
  output logic [WORDS-1:0][CHECK_BITS-1:0]      raw_syndrome
);

  localparam int STORED_BITS = LINE_BITS + WORDS * CHECK_BITS;

  // ---------------------------------------------------------------------------
  // SRAM input register (edge 5)
  // ---------------------------------------------------------------------------

  logic                   sram_enable;
  logic                   sram_write;
  logic [ADDR_BITS-1:0]   sram_addr;
  logic [STORED_BITS-1:0] sram_wdata;
  logic                   wdata_clk;

  // BIST first, then a fill write, then a read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_enable <= 1'b0;
      sram_write  <= 1'b0;
    end else if (bist_busy) begin
      sram_enable <= mem_enable;
      sram_write  <= mem_write;
    end else begin
      sram_enable <= fill_pending | read_request;
      sram_write  <= fill_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (bist_busy) begin
      sram_addr <= mem_addr;
    end else if (fill_pending) begin
      sram_addr <= fill_addr;
    end else begin
      sram_addr <= read_addr;
    end
  end

  nmc_clock_gate u_wdata_gate (
    .clk       (clk),
    .enable    (fill_pending | bist_busy),
    .scan_en   (scan_en),
    .clk_gated (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    if (bist_busy) begin
      sram_wdata <= mem_wdata;
    end else begin
      sram_wdata <= fill_word;
    end
  end

  // ---------------------------------------------------------------------------
  // SRAMs (edge 6)
  // ---------------------------------------------------------------------------

  for (genvar sram = 0; sram < 4; sram++) begin : g_data
    nmc_sram_256x128 u_sram (
      .clk    (clk),
      .enable (sram_enable),
      .write  (sram_write),
      .addr   (sram_addr),
      .wdata  (sram_wdata[sram*2*WORD_BITS +: 2*WORD_BITS]),
      .rdata  (data_rdata[sram])
    );
  end

  nmc_sram_256x64 u_check (
    .clk    (clk),
    .enable (sram_enable),
    .write  (sram_write),
    .addr   (sram_addr),
    .wdata  (sram_wdata[LINE_BITS +: WORDS*CHECK_BITS]),
    .rdata  (check_rdata)
  );

  // ---------------------------------------------------------------------------
  // Raw data and syndromes (edge 7)
  // ---------------------------------------------------------------------------

  logic [LINE_BITS-1:0]             read_data;
  logic [WORDS-1:0][CHECK_BITS-1:0] syndrome;
  logic                             raw_clk;

  assign read_data = data_rdata;

  for (genvar word = 0; word < WORDS; word++) begin : g_syndrome
    nmc_ecc_syndrome u_syndrome (
      .data     (read_data[word*WORD_BITS +: WORD_BITS]),
      .check    (check_rdata[word*CHECK_BITS +: CHECK_BITS]),
      .syndrome (syndrome[word])
    );
  end

  nmc_clock_gate u_raw_gate (
    .clk       (clk),
    .enable    (sram_valid),
    .scan_en   (scan_en),
    .clk_gated (raw_clk)
  );

  always_ff @(posedge raw_clk) begin
    raw_data     <= read_data;
    raw_syndrome <= syndrome;
  end

endmodule

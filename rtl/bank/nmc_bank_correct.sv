// =============================================================================
// nmc_bank_correct.sv : SEC-DED correction and broadcast data
// =============================================================================
module nmc_bank_correct
  import nmc_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  input  logic                             raw_valid,
  input  logic [LINE_BITS-1:0]             raw_data,
  input  logic [WORDS-1:0][CHECK_BITS-1:0] raw_syndrome,

  output logic [LINE_BITS-1:0]             bc_data,
  output logic                             bc_error,
  output logic                             corrected_event,
  output logic                             uncorrectable_event
);

  logic [LINE_BITS-1:0] corrected;
  logic [WORDS-1:0]     single_error;
  logic [WORDS-1:0]     double_error;
  logic                 data_clk;

  // An uncorrectable word has no column hit, so it passes through raw
  for (genvar word = 0; word < WORDS; word++) begin : g_correct
    nmc_ecc_correct u_correct (
      .data         (raw_data[word*WORD_BITS +: WORD_BITS]),
      .syndrome     (raw_syndrome[word]),
      .corrected    (corrected[word*WORD_BITS +: WORD_BITS]),
      .single_error (single_error[word]),
      .double_error (double_error[word])
    );
  end

  // ---------------------------------------------------------------------------
  // Broadcast register (edge 8)
  // ---------------------------------------------------------------------------

  nmc_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (raw_valid),
    .scan_en   (scan_en),
    .clk_gated (data_clk)
  );

  always_ff @(posedge data_clk) begin
    bc_data <= corrected;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc_error        <= 1'b0;
      corrected_event <= 1'b0;
    end else begin
      bc_error        <= raw_valid & (|double_error);
      corrected_event <= raw_valid & (|single_error) & ~(|double_error);
    end
  end

  assign uncorrectable_event = bc_error;

endmodule

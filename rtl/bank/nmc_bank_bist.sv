// =============================================================================
// nmc_bank_bist.sv : March test of the five bank SRAMs
// =============================================================================
module nmc_bank_bist
  import nmc_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  bist_start,
  output logic                                  bist_busy,
  output logic                                  bist_done,
  output logic [4:0]                            bist_fail,

  output logic                                  mem_enable,
  output logic                                  mem_write,
  output logic [ADDR_BITS-1:0]                  mem_addr,
  output logic [LINE_BITS+WORDS*CHECK_BITS-1:0] mem_wdata,

  input  logic [3:0][2*WORD_BITS-1:0]           data_rdata,
  input  logic [WORDS*CHECK_BITS-1:0]           check_rdata
);

  localparam int DATA_WIDTH  = 2 * WORD_BITS;
  localparam int CHECK_WIDTH = WORDS * CHECK_BITS;

  logic       mem_value;
  logic       mem_checker;
  logic       check_valid;
  logic       check_value;
  logic       check_checker;
  logic [7:0] check_addr;

  // Reads are compared at the SRAM outputs, two edges after the engine's
  // access register: one for the SRAM input register and one for the read.
  nmc_march #(
    .READ_LATENCY (2)
  ) u_march (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (bist_start),
    .busy          (bist_busy),
    .done          (bist_done),
    .mem_enable    (mem_enable),
    .mem_write     (mem_write),
    .mem_addr      (mem_addr),
    .mem_value     (mem_value),
    .mem_checker   (mem_checker),
    .check_valid   (check_valid),
    .check_value   (check_value),
    .check_checker (check_checker),
    .check_addr    (check_addr)
  );

  // ---------------------------------------------------------------------------
  // Write patterns
  // ---------------------------------------------------------------------------

  logic [DATA_WIDTH-1:0]  data_pattern;
  logic [CHECK_WIDTH-1:0] check_pattern;

  nmc_march_pattern #(
    .WIDTH (DATA_WIDTH)
  ) u_data_pattern (
    .value        (mem_value),
    .checkerboard (mem_checker),
    .addr         (mem_addr),
    .data         (data_pattern)
  );

  nmc_march_pattern #(
    .WIDTH (CHECK_WIDTH)
  ) u_check_pattern (
    .value        (mem_value),
    .checkerboard (mem_checker),
    .addr         (mem_addr),
    .data         (check_pattern)
  );

  assign mem_wdata = {check_pattern, {4{data_pattern}}};

  // ---------------------------------------------------------------------------
  // Read compare
  // ---------------------------------------------------------------------------

  for (genvar sram = 0; sram < 4; sram++) begin : g_data_check
    nmc_march_check #(
      .WIDTH (DATA_WIDTH)
    ) u_check (
      .clk           (clk),
      .rst_n         (rst_n),
      .start         (bist_start),
      .check_valid   (check_valid),
      .check_value   (check_value),
      .check_checker (check_checker),
      .check_addr    (check_addr),
      .rdata         (data_rdata[sram]),
      .fail          (bist_fail[sram])
    );
  end

  // Check bits are tested raw, outside the code
  nmc_march_check #(
    .WIDTH (CHECK_WIDTH)
  ) u_check_bits (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (bist_start),
    .check_valid   (check_valid),
    .check_value   (check_value),
    .check_checker (check_checker),
    .check_addr    (check_addr),
    .rdata         (check_rdata),
    .fail          (bist_fail[4])
  );

endmodule

// =============================================================================
// nmc_ecc_correct.sv : Hsiao (72,64) single-error correction
// =============================================================================
module nmc_ecc_correct (
  input  logic [63:0] data,
  input  logic [7:0]  syndrome,
  output logic [63:0] corrected,
  output logic        single_error,
  output logic        double_error
);

  logic [63:0] data_hit;
  logic [7:0]  check_hit;

  // Column match
  always_comb begin
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      data_hit[bit_index] = (syndrome == nmc_ecc_pkg::COLUMNS[bit_index]);
    end
    for (int row = 0; row < 8; row++) begin
      check_hit[row] = (syndrome == 8'(1 << row));
    end
  end

  // Flip and classify
  assign corrected = data ^ data_hit;

  assign single_error = (|data_hit) | (|check_hit);

  // An odd syndrome that matches no column is also uncorrectable.
  assign double_error = (|syndrome) & ~single_error;

endmodule

// =============================================================================
// nmc_ecc_encode.sv : Hsiao (72,64) check bit encoder
// =============================================================================
module nmc_ecc_encode (
  input  logic [63:0] data,
  output logic [7:0]  check
);

  logic [7:0][63:0] row_mask;

  // Row masks from the columns
  always_comb begin
    for (int row = 0; row < 8; row++) begin
      for (int bit_index = 0; bit_index < 64; bit_index++) begin
        row_mask[row][bit_index] = nmc_ecc_pkg::COLUMNS[bit_index][row];
      end
    end
  end

  // Parity trees
  always_comb begin
    for (int row = 0; row < 8; row++) begin
      check[row] = ^(data & row_mask[row]);
    end
  end

endmodule

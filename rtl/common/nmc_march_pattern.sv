// =============================================================================
// nmc_march_pattern.sv : March test word for one address
// =============================================================================
module nmc_march_pattern #(
  parameter int WIDTH = 32
) (
  input  logic             value,
  input  logic             checkerboard,
  input  logic [7:0]       addr,
  output logic [WIDTH-1:0] data
);

  // Checkerboard alternates by column and by row
  always_comb begin
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      data[bit_index] = value ^ (checkerboard & (bit_index[0] ^ addr[0]));
    end
  end

endmodule

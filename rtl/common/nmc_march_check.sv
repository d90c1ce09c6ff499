// =============================================================================
// nmc_march_check.sv : March read compare with sticky fail
// =============================================================================
module nmc_march_check #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic             check_valid,
  input  logic             check_value,
  input  logic             check_checker,
  input  logic [7:0]       check_addr,
  input  logic [WIDTH-1:0] rdata,
  output logic             fail
);

  localparam int GROUPS = (WIDTH + 7) / 8;

  logic [WIDTH-1:0]  expected;
  logic [WIDTH-1:0]  difference;
  logic [GROUPS-1:0] group_fail;
  logic [GROUPS-1:0] group_fail_q;

  nmc_march_pattern #(
    .WIDTH (WIDTH)
  ) u_pattern (
    .value        (check_value),
    .checkerboard (check_checker),
    .addr         (check_addr),
    .data         (expected)
  );

  assign difference = rdata ^ expected;

  // Byte compare
  always_comb begin
    group_fail = '0;
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      group_fail[bit_index / 8] = group_fail[bit_index / 8] | difference[bit_index];
    end
  end

  // The compare is split over two edges to keep the SRAM output path short.
  // The engine holds busy until both have passed.
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      group_fail_q <= '0;
    end else begin
      group_fail_q <= check_valid ? group_fail : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      fail <= 1'b0;
    end else if (|group_fail_q) begin
      fail <= 1'b1;
    end
  end

endmodule

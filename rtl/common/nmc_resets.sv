// =============================================================================
// nmc_resets.sv : reset synchronizers and power-up resets of a level
// =============================================================================
module nmc_resets (
  input  logic clk,
  input  logic ring_clk,
  input  logic rst_n,
  input  logic ring_rst_n,
  output logic clk_rst_n,
  output logic clk_por_n,
  output logic ring_rst_n_sync,
  output logic ring_por_n
);

  logic ring_rst_n_clk;
  logic rst_n_ring;

  // Own domain
  nmc_reset_sync u_clk_rst (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst_n_sync  (clk_rst_n)
  );

  nmc_reset_sync u_ring_rst (
    .clk         (ring_clk),
    .rst_n_async (ring_rst_n),
    .rst_n_sync  (ring_rst_n_sync)
  );

  // Other domain
  nmc_reset_sync u_ring_rst_clk (
    .clk         (clk),
    .rst_n_async (ring_rst_n),
    .rst_n_sync  (ring_rst_n_clk)
  );

  nmc_reset_sync u_rst_ring (
    .clk         (ring_clk),
    .rst_n_async (rst_n),
    .rst_n_sync  (rst_n_ring)
  );

  // Both in reset
  // Kept combinational so that a power-up reset is never asserted while the
  // own-domain reset is released, which the crossing logic relies on.
  assign clk_por_n  = clk_rst_n | ring_rst_n_clk;
  assign ring_por_n = ring_rst_n_sync | rst_n_ring;

endmodule

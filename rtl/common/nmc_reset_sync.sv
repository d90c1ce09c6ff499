// =============================================================================
// nmc_reset_sync.sv : two-stage reset synchronizer, active low
// =============================================================================
module nmc_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_n_sync
);

  logic stage1;
  logic stage2;

  // No scan flop of the kit has an asynchronous reset, so the reset is
  // sampled like any other asynchronous input and released two edges later.
  always_ff @(posedge clk) begin
    stage1 <= rst_n_async;
    stage2 <= stage1;
  end

  assign rst_n_sync = stage2;

endmodule

// =============================================================================
// nmc_sync.sv : two-flop synchronizer for one level signal
// =============================================================================
module nmc_sync (
  input  logic clk,
  input  logic d_async,
  output logic q
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= d_async;
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule

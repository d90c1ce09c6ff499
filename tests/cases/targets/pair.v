// =============================================================================
// pair.v : two balanced partitions in a row
// =============================================================================

module pair (clk, d, q);
  input  clk;
  input  d;
  output q;

  wire middle;

  balanced u_bank0 (.clk(clk), .d(d), .q(middle));
  balanced u_bank1 (.clk(clk), .d(middle), .q(q));
endmodule

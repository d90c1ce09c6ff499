// =============================================================================
// balanced.v : two flops on one clock buffer
// =============================================================================

module balanced (clk, d, q);
  input  clk;
  input  d;
  output q;

  wire c1;
  wire q0;

  BUFx2_ASAP7_75t_R u_buffer (.A(clk), .Y(c1));

  DFFHQNx1_ASAP7_75t_R u_first (.CLK(c1), .D(d), .QN(q0));
  DFFHQNx1_ASAP7_75t_R u_second (.CLK(c1), .D(q0), .QN(q));
endmodule

// =============================================================================
// chain.v : two flops, the second clocked behind twelve buffers
// =============================================================================

module chain (clk, d, q);
  input  clk;
  input  d;
  output q;

  wire c1, c2, c3, c4, c5, c6, c7, c8, c9, c10, c11, c12;
  wire q0;

  BUFx2_ASAP7_75t_R u_delay1 (.A(clk), .Y(c1));
  BUFx2_ASAP7_75t_R u_delay2 (.A(c1), .Y(c2));
  BUFx2_ASAP7_75t_R u_delay3 (.A(c2), .Y(c3));
  BUFx2_ASAP7_75t_R u_delay4 (.A(c3), .Y(c4));
  BUFx2_ASAP7_75t_R u_delay5 (.A(c4), .Y(c5));
  BUFx2_ASAP7_75t_R u_delay6 (.A(c5), .Y(c6));
  BUFx2_ASAP7_75t_R u_delay7 (.A(c6), .Y(c7));
  BUFx2_ASAP7_75t_R u_delay8 (.A(c7), .Y(c8));
  BUFx2_ASAP7_75t_R u_delay9 (.A(c8), .Y(c9));
  BUFx2_ASAP7_75t_R u_delay10 (.A(c9), .Y(c10));
  BUFx2_ASAP7_75t_R u_delay11 (.A(c10), .Y(c11));
  BUFx2_ASAP7_75t_R u_delay12 (.A(c11), .Y(c12));

  DFFHQNx1_ASAP7_75t_R u_early (.CLK(clk), .D(d), .QN(q0));
  DFFHQNx1_ASAP7_75t_R u_late (.CLK(c12), .D(q0), .QN(q));
endmodule

// =============================================================================
// nmc_clock_mux.sv : functional or shift clock select
// =============================================================================
module nmc_clock_mux (
  input  logic clk_func,
  input  logic clk_shift,
  input  logic select_shift,
  output logic clk_out
);

  logic select_func;

  // The select changes only while both clocks are stopped low, so a plain
  // AND-OR cell serves and no glitch filter is needed.
  INVx2_ASAP7_75t_R u_select_inv (
    .A  (select_shift),
    .Y  (select_func)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk_func),
    .A2 (select_func),
    .B1 (clk_shift),
    .B2 (select_shift),
    .Y  (clk_out)
  );

endmodule

// Clock test mux

module raim_clk_test_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk_out
);

  logic func_select;

  assign func_select = ~test_mode;

  // test_mode is static, so the plain AND-OR form cannot glitch
  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk_func),
    .A2 (func_select),
    .B1 (clk_test),
    .B2 (test_mode),
    .Y  (clk_out)
  );

endmodule

// =============================================================================
// clock_mux.sv
// Clock multiplexer from kit NAND cells
// =============================================================================

module clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select_test,
  output logic clk_out
);

  logic select_func;
  logic func_n;
  logic test_n;

  // NAND pair in place of a mux2 cell
  // A mux2_8 took 0.46 ns rising and 0.72 to 0.80 ns falling on the clk_core
  // path at the slow corner. The pair took 0.39 ns rising on the same path,
  // and the select is static in every mode.
  sky130_fd_sc_hd__inv_2 u_cell_select (
    .A (select_test),
    .Y (select_func)
  );

  sky130_fd_sc_hd__nand2_4 u_cell_func (
    .A (clk_func),
    .B (select_func),
    .Y (func_n)
  );

  sky130_fd_sc_hd__nand2_4 u_cell_test (
    .A (clk_test),
    .B (select_test),
    .Y (test_n)
  );

  sky130_fd_sc_hd__nand2_8 u_cell (
    .A (func_n),
    .B (test_n),
    .Y (clk_out)
  );

endmodule

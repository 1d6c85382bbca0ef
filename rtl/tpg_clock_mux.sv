// -----------------------------------------------------------------------------
// tpg_clock_mux.sv
// Functional or test clock select
// -----------------------------------------------------------------------------

module tpg_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select,
  output logic clk_out
);

  // The kit cell is instantiated so that synthesis never restructures the
  // clock path and the tree has a fixed cell to start from.
  sky130_fd_sc_hd__mux2_2 u_mux (
    .A0 (clk_func),
    .A1 (clk_test),
    .S  (select),
    .X  (clk_out)
  );

endmodule

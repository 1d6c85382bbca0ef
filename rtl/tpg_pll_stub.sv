// -----------------------------------------------------------------------------
// tpg_pll_stub.sv
// PLL macro ports for synthesis
// -----------------------------------------------------------------------------

// The macro's cell name differs from the file name, and a black box drives
// nothing and reads nothing, so these lint rules are off for this file.
/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNDRIVEN */
/* verilator lint_off UNUSEDSIGNAL */
module tpg_pll (
  input  logic       REF,
  input  logic       EN,
  input  logic [7:0] TRIM,
  output logic       CLKOUT,
  output logic       LOCK
);

endmodule
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNDRIVEN */
/* verilator lint_on DECLFILENAME */

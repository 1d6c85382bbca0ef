// -----------------------------------------------------------------------------
// tpg_ram_256x32.sv
// OpenRAM 256x32 with one write and one read port
// -----------------------------------------------------------------------------

module tpg_ram_256x32 (
  input  logic        clk,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data
);

  logic wr_select_n;
  logic rd_select_n;

  assign wr_select_n = ~wr_en;
  assign rd_select_n = ~rd_en;

  // Port 0 only ever writes whole words, so its read data is left open.
  /* verilator lint_off PINCONNECTEMPTY */
  sky130_sram_1kbyte_1rw1r_32x256_8 u_sram (
    .clk0   (clk),
    .csb0   (wr_select_n),
    .web0   (wr_select_n),
    .wmask0 (4'b1111),
    .addr0  (wr_addr),
    .din0   (wr_data),
    .dout0  (),
    .clk1   (clk),
    .csb1   (rd_select_n),
    .addr1  (rd_addr),
    .dout1  (rd_data)
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule

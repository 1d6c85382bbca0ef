# -----------------------------------------------------------------------------
# flat_timing_slew_bad.sed
# Top netlist with a weak driver on one SRAM clock
# -----------------------------------------------------------------------------

# Run with sed -z, so that one expression spans the SRAM instance. A buf_1
# with eight inv_16 loads drives u_ram7 clk0, so the clock pin slew check
# must fail there.
s|\(sky130_sram_1kbyte_1rw1r_32x256_8 \\u_ram7/u_sram [^;]*\.clk0(\)\([^)]*\)\()\)|wire flat_bad_slew; wire flat_bad_slew_out_1; wire flat_bad_slew_out_2; wire flat_bad_slew_out_3; wire flat_bad_slew_out_4; wire flat_bad_slew_out_5; wire flat_bad_slew_out_6; wire flat_bad_slew_out_7; wire flat_bad_slew_out_8;\n sky130_fd_sc_hd__buf_1 flat_bad_slew_driver (.A(\2), .X(flat_bad_slew));\n sky130_fd_sc_hd__inv_16 flat_bad_slew_load_1 (.A(flat_bad_slew), .Y(flat_bad_slew_out_1));\n sky130_fd_sc_hd__inv_16 flat_bad_slew_load_2 (.A(flat_bad_slew), .Y(flat_bad_slew_out_2));\n sky130_fd_sc_hd__inv_16 flat_bad_slew_load_3 (.A(flat_bad_slew), .Y(flat_bad_slew_out_3));\n sky130_fd_sc_hd__inv_16 flat_bad_slew_load_4 (.A(flat_bad_slew), .Y(flat_bad_slew_out_4));\n sky130_fd_sc_hd__inv_16 flat_bad_slew_load_5 (.A(flat_bad_slew), .Y(flat_bad_slew_out_5));\n sky130_fd_sc_hd__inv_16 flat_bad_slew_load_6 (.A(flat_bad_slew), .Y(flat_bad_slew_out_6));\n sky130_fd_sc_hd__inv_16 flat_bad_slew_load_7 (.A(flat_bad_slew), .Y(flat_bad_slew_out_7));\n sky130_fd_sc_hd__inv_16 flat_bad_slew_load_8 (.A(flat_bad_slew), .Y(flat_bad_slew_out_8));\n \1flat_bad_slew\3|

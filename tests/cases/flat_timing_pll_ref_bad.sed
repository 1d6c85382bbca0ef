# -----------------------------------------------------------------------------
# flat_timing_pll_ref_bad.sed
# Top netlist with a delay chain on the PLL's REF
# -----------------------------------------------------------------------------

# Run with sed -z. Eight delay gates put REF several ns behind the PLL
# control registers, so EN and TRIM must fail their 0.8 ns hold.
s|\( tpg_pll u_pll (\)|wire flat_bad_ref_1; wire flat_bad_ref_2; wire flat_bad_ref_3; wire flat_bad_ref_4; wire flat_bad_ref_5; wire flat_bad_ref_6; wire flat_bad_ref_7; wire flat_bad_ref_8;\n sky130_fd_sc_hd__dlygate4sd3_1 flat_bad_ref_delay_1 (.A(ref_clk), .X(flat_bad_ref_1));\n sky130_fd_sc_hd__dlygate4sd3_1 flat_bad_ref_delay_2 (.A(flat_bad_ref_1), .X(flat_bad_ref_2));\n sky130_fd_sc_hd__dlygate4sd3_1 flat_bad_ref_delay_3 (.A(flat_bad_ref_2), .X(flat_bad_ref_3));\n sky130_fd_sc_hd__dlygate4sd3_1 flat_bad_ref_delay_4 (.A(flat_bad_ref_3), .X(flat_bad_ref_4));\n sky130_fd_sc_hd__dlygate4sd3_1 flat_bad_ref_delay_5 (.A(flat_bad_ref_4), .X(flat_bad_ref_5));\n sky130_fd_sc_hd__dlygate4sd3_1 flat_bad_ref_delay_6 (.A(flat_bad_ref_5), .X(flat_bad_ref_6));\n sky130_fd_sc_hd__dlygate4sd3_1 flat_bad_ref_delay_7 (.A(flat_bad_ref_6), .X(flat_bad_ref_7));\n sky130_fd_sc_hd__dlygate4sd3_1 flat_bad_ref_delay_8 (.A(flat_bad_ref_7), .X(flat_bad_ref_8));\n \1|
s|\.REF(ref_clk)|.REF(flat_bad_ref_8)|

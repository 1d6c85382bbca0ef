# -----------------------------------------------------------------------------
# flat_timing_clock_mux_bad.sed
# Top SDC without the disabled arc of the ref clock mux
# -----------------------------------------------------------------------------

# Without it clk_ref reaches the ref-domain registers beside clk_scan in the
# test modes, so check_setup must report registers with two clocks.
/^  set_disable_timing -from A0 -to X \[get_cells u_ref_clock_mux\/u_mux\]/ d

# -----------------------------------------------------------------------------
# scan_shift_gate_bad.sed
# Partition netlist with one clock gate closed in test mode
# -----------------------------------------------------------------------------

# The gate of channel 5's first configuration word loses its test enable, so
# its flops hold in shift mode and their chain must fail.
/u_regs\/g_channel\[5\]\.u_gate_chan_a\/u_cell /,/;/ s/\.SCE([^)]*)/.SCE(1'b0)/

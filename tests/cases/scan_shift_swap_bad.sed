# -----------------------------------------------------------------------------
# scan_shift_swap_bad.sed
# Partition netlist with its two scan inputs swapped
# -----------------------------------------------------------------------------

# Each chain starts from the other chain's scan input, so scan_out[0] repeats
# scan_in[1] and the shift check must fail on chain 0.
s/(scan_in\[0\])/(scan_in_swapped)/g
s/(scan_in\[1\])/(scan_in[0])/g
s/(scan_in_swapped)/(scan_in[1])/g

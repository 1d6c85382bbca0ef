# -----------------------------------------------------------------------------
# reset_x_bad.sed
# Top netlist with one output FIFO flop left unreset
# -----------------------------------------------------------------------------

# The FIFO's fill count keeps its power-up X without a reset, and trg_valid
# follows it, so the reset check must report trg_valid unknown.
/u_ring\/u_fifo\/fill\[0\]\$_DFF_PN0_ /,/;/ s/\.RESET_B([^)]*)/.RESET_B(1'b1)/

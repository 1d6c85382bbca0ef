# -----------------------------------------------------------------------------
# fill.tcl
# Top fill stage: filler cells on the routed top
# -----------------------------------------------------------------------------

# The repairs on routed wires are left out at the top. In tpg_top-route-5 the
# router's incremental call after the electrical repair (184 cells) stopped
# in pin access (DRT-1231 on an unchanged flop's RESET_B), and a second call
# in the same session started again from a full route (48,050 violations at
# its first iteration), because the failed call had dropped the routed wires.
# The slew, capacitance and timing misses of the routed top stand open until
# the repair can route its changes.
set ::clock_tree_built 1
set stage_input   $::env(RESULTS_DIR)/5_2_route.odb
set scan_stitched 1
source flow/common/open.tcl

source flow/common/routed_repair.tcl
fill_and_write

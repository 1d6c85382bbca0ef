# -----------------------------------------------------------------------------
# fill.tcl
# Top fill stage: filler cells on the repaired top
# -----------------------------------------------------------------------------

# The repairs on routed wires are made by the stages before (eco.tcl, then
# test_hold.tcl), and this stage reads the last one's database.
set ::clock_tree_built 1
set stage_input   $::env(RESULTS_DIR)/5_2_hold.odb
set scan_stitched 1
source flow/common/open.tcl

source flow/common/routed_repair.tcl
fill_and_write

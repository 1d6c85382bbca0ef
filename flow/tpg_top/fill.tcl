# -----------------------------------------------------------------------------
# fill.tcl
# Top fill stage: filler cells on the repaired top
# -----------------------------------------------------------------------------

# The repairs on routed wires are made by the stage before (eco.tcl), whose
# database this stage reads.
set ::clock_tree_built 1
set stage_input   $::env(RESULTS_DIR)/5_2_eco.odb
set scan_stitched 1
source flow/common/open.tcl

source flow/common/routed_repair.tcl
fill_and_write

# -----------------------------------------------------------------------------
# floorplan.tcl
# Floorplan stage of both levels
# -----------------------------------------------------------------------------

set stage_input   $::env(RESULTS_DIR)/1_2_yosys.v
set scan_stitched 0
source flow/common/open.tcl

# Scan flops
source flow/common/scan_replace.tcl

# Outline, macros and pins
source flow/$level/floorplan.tcl

# Well taps
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME)

# Power grid
source flow/$level/pdn.tcl

write_db $results/2_floorplan.odb

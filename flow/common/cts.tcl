# -----------------------------------------------------------------------------
# cts.tcl
# Clock tree and timing repair
# -----------------------------------------------------------------------------

set stage_input   $::env(RESULTS_DIR)/3_place.odb
set scan_stitched 1
source flow/common/open.tcl
set_dont_use $::env(DONT_USE_CELLS)

# conb_1 beside some cells breaks the npc.2 rule, so it keeps a site clear on
# either side in every legalization.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# The tree is sized with the slow corner's delays, where its slew limit binds.
# set_scene calls a command that this OpenROAD lacks, so the scene is set
# through the timer directly.
sta::set_cmd_scene [sta::find_scene slow]
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets
estimate_parasitics -placement
detailed_placement
report_cts

# -----------------------------------------------------------------------------
# Constraints against the tree
# -----------------------------------------------------------------------------

# The port budgets count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the SDC is read again.
set ::clock_tree_built 1
estimate_parasitics -placement
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
read_sdc $::env(SCAN_SDC_FILE)
append sdc_log [utl::teeStringEnd]

# -----------------------------------------------------------------------------
# Timing repair at both corners
# -----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup -hold \
  -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -hold_margin  $::env(HOLD_SLACK_MARGIN) \
  -repair_tns   100 \
  -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# -----------------------------------------------------------------------------
# Reports and database
# -----------------------------------------------------------------------------

estimate_parasitics -placement
set report_stage 4_cts
source flow/common/report.tcl

source flow/common/checks.tcl
write_db $results/4_cts.odb

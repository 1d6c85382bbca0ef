# -----------------------------------------------------------------------------
# check_stage.tcl
# Stage checks on a saved database
# -----------------------------------------------------------------------------

# Runs the checks of checks.tcl on a stage's database, with an optional
# extra SDC read after the level's own.
set stage_input   $::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb
set scan_stitched 1
source flow/common/open.tcl

if {[info exists ::env(CHECK_EXTRA_SDC)]} {
  utl::teeStringBegin
  read_sdc $::env(CHECK_EXTRA_SDC)
  append sdc_log [utl::teeStringEnd]
}
estimate_parasitics -placement

source flow/common/checks.tcl

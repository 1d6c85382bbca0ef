# -----------------------------------------------------------------------------
# open.tcl
# Libraries, design and constraints for a stage
# -----------------------------------------------------------------------------

# A stage sets stage_input (netlist or database) and scan_stitched before
# sourcing this file.
set level   $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $reports
set_thread_count $::env(NUM_CORES)

# Libraries, then the design
# The Liberty goes first: the tree builder finds no physical master for its
# dummy load cells in a database that was read before it (CTS-0118).
define_corners {*}$::env(CORNERS)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}

if {[file extension $stage_input] eq ".odb"} {
  read_db $stage_input
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  if {[info exists ::env(ADDITIONAL_LEFS)]} {
    foreach lef $::env(ADDITIONAL_LEFS) {
      read_lef $lef
    }
  }
  read_verilog $stage_input
  link_design $level
}
set block [ord::get_db_block]

# Wire parasitics
source $::env(PLATFORM_DIR)/setRC.tcl

# Once the tree is built, the port budgets count from the mean clock arrival,
# which needs wire delays before the constraints are read.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  estimate_parasitics -placement
}

# Constraints
# The read is captured so that checks.tcl can count objects that match nothing.
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
if {$scan_stitched} {
  read_sdc $::env(SCAN_SDC_FILE)
}
set sdc_log [utl::teeStringEnd]

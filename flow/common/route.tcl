# -----------------------------------------------------------------------------
# route.tcl
# Detailed route
# -----------------------------------------------------------------------------

set ::clock_tree_built 1
set stage_input   $::env(RESULTS_DIR)/5_1_grt.odb
set scan_stitched 1
source flow/common/open.tcl
set_thread_count $::env(ROUTE_THREADS)

# Routing layers, as in global route
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)]} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}

if {![grt::have_routes]} {
  error "route: $stage_input holds no global route"
}

# -----------------------------------------------------------------------------
# Detailed route and antennas
# -----------------------------------------------------------------------------

source flow/common/routed_repair.tcl
route_detailed 5_2_route
global_connect

# -----------------------------------------------------------------------------
# Database
# -----------------------------------------------------------------------------

report_design_area
source flow/common/checks.tcl
write_db $results/5_2_route.odb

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
# Detailed route
# -----------------------------------------------------------------------------

set route_args [list \
  -output_drc  $reports/5_2_route_drc.rpt \
  -output_maze $results/maze.log \
  -or_seed     $::env(ROUTE_SEED) \
  -droute_end_iter 64 \
  -verbose 1]
detailed_route {*}$route_args

# -----------------------------------------------------------------------------
# Antennas left on the final wires
# -----------------------------------------------------------------------------

# Each round adds diodes where the routed wires still break the ratio, and
# routes again around them.
set round 0
while {[check_antennas] && $round < 3} {
  incr round
  puts "route: antenna round $round"
  repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
  detailed_route {*}$route_args
}
check_antennas -report_file $reports/5_2_route_antennas.rpt
global_connect

if {![design_is_routed]} {
  error "route: some nets are not routed"
}

# -----------------------------------------------------------------------------
# Database
# -----------------------------------------------------------------------------

report_design_area
source flow/common/checks.tcl
write_db $results/5_2_route.odb

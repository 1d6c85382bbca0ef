# -----------------------------------------------------------------------------
# grt.tcl
# Global route, timing repair and antennas
# -----------------------------------------------------------------------------

set ::clock_tree_built 1
set stage_input   $::env(RESULTS_DIR)/4_cts.odb
set scan_stitched 1
source flow/common/open.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)]} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}

# The tree's non-default rules are taken off. Global route drops them on
# congested clock nets anyway, and the incremental route after repair then
# stopped with GRT-0183 (heap underflow) on clknet_0_clk_regs.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

pin_access
global_route -congestion_report_file $reports/5_1_grt_congestion.rpt -verbose

# -----------------------------------------------------------------------------
# Repair on routed wires
# -----------------------------------------------------------------------------

# Each repair moves cells, so the nets that legalization touched are routed
# again incrementally. The slew and capacitance margins cover the step from
# routing estimates to extracted wires.
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_grt_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -hold \
  -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -hold_margin  $::env(HOLD_SLACK_MARGIN) \
  -repair_tns   100 \
  -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_grt_congestion_timing.rpt

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------

repair_antennas $::env(DIODE_CELL) \
  -iterations   $::env(ANTENNA_ITERATIONS) \
  -ratio_margin $::env(ANTENNA_RATIO_MARGIN)

# Timing repair and the incremental routes after it left long nets over the
# slew limit, and the diodes load their nets further, so the electrical
# repair runs once more on the final global route.
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_grt_congestion_final.rpt

check_placement -verbose
check_antennas -report_file $reports/5_1_grt_antennas.rpt
global_connect

# -----------------------------------------------------------------------------
# Reports and database
# -----------------------------------------------------------------------------

estimate_parasitics -global_routing
set report_stage 5_1_grt
source flow/common/report.tcl

source flow/common/checks.tcl
write_guides $results/route.guide
write_db $results/5_1_grt.odb

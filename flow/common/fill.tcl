# -----------------------------------------------------------------------------
# fill.tcl
# Repair on routed wires, then filler cells
# -----------------------------------------------------------------------------

set ::clock_tree_built 1
set stage_input   $::env(RESULTS_DIR)/5_2_route.odb
set scan_stitched 1
source flow/common/open.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Routing layers, as in global route
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)]} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}

# -----------------------------------------------------------------------------
# Extracted parasitics
# -----------------------------------------------------------------------------

# Detours of the routed wires can put a net over the slew or capacitance limit
# that every estimate before routing had met, so the limits are checked here
# on extracted wires.
source flow/common/routed_repair.tcl
read_routed_parasitics $stage_input 5_3_routed

# -----------------------------------------------------------------------------
# Electrical repair
# -----------------------------------------------------------------------------

# repair_design works on the parasitics read above (EST-0027 says so). Only
# the cells that it resizes or adds may move, and only their nets are routed
# again.
repair_routed 5_3_fill {repair_design -slew_margin 10 -cap_margin 10 -verbose}

# -----------------------------------------------------------------------------
# Filler cells
# -----------------------------------------------------------------------------

fill_and_write

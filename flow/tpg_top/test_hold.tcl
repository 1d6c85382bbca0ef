# -----------------------------------------------------------------------------
# test_hold.tcl
# Top test-mode hold stage: hold and removal from the ports in shift mode,
# repaired on the routed wires of an ECO round (HOLD_INPUT)
# -----------------------------------------------------------------------------

# The flow's constraints (mode flow) time the ports against the functional
# clocks and take the reset pins out of hold and removal, which holds in func.
# In shift and capture the tester drives every port on clk_scan at the mean
# test-clock arrival, and the reset pins pass the bypassed synchronizers
# straight to their domains' flops, so hold and removal from the ports are
# timed in the test modes only, and only sign-off saw them. The routed top of
# run tpg_top-route-10 missed removal by -1.160 ns at ss from ref_rst_n to
# u_ref_reset_sync/stage1 and hold by -0.075 ns at ff from reg_addr[7] in
# shift and capture (run tpg_top-signoff-4). This stage reads an ECO
# round's database (HOLD_INPUT) with the shift mode's constraints, repairs
# hold on its extracted wires, legalizes the new buffers, routes their nets
# again and writes 5_2_hold.odb. In a scratch session on that run's ECO
# database the same repair put 27 hold buffers on the reset, register-port
# and scan-data paths and left +0.250 ns at ss and +0.051 ns at ff in shift
# mode. Capture mode
# shares these port constraints and is judged at sign-off.
set ::env(SIGNOFF_MODE) shift
set ::clock_tree_built 1
set scan_stitched 1
set stage_input $::env(RESULTS_DIR)/$::env(HOLD_INPUT).odb
source flow/common/open.tcl
source flow/common/routed_repair.tcl
source flow/common/legalize.tcl
source flow/common/worker_edges.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Routing layers and adjustments, as in global route
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)]} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}

proc hold_summary {label} {
  foreach scene {slow fast} {
    set slack [sta::worst_slack_scene [sta::find_scene $scene] min]
    set tns   [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] min]
    puts [format "%s: shift %-4s hold worst slack %.3f ns, total negative slack %.3f ns" \
      $label $scene [expr {$slack * 1e9}] [expr {$tns * 1e9}]]
  }
}

# ---------------------------------------------------------------------------
# Repair on the extracted wires
# ---------------------------------------------------------------------------

read_routed_parasitics $stage_input 5_2_hold_routed
hold_summary 5_2_hold_before
report_checks -path_delay min -scenes {slow fast} -group_path_count 5 \
  > $reports/5_2_hold_before.rpt

set routed_before {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    lappend routed_before [$net getName]
  }
}

set masters [cell_masters]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_buffer_removal
set changed [changed_cells $masters]
puts "5_2_hold: [llength $changed] cells resized or added"
hold_summary 5_2_hold_repaired

# ---------------------------------------------------------------------------
# Legalization and global route of the changed cells' nets
# ---------------------------------------------------------------------------

# Only the new and resized cells move, with the placement's padding
set locked [lock_unchanged $changed]
global_route -start_incremental
detailed_placement
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] 1
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental -congestion_report_file $reports/5_2_hold_congestion.rpt
unlock_cells $locked
check_placement -verbose
puts "5_2_hold: [dict size $touched] nets of the changed cells to route again"

# ---------------------------------------------------------------------------
# Detailed route and antennas
# ---------------------------------------------------------------------------

puts "5_2_hold: wires of [clear_worker_edge_wires] nets with a vertex on a worker edge inside their own pins cleared"
set unguided 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[llength [$net getGuides]] == 0} {
    puts "5_2_hold: [$net getName] has no guide"
    incr unguided
  }
}
if {$unguided > 0} {
  error "5_2_hold: $unguided nets to route have no global route"
}

route_detailed 5_2_hold
global_connect

# No net that kept its wires may lose them
set lost 0
foreach name $routed_before {
  if {[dict exists $touched $name]} continue
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    incr lost
  }
}
if {$lost > 0} {
  error "5_2_hold: $lost nets that kept their wires lost them"
}

# The flow's checks (checks.tcl) run in the fill stage on the flow's
# constraints. Under the shift mode's, the input of u_reg_port/u_lock_sync
# (the PLL's LOCK) is left unconstrained, which those checks would stop on.
report_design_area
write_db $results/5_2_hold.odb

# ---------------------------------------------------------------------------
# Reports, shift mode
# ---------------------------------------------------------------------------

read_routed_parasitics $results/5_2_hold.odb 5_2_hold
hold_summary 5_2_hold_after
set report_stage 5_2_hold
source flow/common/report.tcl

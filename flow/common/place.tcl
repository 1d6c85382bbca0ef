# -----------------------------------------------------------------------------
# place.tcl
# Placement stage of both levels
# -----------------------------------------------------------------------------

set stage_input   $::env(RESULTS_DIR)/2_floorplan.odb
set scan_stitched 0
source flow/common/open.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Global placement
set timing_driven [expr {$::env(GPL_TIMING_DRIVEN) ? "-timing_driven" : ""}]
global_placement {*}$timing_driven \
  -density   $::env(PLACE_DENSITY) \
  -pad_left  $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

# Scan chains, then their port constraints
source flow/common/scan_stitch.tcl
utl::teeStringBegin
read_sdc $::env(SCAN_SDC_FILE)
append sdc_log [utl::teeStringEnd]

# Port buffers, then electrical repair
buffer_ports -inputs  -buffer_cell sky130_fd_sc_hd__buf_2
buffer_ports -outputs -buffer_cell sky130_fd_sc_hd__buf_4
estimate_parasitics -placement
repair_design

# Legalization
# conb_1 beside some cells breaks the npc.2 rule, so it keeps a site clear on
# either side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

# Setup repair on the legal placement, where a level asks for it. At the top
# the electrical repair strings the core reset into a chain of buffers that
# misses recovery by about 1 ns; this repair breaks up its worst part.
if {$::env(PLACE_REPAIR_SETUP)} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
  detailed_placement
}
optimize_mirroring
check_placement -verbose

# Ties and buffers left without loads by the scan stitching, and their nets.
# This runs after the last repair, since the resizer keeps references to them.
set swept 1
while {$swept} {
  set swept 0
  foreach inst [$block getInsts] {
    if {![regexp {__(conb|buf)_} [[$inst getMaster] getName]]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
      }
    }
    if {$loads == 0} {
      puts "place: removed [$inst getName], which drives nothing"
      odb::dbInst_destroy $inst
      set swept 1
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Supplies of the cells added since the floorplan
global_connect

# Reports
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} > $reports/3_place_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $reports/3_place_hold.rpt
report_design_area
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

source flow/common/checks.tcl
write_db $results/3_place.odb
write_verilog $results/3_place.v

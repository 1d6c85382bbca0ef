# -----------------------------------------------------------------------------
# final.tcl
# Final database, netlist and parasitics
# -----------------------------------------------------------------------------

set ::clock_tree_built 1
set stage_input   $::env(RESULTS_DIR)/5_3_fill.odb
set scan_stitched 1
source flow/common/open.tcl
global_connect
source flow/common/checks.tcl

# -----------------------------------------------------------------------------
# Database, DEF and netlist
# -----------------------------------------------------------------------------

# Written ahead of extraction, which drops the router's patches
write_db  $results/6_final.odb
write_def $results/6_final.def

# Fill and taps have no signal pin and stay out of the netlist
set physical_only {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $physical_only} continue
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    lappend physical_only [$master getName]
  }
}
write_verilog -remove_cells $physical_only $results/6_final.v

# -----------------------------------------------------------------------------
# Parasitics by corner
# -----------------------------------------------------------------------------

# The kit's extraction rules, as sign-off uses them: maximum RC with the slow
# corner, minimum with the fast one
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
foreach {corner rules} {slow max typical nom fast min} {
  extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
  write_spef $results/6_final_$corner.spef
}
file delete -force $level.totCap
read_spef -corner slow $results/6_final_slow.spef
read_spef -corner fast $results/6_final_fast.spef

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

set report_stage 6_final
source flow/common/report.tcl

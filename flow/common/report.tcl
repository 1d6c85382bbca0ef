# -----------------------------------------------------------------------------
# report.tcl
# Timing and area reports of a stage
# -----------------------------------------------------------------------------

# A stage sets report_stage and its parasitics before sourcing this file.
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} \
  > $reports/${report_stage}_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew cap fanout} \
  > $reports/${report_stage}_hold.rpt
report_checks -path_delay min -scenes slow -group_path_count 5 \
  > $reports/${report_stage}_hold_slow.rpt
report_check_types -violators -max_slew -max_capacitance -max_fanout \
  > $reports/${report_stage}_electrical.rpt

# Summary lines, one per figure, for the run records
foreach {scene side} {slow max fast max slow min fast min} {
  set slack [sta::worst_slack_scene [sta::find_scene $scene] $side]
  set tns   [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]
  puts [format "%s: %-4s %s worst slack %.3f ns, total negative slack %.3f ns" \
    $report_stage $scene [expr {$side eq "max" ? "setup" : "hold "}] [expr {$slack * 1e9}] [expr {$tns * 1e9}]]
}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  report_clock_skew -setup -digits 3
  report_clock_skew -hold -digits 3
}
report_design_area

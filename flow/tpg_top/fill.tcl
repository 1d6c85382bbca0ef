# -----------------------------------------------------------------------------
# fill.tcl
# Top fill stage: the common one, then a timing repair on the routed wires
# -----------------------------------------------------------------------------

source flow/common/fill.tcl

# -----------------------------------------------------------------------------
# Timing repair on routed wires
# -----------------------------------------------------------------------------

# The top leaves global route with a few setup misses at ss and hold misses at
# ff, which the repairs before routing did not see on estimated wires. They
# are repaired here on wires extracted from the filled database. The fillers
# come out first so that the resized and added cells find room, and go back
# once the changed cells' nets are routed again.
remove_fillers
read_routed_parasitics $results/5_3_fill.odb 5_3_eco

set masters [cell_masters]
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
repair_timing -hold  -hold_margin  $::env(HOLD_SLACK_MARGIN) -verbose
set changed [changed_cells $masters]
puts "eco: [llength $changed] cells resized or added on routed wires"
if {[llength $changed] > 0} {
  reroute_changed $changed 5_3_eco
}

filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
report_design_area

source flow/common/checks.tcl
write_db $results/5_3_fill.odb

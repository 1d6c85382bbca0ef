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

repair_routed 5_3_eco {
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
  repair_timing -hold  -hold_margin  $::env(HOLD_SLACK_MARGIN) -verbose
}
fill_and_write

# -----------------------------------------------------------------------------
# synth_canonicalize.tcl
# Plain partition instances in the top netlist
# -----------------------------------------------------------------------------

# The partition is a black box here, but the front end keeps its elaborated
# parameters on every instance, and OpenROAD cannot read an instance with
# parameters. The partition takes no override, so they are all dropped.
set dump [tee -q -s result.string dump t:tpg_part]
set names {}
foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump] {
  lappend names $name
}
foreach name [lsort -unique $names] {
  setparam -unset $name t:tpg_part
}

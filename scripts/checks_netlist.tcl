# -----------------------------------------------------------------------------
# checks_netlist.tcl
# Gate-level netlist of a placed database
# -----------------------------------------------------------------------------

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# Cells without a signal pin (taps, fill) stay out, as in the final netlist
set physical_only {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  set signals 0
  foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    lappend physical_only $master
  }
}
write_verilog -remove_cells $physical_only $::env(CHECK_NETLIST)

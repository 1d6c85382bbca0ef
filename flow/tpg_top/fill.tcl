# -----------------------------------------------------------------------------
# fill.tcl
# Top fill stage: filler cells on the routed top
# -----------------------------------------------------------------------------

# The repairs on routed wires are left out at the top. In tpg_top-route-5 the
# router's incremental call after the electrical repair (184 cells) stopped
# in pin access (DRT-1231 on an unchanged flop's RESET_B), and a second call
# in the same session started again from a full route (48,050 violations at
# its first iteration), because the failed call had dropped the routed wires.
# The slew, capacitance and timing misses of the routed top stand open until
# the repair can route its changes.
set ::clock_tree_built 1
set stage_input   $::env(RESULTS_DIR)/5_2_route.odb
set scan_stitched 1
source flow/common/open.tcl

# -----------------------------------------------------------------------------
# Net names
# -----------------------------------------------------------------------------

# The clock tree stage gives each trunk, branch and delay buffer and the net
# that it drives the same name, which a Verilog netlist cannot hold in one
# module. The nets are renamed here, before the final netlist is written.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "fill: $renamed nets renamed apart from their drivers"

source flow/common/routed_repair.tcl
fill_and_write

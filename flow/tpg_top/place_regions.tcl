# -----------------------------------------------------------------------------
# place_regions.tcl
# RMW engines held beside their SRAMs
# -----------------------------------------------------------------------------

# Each engine writes its SRAM's port 0, whose data pins lie along the edge
# that faces the stack channel or the channel above the partitions, with the
# address pins on the side edge beside them. Placed for wire length alone, the
# engines of tpg_top-route-5 spread up to 1.4 mm from their SRAMs, and the
# write data into u_ram4 set the worst setup slack. Each engine is held in
# the channel that its SRAM's data edge faces, as wide as the SRAM and 30 um
# past its address edge. Held in 48 um bands instead, the engines' own wires
# overflowed global route there (rmw6 alone in 2,846 overflowing GCell
# edges), so each takes the channel's whole height, and the two engines of a
# stack share its channel.
#
# The placer's own regions do not serve here: global placement stops on them
# (GPL-0302 with a negative free area, then GPL-0304), and legalization with
# them crashed or left repair buffers unplaced (DPL-0036). Each engine's
# globally placed cells are therefore moved into its region, keeping their
# arrangement, and legalization then only packs them there.
set dbu [$block getDbUnitsPerMicron]
for {set index 0} {$index < 8} {incr index} {
  set sram [$block findInst u_ram$index/u_sram]
  set box  [$sram getBBox]
  set data_x0 1e9
  set data_x1 -1e9
  set data_y  0
  foreach iterm [$sram getITerms] {
    if {![string match {din0*} [[$iterm getMTerm] getName]]} continue
    set pin_box [$iterm getBBox]
    set data_x0 [expr {min($data_x0, [$pin_box xMin])}]
    set data_x1 [expr {max($data_x1, [$pin_box xMax])}]
    set data_y  [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  }
  set reach [expr {30 * $dbu}]
  if {$data_x0 - [$box xMin] < [$box xMax] - $data_x1} {
    set region_x [list [expr {[$box xMin] - $reach}] [$box xMax]]
  } else {
    set region_x [list [$box xMin] [expr {[$box xMax] + $reach}]]
  }
  # The channel that the data edge faces, up to the next macro
  set facing_top    [expr {$data_y > ([$box yMin] + [$box yMax]) / 2}]
  set channel_limit [expr {$facing_top ? [[$block getCoreArea] yMax] : [[$block getCoreArea] yMin]}]
  foreach other [$block getInsts] {
    if {![[$other getMaster] isBlock] || $other eq $sram} continue
    set other_box [$other getBBox]
    if {[$other_box xMax] <= [lindex $region_x 0] || [$other_box xMin] >= [lindex $region_x 1]} continue
    if {$facing_top && [$other_box yMin] >= [$box yMax]} {
      set channel_limit [expr {min($channel_limit, [$other_box yMin])}]
    } elseif {!$facing_top && [$other_box yMax] <= [$box yMin]} {
      set channel_limit [expr {max($channel_limit, [$other_box yMax])}]
    }
  }
  if {$facing_top} {
    set region_y [list [expr {[$box yMax] + 3 * $dbu}] [expr {$channel_limit - 3 * $dbu}]]
  } else {
    set region_y [list [expr {$channel_limit + 3 * $dbu}] [expr {[$box yMin] - 3 * $dbu}]]
  }

  # Region on the site and row grid, and its engine
  set core      [$block getCoreArea]
  set site      [expr {round(0.46 * $dbu)}]
  set row       [expr {round(2.72 * $dbu)}]
  set region_x [lmap value $region_x {expr {[$core xMin] + round(double($value - [$core xMin]) / $site) * $site}}]
  set region_y [lmap value $region_y {expr {[$core yMin] + round(double($value - [$core yMin]) / $row) * $row}}]
  set prefix "u_ring/g_sram\\\[$index\\\].u_rmw/"
  set cells  {}
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] == 0} {
      lappend cells $inst
    }
  }
  if {[llength $cells] == 0} {
    error "place_regions: no cells of RMW engine $index"
  }

  # Cells into the region, in their placed arrangement
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach inst $cells {
    lassign [$inst getLocation] x y
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]
    set y1 [expr {max($y1, $y)}]
  }
  set width  [expr {[lindex $region_x 1] - [lindex $region_x 0] - 10 * $dbu}]
  set height [expr {[lindex $region_y 1] - [lindex $region_y 0] - 3 * $dbu}]
  foreach inst $cells {
    lassign [$inst getLocation] x y
    set new_x [expr {[lindex $region_x 0] + round(double($x - $x0) / max($x1 - $x0, 1) * $width)}]
    set new_y [expr {[lindex $region_y 0] + round(double($y - $y0) / max($y1 - $y0, 1) * $height)}]
    $inst setLocation $new_x $new_y
  }
  puts [format "place_regions: RMW engine %d, %d cells from %.0f x %.0f um into x %.1f .. %.1f, y %.1f .. %.1f um" \
    $index [llength $cells] [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}] \
    {*}[lmap value [concat $region_x $region_y] {expr {$value / double($dbu)}}]]
}

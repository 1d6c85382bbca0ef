# -----------------------------------------------------------------------------
# floorplan.tcl
# Partition outline and pins
# -----------------------------------------------------------------------------

set dbu [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

# The outline comes from the final layout's cell area, derived in the
# specification's outline section, so the width and row count are settings.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master    [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set die_width   $::env(DIE_WIDTH)
set margin_x    $::env(CORE_MARGIN_X)
set margin_y    $::env(CORE_MARGIN_Y)
set rows        $::env(CORE_ROWS)
set core_width  [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$rows * 2.72}]
set die_height  [expr {$core_height + 2 * $margin_y}]
puts [format "floorplan: cell area %.0f um2, core %.2f x %.2f um, %d rows, %.1f%% before the tree and repairs" \
  $cell_area $core_width $core_height $rows [expr {100.0 * $cell_area / $core_width / $core_height}]]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]] \
  -site      $::env(PLACE_SITE)
source $::env(PLATFORM_DIR)/make_tracks.tcl

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# Pins sit on met2 tracks (0.23 um offset, 0.46 um pitch) at the die edge.
proc place_edge_pins {ports edge x pitch} {
  global die_height
  foreach port $ports {
    set track [expr {0.23 + 0.46 * round(($x - 0.23) / 0.46)}]
    set y     [expr {$edge eq "south" ? 0.0 : $die_height}]
    place_pin -pin_name $port -layer met2 -location [list $track $y] \
      -pin_size {0.28 1.0} -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
  return $x
}

# Front end spread evenly over a window at the west end of the south edge,
# in bit order, so that each lane sits above its own bits. The window is as
# wide as u_part0's share of its quarter of the top's south edge allows.
# Crossing marks follow the window.
set fe_ports [lsort -dictionary [lmap port [get_ports {fe_data[*]}] {get_full_name $port}]]
set window $::env(FE_WINDOW)
set step   [expr {($window - 1.6) / ([llength $fe_ports] - 1)}]
place_edge_pins $fe_ports south 0.8 $step
set pitch 1.6
place_edge_pins [lsort -dictionary [lmap port [get_ports {xing_*}] {get_full_name $port}]] south [expr {$window + 2 * $pitch}] $pitch

# Sums and corrections at the west end of the north edge, which faces the
# SRAMs of every partition in either orientation.
place_edge_pins [lsort -dictionary [lmap port [get_ports {sum_* cor_*}] {get_full_name $port}]] north 0.8 $pitch

# Clock at the centre of the north edge, reset and test pins beside it
set centre [expr {$die_width / 2.0}]
place_edge_pins [list clk] north $centre $pitch
place_edge_pins [lsort -dictionary [lmap port [get_ports {rst_n test_mode scan_*}] {get_full_name $port}]] north [expr {$centre - 16.0}] $pitch

# Register bus at the east end of the north edge, which faces the die's
# centre in either orientation, where the top's register slave sits
set cfg_ports [lsort -dictionary [lmap port [get_ports {cfg_*}] {get_full_name $port}]]
place_edge_pins $cfg_ports north [expr {$die_width - 0.8 - $pitch * [llength $cfg_ports]}] $pitch

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "floorplan: pins without a place: $unplaced"
}

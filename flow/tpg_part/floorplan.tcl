# -----------------------------------------------------------------------------
# floorplan.tcl
# Partition outline and pins
# -----------------------------------------------------------------------------

set dbu [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

# The width is fixed by the partition row of the top. The height gives the
# target utilization for the scan-replaced cells plus the well taps, which
# take one 0.46 um site in every 28 um of row.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master    [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set utilization  [expr {$::env(CORE_UTILIZATION) / 100.0}]
set tap_share    [expr {0.46 / 28.0}]
set die_width    $::env(DIE_WIDTH)
set margin_x     $::env(CORE_MARGIN_X)
set margin_y     $::env(CORE_MARGIN_Y)
set row_height   2.72
set core_width   [expr {$die_width - 2 * $margin_x}]
set rows         [expr {int(ceil($cell_area / ($utilization - $tap_share) / $core_width / $row_height))}]
set core_height  [expr {$rows * $row_height}]
set die_height   [expr {$core_height + 2 * $margin_y}]
puts [format "floorplan: cell area %.0f um2, core %.2f x %.2f um, %d rows" $cell_area $core_width $core_height $rows]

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

# Front end in a window at the west end of the south edge, crossing marks
# beside it, so the top's input strip feeds both from below.
set pitch $::env(FE_PIN_PITCH)
set x [place_edge_pins [lsort -dictionary [lmap port [get_ports {fe_data[*]}] {get_full_name $port}]] south 0.8 $pitch]
if {$x > $::env(FE_WINDOW)} {
  error "floorplan: front-end pins end at $x um, outside the $::env(FE_WINDOW) um window"
}
place_edge_pins [lsort -dictionary [lmap port [get_ports {xing_*}] {get_full_name $port}]] south [expr {$x + 2 * $pitch}] $pitch

# Sums and corrections at the west end of the north edge, which faces the
# SRAMs of every partition in either orientation.
place_edge_pins [lsort -dictionary [lmap port [get_ports {sum_* cor_*}] {get_full_name $port}]] north 0.8 $pitch

# Clock at the centre of the north edge, reset and test pins beside it
set centre [expr {$die_width / 2.0}]
place_edge_pins [list clk] north $centre $pitch
place_edge_pins [lsort -dictionary [lmap port [get_ports {rst_n test_mode scan_*}] {get_full_name $port}]] north [expr {$centre - 16.0}] $pitch

# Register bus east of the clock, towards the top's register slave
place_edge_pins [lsort -dictionary [lmap port [get_ports {cfg_*}] {get_full_name $port}]] north [expr {$centre + 16.0}] $pitch

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "floorplan: pins without a place: $unplaced"
}

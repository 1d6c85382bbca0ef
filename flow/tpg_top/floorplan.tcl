# -----------------------------------------------------------------------------
# floorplan.tcl
# Top outline, macros, keep-outs and pins
# -----------------------------------------------------------------------------

set dbu [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

set die_width  $::env(DIE_WIDTH)
set die_height $::env(DIE_HEIGHT)
set margin_x   $::env(CORE_MARGIN_X)
set margin_y   $::env(CORE_MARGIN_Y)
initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]] \
  -site      $::env(PLACE_SITE)
source $::env(PLATFORM_DIR)/make_tracks.tcl

set core    [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

# Macros by the name of their top-level instance
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [lindex [split [$inst getName] /] 0] $inst
  }
}
foreach name {u_pll u_ram0 u_ram1 u_ram2 u_ram3 u_ram4 u_ram5 u_ram6 u_ram7 u_part0 u_part1 u_part2 u_part3} {
  if {![dict exists $macros $name]} {
    error "floorplan: no macro $name"
  }
}
proc size {name} {
  global macros dbu
  set master [[dict get $macros $name] getMaster]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}
proc put {name x y orientation} {
  global macros
  place_macro -macro_name [[dict get $macros $name] getName] -location [list $x $y] -orientation $orientation -exact
}

# SRAM tops go 0.8 um above a multiple of 6.9 um, where their pins meet the
# routing grid cleanly. Each SRAM is raised to the first such height.
lassign [size u_ram0] sram_width sram_height
proc sram_y {lowest} {
  global sram_height
  return [expr {ceil(($lowest + $sram_height - 0.8) / 6.9 - 1e-9) * 6.9 + 0.8 - $sram_height}]
}
set channel $::env(SRAM_CHANNEL)

# West stack beside the west strip, port 0 towards u_part0. The stack stands
# clear of the south edge, since the lower SRAM's port-1 pins face it.
set west_x [expr {$::env(WEST_STRIP) + $channel}]
set ram0_y [sram_y [expr {$core_y0 + $::env(STACK_RAISE)}]]
set ram1_y [sram_y [expr {$ram0_y + $sram_height + $::env(STACK_CHANNEL)}]]
put u_ram0 $west_x $ram0_y R180
put u_ram1 $west_x $ram1_y MY

# Partition row above the input strip, u_part2 and u_part3 mirrored. The
# channel between each stack and the row carries the partition's sums and
# corrections to its engines and the stack's port-0 buses.
lassign [size u_part0] part_width part_height
set junction $::env(JUNCTION_CHANNEL)
set part_x [expr {$west_x + $sram_width + $junction}]
set part_y [expr {$core_y0 + ceil($::env(INPUT_STRIP) / 2.72) * 2.72}]
set part_pitch [expr {$part_width + $::env(PART_CHANNEL)}]
foreach {name orientation} {u_part0 R0 u_part1 R0 u_part2 MY u_part3 MY} {
  put $name $part_x $part_y $orientation
  set part_x [expr {$part_x + $part_pitch}]
}
set row_east [expr {$part_x - $::env(PART_CHANNEL)}]

# East stack, port 0 towards u_part3
set east_x [expr {$row_east + $junction}]
put u_ram6 $east_x $ram0_y MX
put u_ram7 $east_x $ram1_y R0

# Inner row above the partitions, centred on them
set row_west  [expr {$west_x + $sram_width + $junction}]
set row_width [expr {4 * $sram_width + 3 * $channel}]
set inner_x   [expr {($row_west + $row_east - $row_width) / 2.0}]
set inner_y   [sram_y [expr {$part_y + $part_height + $::env(ROW_CHANNEL)}]]
foreach name {u_ram2 u_ram3 u_ram4 u_ram5} {
  put $name $inner_x $inner_y R0
  set inner_x [expr {$inner_x + $sram_width + $channel}]
}

# PLL in the north-west corner, its halo inside the core
set halo $::env(PLL_HALO)
lassign [size u_pll] pll_width pll_height
set pll_x [expr {$core_x0 + $halo}]
set pll_y [expr {$core_y1 - $halo - $pll_height}]
put u_pll $pll_x $pll_y R0

# -----------------------------------------------------------------------------
# Keep-outs
# -----------------------------------------------------------------------------

# PLL and halo: no cells, and no met1 to met4 routing. Against the large
# routing obstruction a wire needs the wide-metal spacing, which the met1 pins
# of a cell beside it break, so cells also keep a clearance from it.
set keep_x0 [expr {$pll_x - $halo}]
set keep_y0 [expr {$pll_y - $halo}]
set keep_x1 [expr {$pll_x + $pll_width + $halo}]
set keep_y1 [expr {$pll_y + $pll_height + $halo}]
set clear   $::env(PLL_CLEARANCE)
create_blockage -region [list [expr {$keep_x0 - $clear}] [expr {$keep_y0 - $clear}] \
  [expr {$keep_x1 + $clear}] [expr {$keep_y1 + $clear}]]
foreach layer {met1 met2 met3 met4} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [expr {round($keep_x0 * $dbu)}] [expr {round($keep_y0 * $dbu)}] \
    [expr {round($keep_x1 * $dbu)}] [expr {round($keep_y1 * $dbu)}]
}

# Rows through the PLL, its halo and the clearance are cut back to the
# clearance's east side, so no well tap lands there either.
set keep_x1_dbu [expr {round(($keep_x1 + $clear) * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= round(($keep_y0 - $clear) * $dbu) || [$box yMin] >= round(($keep_y1 + $clear) * $dbu)} continue
  set site       [$row getSite]
  set site_width [$site getWidth]
  set name       [$row getName]
  set orient     [$row getOrient]
  set first_site [expr {int(ceil(double($keep_x1_dbu - [$box xMin]) / $site_width))}]
  set sites      [expr {[$row getSiteCount] - $first_site}]
  set x          [expr {[$box xMin] + $first_site * $site_width}]
  set y          [$box yMin]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites $site_width
}

# Cells stay 2 um clear of every SRAM and partition
foreach name [dict keys $macros] {
  if {$name eq "u_pll"} continue
  set box [[dict get $macros $name] getBBox]
  create_blockage -region [list \
    [expr {double([$box xMin]) / $dbu - 2}] [expr {double([$box yMin]) / $dbu - 2}] \
    [expr {double([$box xMax]) / $dbu + 2}] [expr {double([$box yMax]) / $dbu + 2}]]
}

# The channels between two SRAMs of the inner row carry their port buses.
# Soft blockages keep the placer from filling them with logic that would
# crowd their mouths. The channels inside the stacks stay open to the RMW
# engines of their two SRAMs, whose write data pins face them.
set inner_x [expr {($row_west + $row_east - $row_width) / 2.0 + $sram_width}]
for {set gap 0} {$gap < 3} {incr gap} {
  create_blockage -soft -region [list $inner_x $inner_y [expr {$inner_x + $channel}] [expr {$inner_y + $sram_height}]]
  set inner_x [expr {$inner_x + $sram_width + $channel}]
}

# The channel above the partition row and the channels between partitions
# carry the partitions' buses. Without soft blockages the placer strings the
# tracker along them over 2 mm, so they are left to buffers. A partial
# blockage of 20% there left 86 cells that legalization could not place.
create_blockage -soft -region [list $row_west [expr {$part_y + $part_height + 2}] \
  $row_east [expr {$inner_y - 2}]]
set gap_x [expr {$row_west + $part_width}]
for {set gap 0} {$gap < 3} {incr gap} {
  create_blockage -soft -region [list $gap_x $part_y [expr {$gap_x + $::env(PART_CHANNEL)}] \
    [expr {$part_y + $part_height}]]
  set gap_x [expr {$gap_x + $part_pitch}]
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

proc pin {name layer x y} {
  set size {0.3 1.0}
  if {$layer eq "met3"} {
    set size {1.0 0.3}
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
}

# Front end: each bit straight below its partition pin, so the input strip
# only buffers them
set partition_index 0
foreach name {u_part0 u_part1 u_part2 u_part3} {
  set inst [dict get $macros $name]
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {![regexp {^fe_data\[(\d+)\]$} $pin_name -> bit]} continue
    set box [$iterm getBBox]
    set x   [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    pin "fe_data\[[expr {112 * $partition_index + $bit}]\]" met2 $x 0
  }
  incr partition_index
}

# fe_first in the channel between u_part1 and u_part2, central to the
# crossing counter's four loads
set box [[dict get $macros u_part2] getBBox]
pin fe_first met2 [expr {double([$box xMin]) / $dbu - $::env(PART_CHANNEL) / 2.0}] 0

# Trigger output centred on the north edge
set names [lsort -dictionary [lmap port [get_ports {trg_*}] {get_full_name $port}]]
set pitch 3.68
set x     [expr {($core_x0 + $core_x1) / 2.0 - $pitch * [llength $names] / 2.0}]
foreach name $names {
  pin $name met2 $x $die_height
  set x [expr {$x + $pitch}]
}

# West edge below the PLL halo: clocks and resets, register port, test
set names {}
foreach group {{ref_clk ref_rst_n sc_clk sc_rst_n core_rst_n} {reg_*} {scan_clk test_mode scan_en scan_in[*] scan_out[*]}} {
  lappend names {*}[lsort -dictionary [lmap port [get_ports $group] {get_full_name $port}]]
}
set pitch 4.08
set y     [expr {$keep_y0 - 40.0 - $pitch * [llength $names]}]
foreach name $names {
  pin $name met3 0 $y
  set y [expr {$y + $pitch}]
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "floorplan: pins without a place: $unplaced"
}

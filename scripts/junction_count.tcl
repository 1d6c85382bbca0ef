# -----------------------------------------------------------------------------
# junction_count.tcl
# Wire demand against tracks at the u_ram0 junction
# -----------------------------------------------------------------------------

# Run with: JUNCTION_ODB=FILE [JUNCTION_DRC=FILE] openroad -no_init -exit junction_count.tcl
# The database must hold global-route guides. JUNCTION_DRC is the route
# stage's DRC report.
read_db $::env(JUNCTION_ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}
proc box_of {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "junction_count: no instance $name"
  }
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Regions beside and above the gap
lassign [box_of u_ram0/u_sram] ram0_x0 ram0_y0 ram0_x1 ram0_y1
lassign [box_of u_part0]       part0_x0 part0_y0 part0_x1 part0_y1
set regions [dict create \
  gap    [list $ram0_x1 $part0_y0 $part0_x0 $part0_y1] \
  mouth  [list $ram0_x1 $part0_y1 $part0_x0 $ram0_y1] \
  window {550 300 850 550}]
dict for {name box} $regions {
  puts [format "region %-7s x %7.2f .. %7.2f  y %7.2f .. %7.2f" $name {*}[lmap i {0 2 1 3} {lindex $box $i}]]
}

# Pins facing the junction
puts "\npins: instance side group layer count span pitch"
foreach {name sides} {u_part0 {N W} u_ram0/u_sram {E N} u_ram1/u_sram {S E} u_ram2/u_sram {S W}} {
  lassign [box_of $name] x0 y0 x1 y1
  set groups [dict create]
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set distance [dict create N [expr {abs($y1 - $y)}] S [expr {abs($y - $y0)}] E [expr {abs($x1 - $x)}] W [expr {abs($x - $x0)}]]
    set side [lindex [lsort -real -stride 2 -index 1 $distance] 0]
    if {$side ni $sides} continue
    set mterm [$iterm getMTerm]
    set layer [[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getName]
    regsub {\[\d+\]$} [$mterm getName] {} group
    dict lappend groups "$side $group $layer" [expr {$side in {N S} ? $x : $y}]
  }
  dict for {key places} $groups {
    set places [lsort -real $places]
    set count  [llength $places]
    set pitch  [expr {$count > 1 ? ([lindex $places end] - [lindex $places 0]) / ($count - 1) : 0}]
    puts [format "pin %-14s %-18s %3d  %8.2f .. %8.2f  %5.2f" $name $key $count [lindex $places 0] [lindex $places end] $pitch]
  }
}

# The free area leaves out the macros and their 2 um placement halos.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_boxes [list [expr {[um [$box xMin]] - 2}] [expr {[um [$box yMin]] - 2}] [expr {[um [$box xMax]] + 2}] [expr {[um [$box yMax]] + 2}]]
}
puts "\ncells: region count pins area free-area fill"
dict for {region rbox} $regions {
  lassign $rbox x0 y0 x1 y1
  set free [expr {($x1 - $x0) * ($y1 - $y0)}]
  foreach mbox $macro_boxes {
    lassign $mbox mx0 my0 mx1 my1
    set dx [expr {min($x1, $mx1) - max($x0, $mx0)}]
    set dy [expr {min($y1, $my1) - max($y0, $my0)}]
    if {$dx > 0 && $dy > 0} { set free [expr {$free - $dx * $dy}] }
  }
  set count 0; set pins 0; set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [string match *fill* [$master getName]]} continue
    set box [$inst getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} continue
    incr count
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { incr pins }
    }
  }
  puts [format "cells %-7s %5d %6d %8.0f %8.0f  %4.1f%%" $region $count $pins $area $free [expr {100 * $area / $free}]]
}

# Net groups and guide demand
proc net_group {net} {
  set name [string map {\\ {}} [$net getName]]
  if {[$net getSigType] eq "CLOCK" || [string match clknet* $name]} { return clock }
  if {[string match cor_* $name]} { return cor }
  if {[string match sum_* $name]} { return sum }
  set group other
  foreach iterm [$net getITerms] {
    set inst [string map {\\ {}} [[$iterm getInst] getName]]
    if {[regexp {^u_ram[01]/u_sram$} $inst]} { return sram01 }
    if {[regexp {^u_ring/g_sram\[0\]\.} $inst]} { set group rmw0 }
    if {$group eq "other" && [regexp {^(wire|load_slew|max_cap|rebuffer|split|ANTENNA|hold)} $inst]} { set group repair }
  }
  return $group
}

set layers   {met1 met2 met3 met4 met5}
set groups   {cor sum sram01 rmw0 clock repair other}
set nets     [dict create]
set guide_total 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set seen [dict create]
  foreach guide [$net getGuides] {
    incr guide_total
    set layer [[$guide getLayer] getName]
    set box   [$guide getBox]
    set gbox  [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    dict for {region rbox} $regions {
      if {![overlaps $gbox $rbox]} continue
      dict set seen $region 1
      dict set seen "$region $layer" 1
    }
  }
  if {[dict size $seen] == 0} continue
  set group [net_group $net]
  foreach key [dict keys $seen] {
    dict incr nets "$key $group"
  }
}
if {$guide_total == 0} {
  error "junction_count: the database holds no route guides"
}

puts "\nnets with a guide in the region, by group"
puts [format "%-14s %s  total" region [join [lmap g $groups {format %7s $g}] ""]]
foreach region [dict keys $regions] {
  foreach key [concat [list $region] [lmap layer $layers {list $region $layer}]] {
    set row [format "%-14s " [join $key " "]]
    set total 0
    foreach group $groups {
      set count 0
      if {[dict exists $nets "$key $group"]} { set count [dict get $nets "$key $group"] }
      append row [format %7d $count]
      incr total $count
    }
    puts "$row  [format %5d $total]"
  }
}

# A track counts as free when no special wire on its layer comes within half
# a pitch of it anywhere across the region, which is what a wire through the
# region needs. Macro obstructions lie outside the regions.
proc region_tracks {layer rbox} {
  lassign $rbox x0 y0 x1 y1
  set grid [$::block findTrackGrid $layer]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set coords [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
  set low    [expr {round(($horizontal ? $y0 : $x0) * $::dbu)}]
  set high   [expr {round(($horizontal ? $y1 : $x1) * $::dbu)}]
  set tracks [lmap c $coords {expr {$c >= $low && $c <= $high ? $c : [continue]}}]
  set half   [expr {[$layer getPitch] / 2}]
  set blocked [dict create]
  foreach net [$::block getNets] {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox getTechLayer] ne $layer} continue
        set sb [list [um [$sbox xMin]] [um [$sbox yMin]] [um [$sbox xMax]] [um [$sbox yMax]]]
        if {![overlaps $sb $rbox]} continue
        set from [expr {$horizontal ? [$sbox yMin] : [$sbox xMin]}]
        set to   [expr {$horizontal ? [$sbox yMax] : [$sbox xMax]}]
        foreach c $tracks {
          if {$c > $from - $half && $c < $to + $half} { dict set blocked $c 1 }
        }
      }
    }
  }
  return [list [llength $tracks] [dict size $blocked]]
}

# GCell capacity and guide demand
set gcells [$block getGCellGrid]
set grid_x [$gcells getGridX]
set grid_y [$gcells getGridY]
proc gcell_demand {layer_name rbox} {
  global block grid_x grid_y gcells tech
  lassign $rbox x0 y0 x1 y1
  set layer  [$tech findLayer $layer_name]
  set demand [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set covered [dict create]
    foreach guide [$net getGuides] {
      if {[$guide getLayer] ne $layer} continue
      set box [$guide getBox]
      for {set ix [$gcells getXIdx [$box xMin]]} {$ix < [llength $grid_x] && [lindex $grid_x $ix] < [$box xMax]} {incr ix} {
        for {set iy [$gcells getYIdx [$box yMin]]} {$iy < [llength $grid_y] && [lindex $grid_y $iy] < [$box yMax]} {incr iy} {
          dict set covered "$ix $iy" 1
        }
      }
    }
    foreach key [dict keys $covered] {
      dict incr demand $key
    }
  }
  set cells 0; set capacity 0; set usage 0; set guides 0; set worst 0
  for {set ix 0} {$ix < [llength $grid_x] - 1} {incr ix} {
    set gx [um [expr {([lindex $grid_x $ix] + [lindex $grid_x $ix+1]) / 2}]]
    if {$gx < $x0 || $gx > $x1} continue
    for {set iy 0} {$iy < [llength $grid_y] - 1} {incr iy} {
      set gy [um [expr {([lindex $grid_y $iy] + [lindex $grid_y $iy+1]) / 2}]]
      if {$gy < $y0 || $gy > $y1} continue
      incr cells
      set count 0
      if {[dict exists $demand "$ix $iy"]} { set count [dict get $demand "$ix $iy"] }
      incr capacity [expr {int([$gcells getCapacity $layer $ix $iy])}]
      incr usage    [expr {int([$gcells getUsage $layer $ix $iy])}]
      incr guides   $count
      if {$count > $worst} { set worst $count }
    }
  }
  return [list $cells $capacity $usage $guides $worst]
}

puts "\nper layer: tracks across the region (free of straps), and per GCell means"
puts "region  layer dir  tracks  strapped  free | gcells  capacity  usage  guides  worst-guides"
dict for {region rbox} $regions {
  if {$region eq "window"} continue
  foreach layer_name $layers {
    set layer [$tech findLayer $layer_name]
    lassign [region_tracks $layer $rbox] tracks strapped
    if {$tracks == 0} {
      error "junction_count: no $layer_name track in region $region"
    }
    lassign [gcell_demand $layer_name $rbox] cells capacity usage guides worst
    if {$cells == 0} {
      error "junction_count: no GCell in region $region"
    }
    puts [format "%-7s %-5s %-4s %6d  %8d  %4d | %6d  %8.1f  %5.1f  %6.1f  %4d" \
      $region $layer_name [string range [$layer getDirection] 0 0] $tracks $strapped [expr {$tracks - $strapped}] \
      $cells [expr {double($capacity) / $cells}] [expr {double($usage) / $cells}] [expr {double($guides) / $cells}] $worst]
  }
}

# The router's report is read, since the markers in the database cannot be
# walked from Tcl.
if {![info exists ::env(JUNCTION_DRC)]} {
  puts "\ndrc: not counted, JUNCTION_DRC is not set"
} else {
  set report [open $::env(JUNCTION_DRC)]
  set counts [dict create]
  set total  0
  set type   ""
  while {[gets $report line] >= 0} {
    if {[regexp {^violation type: (.+)$} $line -> type]} continue
    if {[regexp {^\s*(srcs|comment):} $line]} continue
    if {![regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)} $line -> bx0 by0 bx1 by1 layer]} {
      close $report
      error "junction_count: unparsed report line: $line"
    }
    incr total
    set x [expr {($bx0 + $bx1) / 2}]
    set y [expr {($by0 + $by1) / 2}]
    dict for {region rbox} $regions {
      lassign $rbox x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        dict incr counts "$region all"
        dict incr counts "$region $layer {$type}"
      }
    }
  }
  close $report
  if {$total == 0} {
    error "junction_count: no violation in $::env(JUNCTION_DRC)"
  }
  puts "\ndrc: $total violations in the report"
  foreach key [lsort [dict keys $counts]] {
    puts [format "drc %-36s %4d" $key [dict get $counts $key]]
  }
}

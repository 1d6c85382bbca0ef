# -----------------------------------------------------------------------------
# check_floorplan.tcl
# Floorplan and scan rules on a placed level
# -----------------------------------------------------------------------------

set level    $::env(CHECK_LEVEL)
set failures 0

proc rule {name ok detail} {
  global failures
  if {$ok} {
    puts [format "PASS  %-26s %s" $name $detail]
  } else {
    puts [format "FAIL  %-26s %s" $name $detail]
    incr failures
  }
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

# Settings are the exported make variables of the flow files, the last file
# winning.
set settings [dict create]
foreach file $::env(CHECK_SETTINGS) {
  set in [open $file]
  foreach line [split [read $in] "\n"] {
    if {[regexp {^\s*export\s+([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$} $line -> key value]} {
      dict set settings $key $value
    }
  }
  close $in
}
proc setting {key} {
  global settings
  if {![dict exists $settings $key]} {
    return ""
  }
  return [dict get $settings $key]
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Edge of the die that a port's pin touches
proc pin_edge {bterm} {
  global die
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}

proc check_sides {sides} {
  global block
  dict for {pattern side} $sides {
    set wrong {}
    set count 0
    foreach bterm [$block getBTerms] {
      if {![string match $pattern [$bterm getName]]} continue
      incr count
      if {[pin_edge $bterm] ne $side} {
        lappend wrong [$bterm getName]
      }
    }
    rule "pins $pattern" [expr {$count > 0 && [llength $wrong] == 0}] \
      "$count on the $side edge expected, [llength $wrong] elsewhere [lrange $wrong 0 3]"
  }
}

# Scan chains traced from each scan_in port through SCD and Q, through the
# buffers that repair puts on the way and through lockup latches
proc next_scan_input {net} {
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return $inst
      }
      set master [[$inst getMaster] getName]
      if {[regexp {__(buf|clkbuf|dlygate|dlymetal)} $master]} {
        set output [$inst findITerm X]
      } elseif {[regexp {__dlxtn_} $master] && [[$iterm getMTerm] getName] eq "D"} {
        set output [$inst findITerm Q]
      } else {
        continue
      }
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
  return "NULL"
}

proc check_chains {expected} {
  global block
  set flops 0
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
      incr flops
    }
  }
  set stitched 0
  set chains   0
  foreach bterm [$block getBTerms] {
    if {![string match {scan_in\[*\]} [$bterm getName]]} continue
    set net    [$bterm getNet]
    set length 0
    while {$net ne "NULL"} {
      set inst [next_scan_input $net]
      if {$inst eq "NULL"} break
      incr length
      set net [[$inst findITerm Q] getNet]
    }
    if {$length > 0} {
      incr chains
      incr stitched $length
    }
  }
  rule "scan chains" [expr {$chains == $expected}] "$chains stitched, $expected required"
  rule "scan flops on chains" [expr {$flops > 0 && $stitched == $flops}] "$stitched of $flops scan flops"
}

# Highest layer of any signal pin
proc top_signal_layer {} {
  global block
  set top 0
  set name none
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getRoutingLevel] > $top} {
          set top  [$layer getRoutingLevel]
          set name [$layer getName]
        }
      }
    }
  }
  return [list $top $name]
}

# -----------------------------------------------------------------------------
# Partition
# -----------------------------------------------------------------------------

if {$level eq "tpg_part"} {

  # Utilization of cells and taps over the core. The target holds for the
  # final layout. A placed database has no tree, repairs or diodes yet, so
  # it is held to the target divided by their growth.
  set cell_area 0.0
  set routed 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} continue
    if {[string match *decap* [$master getName]]} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  set core_area   [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {100.0 * $cell_area / $core_area}]
  set target      [expr {$routed ? 54.0 : 54.0 / [setting FINAL_CELL_GROWTH]}]
  rule "utilization setting" [expr {[setting CORE_UTILIZATION] == 54}] "CORE_UTILIZATION [setting CORE_UTILIZATION], 54 required"
  rule "utilization" [expr {abs($utilization - $target) <= 3.0}] \
    [format "%.1f%% %s, %.1f +/- 3 required" $utilization [expr {$routed ? "routed" : "placed"}] $target]

  # Pin sides
  check_sides {
    fe_data*   south
    xing_*     south
    sum_*      north
    cor_*      north
    cfg_*      north
    clk        north
    rst_n      north
    test_mode  north
    scan_*     north
  }

  # Front-end window and spread
  set xs {}
  foreach bterm [$block getBTerms] {
    if {[string match {fe_data*} [$bterm getName]]} {
      set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
      lappend xs [um [expr {([$box xMin] + [$box xMax]) / 2 - [$die xMin]}]]
    }
  }
  set xs    [lsort -real $xs]
  set pitch [expr {([lindex $xs end] - [lindex $xs 0]) / ([llength $xs] - 1)}]
  set step  [expr {([setting FE_WINDOW] - 1.6) / ([llength $xs] - 1)}]
  rule "front-end window" [expr {[lindex $xs 0] >= 0.0 && [lindex $xs end] <= [setting FE_WINDOW]}] \
    [format "%d pins from x %.2f to %.2f um, FE_WINDOW %s" [llength $xs] [lindex $xs 0] [lindex $xs end] [setting FE_WINDOW]]
  rule "front-end spread" [expr {abs($pitch - $step) <= 0.05}] [format "%.3f um mean pitch, %.3f required" $pitch $step]

  # Clock pin at the centre of the north edge
  set box    [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
  set offset [um [expr {([$box xMin] + [$box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2}]]
  rule "clock pin centred" [expr {abs($offset) <= 2.0}] [format "%.2f um from the centre" $offset]

  # Scan
  rule "scan chain setting" [expr {[setting SCAN_CHAINS] == 2}] "SCAN_CHAINS [setting SCAN_CHAINS], 2 required"
  check_chains 2

  # Routing layers
  lassign [top_signal_layer] top name
  rule "routing layer setting" [expr {[setting MAX_ROUTING_LAYER] eq "met4"}] "MAX_ROUTING_LAYER [setting MAX_ROUTING_LAYER], met4 required"
  set limit [[[ord::get_db_tech] findLayer met4] getRoutingLevel]
  rule "pin layers" [expr {$top <= $limit}] "highest signal pin on $name"
  set supply_layers {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend supply_layers [[$box getTechLayer] getName]
        }
      }
    }
  }
  set supply_layers [lsort -unique $supply_layers]
  rule "supply pins on met4" [expr {$supply_layers eq "met4"}] "supply pins on [join $supply_layers {, }]"
}

# -----------------------------------------------------------------------------
# Top
# -----------------------------------------------------------------------------

if {$level eq "tpg_top"} {

  # Macro orientations
  set orientations {
    u_pll   R0
    u_ram0  R180
    u_ram1  MY
    u_ram2  R0
    u_ram3  R0
    u_ram4  R0
    u_ram5  R0
    u_ram6  MX
    u_ram7  R0
    u_part0 R0
    u_part1 R0
    u_part2 MY
    u_part3 MY
  }
  set macros [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set macros [lindex [split [$inst getName] /] 0] $inst
    }
  }
  dict for {name orientation} $orientations {
    if {![dict exists $macros $name]} {
      rule "macro $name" 0 "not found"
      continue
    }
    set inst [dict get $macros $name]
    rule "orientation $name" [expr {[$inst getOrient] eq $orientation}] "[$inst getOrient], $orientation required"
  }

  # Channels between macros that face each other
  proc gap {a b} {
    set box_a [$a getBBox]
    set box_b [$b getBBox]
    set overlap_x [expr {min([$box_a xMax], [$box_b xMax]) - max([$box_a xMin], [$box_b xMin])}]
    set overlap_y [expr {min([$box_a yMax], [$box_b yMax]) - max([$box_a yMin], [$box_b yMin])}]
    if {$overlap_y > 0 && $overlap_x <= 0} {
      return [um [expr {-$overlap_x}]]
    }
    if {$overlap_x > 0 && $overlap_y <= 0} {
      return [um [expr {-$overlap_y}]]
    }
    return ""
  }
  set names [lsort [dict keys $macros]]
  foreach a $names {
    foreach b $names {
      if {$a >= $b || $a eq "u_pll" || $b eq "u_pll"} continue
      set width [gap [dict get $macros $a] [dict get $macros $b]]
      if {$width eq "" || $width > 200.0} continue
      if {[string match u_part* $a] && [string match u_part* $b]} {
        rule "channel $a $b" [expr {$width >= 10.0 && $width <= 20.0}] [format "%.2f um, at most 20 required" $width]
      } else {
        rule "channel $a $b" [expr {$width >= 59.99}] [format "%.2f um, 60 required" $width]
      }
    }
  }

  # PLL keep-out
  set halo [setting PLL_HALO]
  rule "PLL halo setting" [expr {$halo == 20}] "PLL_HALO $halo, 20 required"
  set pll  [dict get $macros u_pll]
  set box  [$pll getBBox]
  set keep [list [expr {[$box xMin] - 20 * $dbu}] [expr {[$box yMin] - 20 * $dbu}] \
                 [expr {[$box xMax] + 20 * $dbu}] [expr {[$box yMax] + 20 * $dbu}]]
  lassign $keep keep_x0 keep_y0 keep_x1 keep_y1
  set intruders {}
  foreach inst [$block getInsts] {
    if {$inst eq $pll} continue
    set cell [$inst getBBox]
    if {[$cell xMin] < $keep_x1 && [$cell xMax] > $keep_x0 && [$cell yMin] < $keep_y1 && [$cell yMax] > $keep_y0} {
      lappend intruders [$inst getName]
    }
  }
  rule "PLL keep-out cells" [expr {[llength $intruders] == 0}] "[llength $intruders] cells in the halo [lrange $intruders 0 3]"
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] <= $keep_x0 && [$area yMin] <= $keep_y0 && [$area xMax] >= $keep_x1 && [$area yMax] >= $keep_y1} {
      set covered 1
    }
  }
  rule "PLL placement blockage" $covered "over the PLL and its halo"
  set layers {}
  foreach obstruction [$block getObstructions] {
    set area [$obstruction getBBox]
    if {[$area xMin] <= $keep_x0 && [$area yMin] <= $keep_y0 && [$area xMax] >= $keep_x1 && [$area yMax] >= $keep_y1} {
      lappend layers [[$area getTechLayer] getName]
    }
  }
  set missing {}
  foreach layer {met1 met2 met3 met4} {
    if {$layer ni $layers} {
      lappend missing $layer
    }
  }
  rule "PLL routing blockage" [expr {[llength $missing] == 0}] "met1 to met4 required, missing [join $missing {, }]"

  # Pin sides
  check_sides {
    fe_data*   south
    fe_first   south
    trg_*      north
    ref_clk    west
    sc_clk     west
    sc_rst_n   west
    core_rst_n west
    ref_rst_n  west
    reg_*      west
    scan_*     west
    test_mode  west
  }

  # Each partition's front-end bits in its own quarter of the south edge
  set quarter [expr {[$die dx] / 4.0}]
  set outside 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^fe_data\[(\d+)\]$} [$bterm getName] -> bit]} continue
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x   [expr {([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]}]
    if {int($x / $quarter) != $bit / 112} {
      incr outside
    }
  }
  rule "front-end quarters" [expr {$outside == 0}] "$outside bits outside their partition's quarter"

  # Scan
  rule "scan chain setting" [expr {[setting SCAN_CHAINS] == 2}] "SCAN_CHAINS [setting SCAN_CHAINS], 2 required"
  check_chains 2

  # Routing layers
  lassign [top_signal_layer] top name
  rule "routing layer setting" [expr {[setting MAX_ROUTING_LAYER] eq "met5"}] "MAX_ROUTING_LAYER [setting MAX_ROUTING_LAYER], met5 required"
  set limit [[[ord::get_db_tech] findLayer met5] getRoutingLevel]
  rule "pin layers" [expr {$top <= $limit}] "highest signal pin on $name"
}

# -----------------------------------------------------------------------------
# Result
# -----------------------------------------------------------------------------

if {$failures > 0} {
  puts "check_floorplan: $level FAIL, $failures rules failed"
  exit 1
}
puts "check_floorplan: $level PASS"

# -----------------------------------------------------------------------------
# cts.tcl
# Top clock trunk, branches and timing repair
# -----------------------------------------------------------------------------

set stage_start   [clock seconds]
set stage_input   $::env(RESULTS_DIR)/3_place.odb
set scan_stitched 1
source flow/common/open.tcl
set_dont_use $::env(DONT_USE_CELLS)
set dbu [$block getDbUnitsPerMicron]

# conb_1 beside some cells breaks the npc.2 rule, so it keeps a site clear on
# either side in every legalization.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# The tree is sized with the slow corner's delays, where its slew limit binds.
sta::set_cmd_scene [sta::find_scene slow]
repair_clock_inverters

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc location {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [microns $x] [microns $y]]
}

# The place of the pin nearest the centre of a group of pins. Their centre
# itself can fall inside an SRAM, from where legalization would move a cell
# hundreds of microns.
proc centre {places} {
  set sum_x 0.0
  set sum_y 0.0
  foreach place $places {
    set sum_x [expr {$sum_x + [lindex $place 0]}]
    set sum_y [expr {$sum_y + [lindex $place 1]}]
  }
  set x [expr {$sum_x / [llength $places]}]
  set y [expr {$sum_y / [llength $places]}]
  set best ""
  foreach place $places {
    set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $place
    }
  }
  return $nearest
}

# -----------------------------------------------------------------------------
# Slew budget and stage pitch
# -----------------------------------------------------------------------------

# Tree pins are held to four fifths of the SDC's design-wide max transition
# at ss, which leaves room for routing detours. Clock pins must meet
# sign-off's 150 ps at tt, about 0.2 ns at ss, so every macro pin and clock
# gate has its own buffer beside it, the registers hang on the tree
# builder's leaves, and leaves over that limit are split after the tree.
set channel [open $::env(SDC_FILE)]
set found [regexp {set_max_transition\s+([0-9.]+)\s+\[current_design\]} [read $channel] -> max_slew]
close $channel
if {!$found} {
  error "cts: no design-wide set_max_transition in $::env(SDC_FILE)"
}
set clock_slew [expr {0.8 * $max_slew}]
set clock_cell sky130_fd_sc_hd__clkbuf_16

# Input capacitance and rise transition table of a cell in a Liberty view
proc transition_table {lib cell} {
  set channel [open $lib]
  set text [read $channel]
  close $channel
  set start [string first "cell (\"$cell\")" $text]
  if {$start < 0 ||
      ![regexp -start $start {pin \("A"\) \{[^\}]*?\scapacitance : ([0-9.]+);} $text -> input_cap] ||
      ![regexp -start $start {rise_transition \("[^"]*"\) \{\s*index_1\("[^"]*"\);\s*index_2\("([^"]*)"\);\s*values\("([^"]*)"} \
         $text -> loads transitions]} {
    error "cts: no input capacitance or rise transition of $cell in $lib"
  }
  return [list $input_cap [split [string map {" " ""} $loads] ,] [split [string map {" " ""} $transitions] ,]]
}

# Linear interpolation in the first row of a table: the load at which the
# transition reaches a value, or the transition at a load
proc table_lookup {from to value} {
  for {set index 1} {$index < [llength $from]} {incr index} {
    set low  [lindex $from [expr {$index - 1}]]
    set high [lindex $from $index]
    if {$high >= $value} {
      set share [expr {($value - $low) / ($high - $low)}]
      return [expr {[lindex $to [expr {$index - 1}]] + $share * ([lindex $to $index] - [lindex $to [expr {$index - 1}]])}]
    }
  }
  return ""
}

# Input capacitance of the clock buffer, and the load at which its rise
# transition at ss reaches the budget, from the kit's slow view
set kit_lib [lsearch -inline $::env(SLOW_LIB_FILES) *sky130_fd_sc_hd__ss_*]
lassign [transition_table $kit_lib $clock_cell] input_cap loads transitions
set load_limit [table_lookup $transitions $loads $clock_slew]
if {$load_limit eq ""} {
  error "cts: $clock_cell never reaches $clock_slew ns in $kit_lib"
}

# Clock pins of registers, SRAMs and clock gates are held to sign-off's
# 150 ps at tt, with a tenth kept for routing. The tree is built at ss, so
# the leaf limit is the ss transition of the clock buffer at the load where
# its tt transition reaches that figure.
set pin_slew_tt  [expr {0.9 * 0.150}]
set typical_lib  [string map {ss_100C_1v60 tt_025C_1v80} $kit_lib]
lassign [transition_table $typical_lib $clock_cell] -> typical_loads typical_transitions
set pin_load     [table_lookup $typical_transitions $typical_loads $pin_slew_tt]
set pin_slew     [table_lookup $loads $transitions $pin_load]
if {$pin_load eq "" || $pin_slew eq ""} {
  error "cts: no leaf slew limit from $clock_cell in $typical_lib and $kit_lib"
}

# A trunk stage drives its wire and up to three clock buffers: the next
# stage, its hub and a partition branch. A hub drives heads that stand
# beside it. The wire capacitance comes in F/m.
set wire_cap   [expr {[est::wire_clk_capacitance [sta::cmd_scene]] * 1e6}]
set pitch      [expr {($load_limit - 3 * $input_cap) / $wire_cap}]
set hub_fanout [expr {int(floor($load_limit / ($input_cap + 20 * $wire_cap)))}]
puts [format "clock slew budget %.2f ns at ss: %s drives %.1f fF, stage pitch %.0f um, hub fanout %d" \
  $clock_slew $clock_cell [expr {$load_limit * 1e3}] $pitch $hub_fanout]
set gate_reach [expr {($pin_load - $input_cap) / $wire_cap}]
puts [format "clock pin slew limit %.3f ns at ss (%.3f ns at tt), %.1f fF, gate reach %.0f um" \
  $pin_slew $pin_slew_tt [expr {$pin_load * 1e3}] $gate_reach]

# -----------------------------------------------------------------------------
# Clock inputs
# -----------------------------------------------------------------------------

proc mux_output {mux} {
  return [get_pins $mux/u_mux/X]
}

proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# One name at a time, since a list of escaped names is read as one pattern
proc pins_of {names} {
  return [lmap name $names {get_pins $name}]
}

proc input_iterms {net} {
  return [lmap iterm [$net getITerms] {if {![$iterm isInputSignal]} continue; set iterm}]
}

# Registers of clk_ref and clk_sc, for the test-mode balance
set test_groups [dict create]
foreach mux {u_ref_clock_mux u_sc_clock_mux} {
  set pins {}
  set net [sta::sta_to_db_net [get_nets -of_objects [mux_output $mux]]]
  foreach iterm [input_iterms $net] {
    set inst [$iterm getInst]
    if {[string match *dlclkp* [[$inst getMaster] getName]]} {
      lappend pins {*}[lmap load [input_iterms [[$inst findITerm GCLK] getNet]] {pin_name $load}]
    } else {
      lappend pins [pin_name $iterm]
    }
  }
  dict set test_groups $mux $pins
}

# Each clock input gets a clock buffer beside its pin, since the port's
# driver would otherwise see the whole wire to the PLL and the muxes.
set core     [$block getCoreArea]
set core_x   [microns [$core xMin]]
set core_y   [microns [$core yMin]]
set core_top [microns [$core yMax]]
set core_end [microns [$core xMax]]
foreach port {ref_clk sc_clk scan_clk} {
  set bterm [$block findBTerm $port]
  set loads [lmap iterm [input_iterms [$bterm getNet]] {pin_name $iterm}]
  set box   [$bterm getBBox]
  set x     [expr {min(max([microns [$box xMin]], $core_x + 5), $core_end - 5)}]
  set y     [expr {min(max([microns [$box yMin]], $core_y + 5), $core_top - 5)}]
  insert_buffer -buffer_cell $clock_cell -load_pins [pins_of $loads] -location [list $x $y] \
    -buffer_name ${port}_input -net_name ${port}_input_net
}

# The PLL's REF pin gets a buffer of its own just outside the PLL's halo and
# clearance, level with the pin: fed over about 770 um from the ref_clk
# buffer it reached 0.171 ns at tt (run tpg_top-grt-6).
set ref_pin  [sta::sta_to_db_pin [get_pins u_pll/REF]]
set pll_edge [microns [[[$ref_pin getInst] getBBox] xMax]]
lassign [location $ref_pin] ref_x ref_y
insert_buffer -buffer_cell $clock_cell -load_pins [get_pins u_pll/REF] \
  -location [list [expr {$pll_edge + $::env(PLL_HALO) + $::env(PLL_CLEARANCE) + 2}] $ref_y] \
  -buffer_name pll_ref -net_name pll_ref_net

# -----------------------------------------------------------------------------
# Clock gates
# -----------------------------------------------------------------------------

# Every clock gate stands among its registers and drives a buf_16 beside
# it, which drives the root of the gate's own tree. The gate alone cannot
# drive the wire to a root that the tree builder places hundreds of microns
# away. A buf_16 rather than a clock buffer, because the tree builder skips
# a net that one of its own clock buffers drives (CTS-0105). The tree step
# left drivers up to 300 um from their gates, so the drivers are put back
# beside their gates after the tree and again after timing repair.
set gate_registers [dict create]
set gate_drivers   [dict create]
set tree_nets      {}
set gates [lmap gate [get_cells -hier * -filter "ref_name =~ *dlclkp*"] {sta::sta_to_db_inst $gate}]

# A gate whose registers spread over more than one square of a quarter
# pitch is split: a copy of the gate, on the same clock, enable and test
# enable, serves each further square. The tree builder stops dividing a net
# at 15 sinks whatever their spread, and one engine's gate held 25 registers
# over 1,219 x 457 um, whose leaves of 16 registers over 647 um reached
# 0.25 ns at tt (run tpg_top-grt-6). Each copy is a branch of its own.
set gate_square [expr {$pitch / 4}]
set gate_copies {}
foreach inst $gates {
  set iterms [input_iterms [[$inst findITerm GCLK] getNet]]
  set places [lmap iterm $iterms {location $iterm}]
  set xs [lmap place $places {lindex $place 0}]
  set ys [lmap place $places {lindex $place 1}]
  set low_x [tcl::mathfunc::min {*}$xs]
  set low_y [tcl::mathfunc::min {*}$ys]
  set columns [expr {max(1, int(ceil(([tcl::mathfunc::max {*}$xs] - $low_x) / $gate_square)))}]
  set rows    [expr {max(1, int(ceil(([tcl::mathfunc::max {*}$ys] - $low_y) / $gate_square)))}]
  set width   [expr {max(1e-3, ([tcl::mathfunc::max {*}$xs] - $low_x) / $columns)}]
  set height  [expr {max(1e-3, ([tcl::mathfunc::max {*}$ys] - $low_y) / $rows)}]
  set squares [dict create]
  foreach iterm $iterms place $places {
    lassign $place x y
    set column [expr {min($columns - 1, int(($x - $low_x) / $width))}]
    set row    [expr {min($rows - 1, int(($y - $low_y) / $height))}]
    dict lappend squares $column,$row $iterm
  }
  foreach iterms [lrange [dict values $squares] 1 end] {
    set number [expr {[llength $gate_copies] + 1}]
    set copy [odb::dbInst_create $block [$inst getMaster] clock_gate_copy$number]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    set net [odb::dbNet_create $block clock_gate_copy${number}_net]
    [$copy findITerm GCLK] connect $net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    lappend gate_copies $copy
  }
}
puts "clock gates: [llength $gates], [llength $gate_copies] copies for squares of [format %.0f $gate_square] um"
set gates [concat $gates $gate_copies]

foreach inst $gates {
  set loads [input_iterms [[$inst findITerm GCLK] getNet]]
  lassign [centre [lmap iterm $loads {location $iterm}]] x y
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  dict set gate_registers [$inst getName]/CLK [lmap iterm $loads {pin_name $iterm}]
}
detailed_placement

foreach inst $gates {
  set box   [$inst getBBox]
  set place [list [microns [expr {[$box xMax] + $dbu}]] [microns [$box yMin]]]
  set pins  [dict get $gate_registers [$inst getName]/CLK]
  set driver [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_16 -load_pins [pins_of $pins] \
    -location $place -buffer_name gated_clock -net_name gated_clock_net]
  lappend tree_nets [get_full_name [get_nets -of_objects [get_pins [get_full_name $driver]/X]]]
  dict set gate_drivers $inst [sta::sta_to_db_inst $driver]
}
detailed_placement

proc rejoin_gate_drivers {} {
  global gate_drivers dbu
  set moved 0
  dict for {gate driver} $gate_drivers {
    set gate_box   [$gate getBBox]
    set driver_box [$driver getBBox]
    if {abs([$gate_box xMax] - [$driver_box xMin]) + abs([$gate_box yMin] - [$driver_box yMin]) > 20 * $dbu} {
      $driver setLocation [expr {[$gate_box xMax] + $dbu}] [$gate_box yMin]
      incr moved
    }
  }
  if {$moved} {
    detailed_placement
  }
  return $moved
}

# -----------------------------------------------------------------------------
# clk_ref and clk_sc
# -----------------------------------------------------------------------------

# Each of these trees has a root buffer beside its mux, a tap for its free
# registers and the clock gates' branches, balanced against each other below.
set domains [dict create]
foreach {mux domain} {u_ref_clock_mux clk_ref u_sc_clock_mux clk_sc} {
  set net  [sta::sta_to_db_net [get_nets -of_objects [mux_output $mux]]]
  set free {}
  set places {}
  set groups [dict create]
  foreach iterm [input_iterms $net] {
    set name [pin_name $iterm]
    if {[dict exists $gate_registers $name]} {
      dict set groups $name [list $name [dict get $gate_registers $name] 0.0]
    } else {
      lappend free $name
      lappend places [location $iterm]
    }
  }
  set place [centre $places]
  set tap [get_full_name [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_16 -load_pins [pins_of $free] \
    -location $place -buffer_name ${domain}_tap -net_name ${domain}_tap_net]]
  lappend tree_nets [get_full_name [get_nets -of_objects [get_pins $tap/X]]]
  dict set groups tap [list $tap/A $free 0.0]
  set loads [lmap iterm [input_iterms $net] {pin_name $iterm}]
  insert_buffer -buffer_cell $clock_cell -load_pins [pins_of $loads] \
    -location [location [sta::sta_to_db_pin [mux_output $mux]]] -buffer_name ${domain}_root -net_name ${domain}_root_net
  dict set domains $mux $groups
}

# -----------------------------------------------------------------------------
# Sinks of clk_core
# -----------------------------------------------------------------------------

set root_net [get_full_name [get_nets -of_objects [mux_output u_core_clock_mux]]]

# The partition's own insertion delay, as its slow view gives it
set partition_lib [lsearch -inline $::env(SLOW_LIB_FILES) *tpg_part*]
set channel [open $partition_lib]
set found [regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} \
  [read $channel] -> partition_latency]
close $channel
if {!$found} {
  error "cts: no max_clock_tree_path in $partition_lib"
}
puts [format "partition insertion delay from its slow view: %.3f ns" $partition_latency]

# Each partition pin, SRAM clock pin and clock gate gets a branch, and the
# free registers a tap for each square of a quarter pitch that holds any,
# which keeps each tap's tree to a few levels. An entry holds its kind, its
# load pin, the place of its end, the offset of its clocked pins and those
# pins.
set branches      {}
set registers     {}
set partition_top 0
set srams         {}
foreach iterm [input_iterms [sta::sta_to_db_net [get_nets $root_net]]] {
  set name   [pin_name $iterm]
  set inst   [$iterm getInst]
  set master [$inst getMaster]
  set place  [location $iterm]
  if {[$master getName] eq "tpg_part"} {
    lappend branches [list partition $name $place $partition_latency [list $name]]
    set partition_top [expr {max($partition_top, [microns [[$inst getBBox] yMax]])}]
  } elseif {[$master isBlock]} {
    lappend branches [list sram $name $place 0.0 [list $name]]
    lappend srams $inst
  } elseif {[dict exists $gate_registers $name]} {
    lappend branches [list gate $name $place 0.0 [dict get $gate_registers $name]]
  } else {
    lappend registers [list $name {*}$place]
  }
}

set tap_side [expr {$pitch / 4}]
set squares  [dict create]
foreach entry $registers {
  lassign $entry name x y
  dict lappend squares [expr {int(($x - $core_x) / $tap_side)}],[expr {int(($y - $core_y) / $tap_side)}] $entry
}
dict for {key entries} $squares {
  set place [centre [lmap entry $entries {lrange $entry 1 2}]]
  lappend branches [list tap tap $place 0.0 [lmap entry $entries {lindex $entry 0}]]
}
puts "clk_core loads: [llength $branches] branches, [llength $registers] registers on [dict size $squares] taps"

# -----------------------------------------------------------------------------
# Trunk
# -----------------------------------------------------------------------------

# The trunk leaves the clock mux, climbs east of the PLL halo and its
# clearance to midway between the inner SRAM row and the core's north edge,
# and runs east to the easternmost branch. Its stages stand at equal steps
# of at most one pitch along that path, the first beside the mux.
set inner_top 0
foreach inst $srams {
  set box [$inst getBBox]
  if {[microns [$box yMin]] > $partition_top} {
    set inner_top [expr {max($inner_top, [microns [$box yMax]])}]
  }
}
set trunk_y   [expr {($inner_top + $core_top) / 2.0}]
set pll_box   [[sta::sta_to_db_inst [get_cells u_pll]] getBBox]
set trunk_x   [expr {[microns [$pll_box xMax]] + $::env(PLL_HALO) + $::env(PLL_CLEARANCE)}]
set trunk_end $trunk_x
foreach entry $branches {
  set trunk_end [expr {max($trunk_end, [lindex $entry 2 0])}]
}
lassign [location [sta::sta_to_db_pin [mux_output u_core_clock_mux]]] mux_x mux_y
set path [list [list $mux_x $mux_y] [list $trunk_x $mux_y] [list $trunk_x $trunk_y] [list $trunk_end $trunk_y]]

proc path_length {path} {
  set length 0.0
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  return $length
}

proc path_point {path distance} {
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    set step [path_length [list $from $to]]
    if {$distance <= $step || $to eq [lindex $path end]} {
      set share [expr {$step > 0 ? min(1.0, $distance / $step) : 0.0}]
      return [list [expr {[lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0])}] \
                   [expr {[lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1])}]]
    }
    set distance [expr {$distance - $step}]
  }
}

set trunk_length [path_length $path]
set steps  [expr {max(1, int(ceil($trunk_length / $pitch)))}]
set stages {}
for {set step 0} {$step <= $steps} {incr step} {
  lappend stages [path_point $path [expr {$trunk_length * $step / $steps}]]
}
puts [format "trunk: %d stages at %.1f um along %.1f um, y %.1f um, x %.1f to %.1f um" \
  [llength $stages] [expr {$trunk_length / $steps}] $trunk_length $trunk_y $mux_x $trunk_end]

# Each branch leaves the stage nearest its end
set stage_branches [dict create]
foreach entry $branches {
  lassign [lindex $entry 2] x y
  set nearest 0
  set best 1e12
  for {set stage 0} {$stage < [llength $stages]} {incr stage} {
    lassign [lindex $stages $stage] stage_x stage_y
    set distance [expr {abs($x - $stage_x) + abs($y - $stage_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $stage
    }
  }
  dict lappend stage_branches $nearest $entry
}

# -----------------------------------------------------------------------------
# Branches
# -----------------------------------------------------------------------------

# A branch runs from its stage along the stage's row to the end's x and
# then straight to the end, with a buffer at the stage and at least one every
# pitch. Partition and SRAM pins get a buffer of their own beside them, and
# a tap is a buf_16 at the centre of its registers for the same reason as a
# gate's driver. A clock gate gets one beside it only where its last segment
# is longer than a clock buffer can drive within the clock pin limit, since
# each buffer there raises the latest branch, to which every other is
# balanced (gate pins up to 700 um from their buffer reached 0.25 ns at tt
# in run tpg_top-grt-6). Buffers go in from the end back to the stage, so each new
# one drives the last.
set groups   [dict create]
proc add_branch {entry from} {
  global pitch clock_cell groups tree_nets gate_reach
  lassign $entry kind name place offset clocked
  lassign $place end_x end_y
  lassign $from from_x from_y
  set along    [expr {abs($end_x - $from_x)}]
  set down     [expr {abs($end_y - $from_y)}]
  set length   [expr {$along + $down}]
  set segments [expr {max(1, int(ceil($length / $pitch)))}]

  switch $kind {
    tap {
      set buffer [get_full_name [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_16 -load_pins [pins_of $clocked] \
        -location $place -buffer_name clk_core_tap -net_name clk_core_tap_net]]
      lappend tree_nets [get_full_name [get_nets -of_objects [get_pins $buffer/X]]]
      set load $buffer/A
      set name "tap [format {%.0f %.0f} {*}$place]"
    }
    gate {
      set load $name
      if {$length / $segments > $gate_reach} {
        set buffer [get_full_name [insert_buffer -buffer_cell $clock_cell -load_pins [get_pins $name] \
          -location $place -buffer_name clk_core_branch -net_name clk_core_branch_net]]
        set load $buffer/A
      }
    }
    default {
      set buffer [get_full_name [insert_buffer -buffer_cell $clock_cell -load_pins [get_pins $name] \
        -location $place -buffer_name clk_core_branch -net_name clk_core_branch_net]]
      set load $buffer/A
    }
  }
  for {set segment 1} {$segment <= $segments} {incr segment} {
    set distance [expr {$length * $segment / $segments}]
    if {$distance <= $down} {
      set point [list $end_x [expr {$end_y + ($from_y > $end_y ? $distance : -$distance)}]]
    } else {
      set rest [expr {$distance - $down}]
      set point [list [expr {$end_x + ($from_x > $end_x ? $rest : -$rest)}] $from_y]
    }
    set buffer [get_full_name [insert_buffer -buffer_cell $clock_cell -load_pins [get_pins $load] \
      -location $point -buffer_name clk_core_branch -net_name clk_core_branch_net]]
    set load $buffer/A
  }
  dict set groups $name [list $load $clocked $offset]
}

proc load_pins {entry} {
  lassign $entry kind name place offset clocked
  return [expr {$kind eq "tap" ? $clocked : [list $name]}]
}

# Stage buffers, each taking every load that is not yet served. A partition
# branch leaves the stage directly, since the partitions set the latest
# arrival. The other branches of a stage share hubs beside it.
set loads [lmap iterm [input_iterms [sta::sta_to_db_net [get_nets $root_net]]] {pin_name $iterm}]
for {set stage 0} {$stage < [llength $stages]} {incr stage} {
  set place [lindex $stages $stage]
  insert_buffer -buffer_cell $clock_cell -load_pins [pins_of $loads] -location $place \
    -buffer_name clk_core_trunk -net_name clk_core_trunk_net
  if {![dict exists $stage_branches $stage]} continue

  set shared {}
  foreach entry [dict get $stage_branches $stage] {
    if {[lindex $entry 0] eq "partition"} {
      set loads [lmap pin $loads {if {$pin eq [lindex $entry 1]} continue; set pin}]
      add_branch $entry $place
    } else {
      lappend shared $entry
    }
  }
  for {set first 0} {$first < [llength $shared]} {incr first $hub_fanout} {
    set group  [lrange $shared $first [expr {$first + $hub_fanout - 1}]]
    set served [concat {*}[lmap entry $group {load_pins $entry}]]
    set loads  [lmap pin $loads {if {$pin in $served} continue; set pin}]
    insert_buffer -buffer_cell $clock_cell -load_pins [pins_of $served] -location $place \
      -buffer_name clk_core_hub -net_name clk_core_hub_net
    foreach entry $group {
      add_branch $entry $place
    }
  }
}
if {[llength $loads]} {
  error "cts: [llength $loads] clk_core loads left off the trunk, first [lindex $loads 0]"
}

# -----------------------------------------------------------------------------
# Clock trees
# -----------------------------------------------------------------------------

# Only the listed nets get a tree, so the trunk and branches stay as placed:
# the taps, the gates' drivers, and clk_ref and clk_sc. Every listed net
# holds registers only, and the stage balances the partitions and SRAMs
# itself, so the tree builder's balancing of macro against register
# latencies has nothing to do and stays off. Clusters of at most 12
# registers within 50 um keep the leaves' wires short. The names go as plain
# words, since the tree builder does not read the braces that a Tcl list
# puts around a name with brackets.
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 50 \
  -repair_clock_nets -no_insertion_delay -clk_nets [join $tree_nets]
detailed_placement
puts "clock gate drivers put back: [rejoin_gate_drivers]"
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Branch balance
# -----------------------------------------------------------------------------

# Arrivals are taken with test_mode held at 0, so that clk_scan does not
# stand in for clk_core at the mux.
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports test_mode]

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Delay cells go ahead of the last buffer of a group's branch, coarse ones
# first, so that they stand beside the group rather than at its trunk hub.
# Their delays at ss are measured once, each in turn ahead of the earliest
# group, where they stay.
set delay_cells {sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s18_1 sky130_fd_sc_hd__clkbuf_1}
set cell_delay  [dict create]

source flow/tpg_top/clock_groups.tcl

proc add_delay {head cell name} {
  set end      [branch_end $head]
  set pin      [pin_name $end]
  set location [location $end]
  return [get_full_name [insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] \
    -location $location -buffer_name ${name}_delay -net_name ${name}_delay_net]]
}

# Receivers at the branch ends
# The first delay cell at a branch end would take the branch's long net, and
# its input gate is a quarter of the clock buffer's (0.213 against 0.852
# um2). With the delay cells there, global route put 1,146 antenna diodes on
# 57 clock nets, up to 50 on one, and 3,696 in all against 2,310 in
# tpg_top-route-6 (run tpg_top-route-8). Where the net into a branch end
# runs further than receiver_reach from its driver, a buffer of the branch
# end's own size goes in first beside it, so that the long net ends at the
# same gate area as before and the delay cells that follow sit on short nets.
# The ECO stage's delay cells then go in behind the same buffer. A receiver
# on every such group raised the latest group's insertion from 5.711 to 5.959
# ns at ss (scratch), so only a group that arrives receiver_gap or more
# before its target gets one. With that, a scratch run of this stage and of
# global route on the placement of tpg_top-route-8 gave 200 diodes on 19
# clock nets and 2,817 in all.
set receiver_reach 150.0
set receiver_gap   0.35

proc add_receivers {groups name target} {
  estimate_parasitics -placement
  set count 0
  dict for {key group} $groups {
    lassign $group head pins offset
    if {$target - [mean_arrival $pins] - $offset < $::receiver_gap} {
      continue
    }
    set end [branch_end $head]
    set driver ""
    foreach iterm [[$end getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    lassign [location $end] x y
    lassign [location $driver] driver_x driver_y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= $::receiver_reach} {
      continue
    }
    set master [[$end getInst] getMaster]
    if {![regexp {__(clk)?buf_\d+$} [$master getName]]} {
      set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
    }
    insert_buffer -buffer_cell [$master getName] -load_pins [get_pins [pin_name $end]] \
      -location [list $x $y] -buffer_name ${name}_receiver -net_name ${name}_receiver_net
    incr count
  }
  return $count
}

estimate_parasitics -placement
set receivers [add_receivers $groups clk_core [lindex [group_spread $groups] 1]]
dict for {mux domain_groups} $domains {
  set domain [dict get {u_ref_clock_mux clk_ref u_sc_clock_mux clk_sc} $mux]
  incr receivers [add_receivers $domain_groups $domain [lindex [group_spread $domain_groups] 1]]
}
detailed_placement
estimate_parasitics -placement
puts "branch-end receivers: $receivers"

set earliest ""
dict for {name group} $groups {
  lassign $group head pins offset
  set arrival [expr {[mean_arrival $pins] + $offset}]
  if {$earliest eq "" || $arrival < $earliest_arrival} {
    set earliest $name
    set earliest_arrival $arrival
  }
}
lassign [dict get $groups $earliest] head pins offset
foreach cell $delay_cells {
  set before [mean_arrival $pins]
  add_delay $head $cell clk_core
  estimate_parasitics -placement
  dict set cell_delay $cell [expr {[mean_arrival $pins] - $before}]
  if {[dict get $cell_delay $cell] <= 0.0} {
    error "cts: $cell adds no delay ahead of $head"
  }
}
puts "delay cells at ss: [join [dict values [dict map {cell value} $cell_delay {format {%s %.3f ns} [string map {sky130_fd_sc_hd__ {}} $cell] $value}]] {, }]"

# Each pass measures every group and adds the cells that fit its gap to the
# target: coarse cells while they fit, and in the last pass the finest cell
# while the gap exceeds half its delay. Parasitics are estimated afresh
# before each pass, since inserted cells leave them stale.
proc pad_pass {groups target name last {reserve 0.0}} {
  global cell_delay delay_cells
  detailed_placement
  estimate_parasitics -placement
  set cells 0
  dict for {key group} $groups {
    lassign $group head pins offset
    set gap [expr {$target - [mean_arrival $pins] - $offset - $reserve}]
    foreach cell $delay_cells {
      set delay [dict get $cell_delay $cell]
      set share [expr {$last && $cell eq [lindex $delay_cells end] ? 0.5 : 1.0}]
      while {$gap > $delay * $share} {
        add_delay $head $cell $name
        set gap [expr {$gap - $delay}]
        incr cells
      }
    }
  }
  return $cells
}

proc group_spread {groups} {
  set values {}
  dict for {key group} $groups {
    lassign $group head pins offset
    lappend values [expr {[mean_arrival $pins] + $offset}]
  }
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Every group of clk_core is delayed to the latest one
set natural {}
dict for {name group} $groups {
  lassign $group head pins offset
  lappend natural [list $name [expr {[mean_arrival $pins] + $offset}]]
}
set natural [lsort -real -decreasing -index 1 $natural]
set target  [lindex $natural 0 1]
puts "latest branches at ss: [join [lmap entry [lrange $natural 0 2] {format {%s %.3f ns} {*}$entry}] {, }]"
set cells [pad_pass $groups $target clk_core 0 0.4]
incr cells [pad_pass $groups $target clk_core 0 0.1]
incr cells [pad_pass $groups $target clk_core 1]
estimate_parasitics -placement
dict for {name group} $groups {
  lassign $group head pins offset
  set late [expr {[mean_arrival $pins] + $offset - $target}]
  if {$late > 0.1} {
    puts [format "late group %s: %.3f ns past the target, head %s" $name $late $head]
  }
}
estimate_parasitics -placement
puts [format "clk_core: %d delay cells, branches at %.3f .. %.3f ns" $cells {*}[group_spread $groups]]

# clk_ref and clk_sc, each to its own latest group
dict for {mux domain_groups} $domains {
  set domain [dict get {u_ref_clock_mux clk_ref u_sc_clock_mux clk_sc} $mux]
  set latest [lindex [group_spread $domain_groups] 1]
  set cells [pad_pass $domain_groups $latest $domain 0]
  incr cells [pad_pass $domain_groups $latest $domain 1]
  estimate_parasitics -placement
  puts [format "%s: %d delay cells, groups at %.3f .. %.3f ns" $domain $cells {*}[group_spread $domain_groups]]
}
unset_case_analysis [get_ports test_mode]

# -----------------------------------------------------------------------------
# Test-mode balance
# -----------------------------------------------------------------------------

# In the test modes clk_scan reaches every register through the three muxes,
# and the clk_core tree is far deeper than those of clk_ref and clk_sc. The
# scan clock is delayed ahead of the ref and sc muxes only, which their
# functional clocks never pass. With test_mode at 1 the arrivals carry
# scan_clk's input delay as data, the same on every path, so only their
# differences are used.
set_case_analysis 1 [get_ports test_mode]
estimate_parasitics -placement
set core_pins {}
set core_total 0.0
dict for {name group} $groups {
  lassign $group head pins offset
  foreach pin $pins {
    set core_total [expr {$core_total + [get_property [get_pins $pin] arrival_max_rise] + $offset}]
    lappend core_pins $pin
  }
}
set scan_target [expr {$core_total / [llength $core_pins]}]
set test_pads [dict create]
foreach mux {u_ref_clock_mux u_sc_clock_mux} {
  dict set test_pads $mux [list $mux/u_mux/A1 [dict get $test_groups $mux] 0.0]
}
set receivers [add_receivers $test_pads clk_scan $scan_target]
detailed_placement
estimate_parasitics -placement
puts "test-mode receivers: $receivers"
set before [group_spread $test_pads]
set cells [pad_pass $test_pads $scan_target clk_scan 0]
incr cells [pad_pass $test_pads $scan_target clk_scan 1]
estimate_parasitics -placement
puts [format "clk_scan: clk_ref and clk_sc from %.3f .. %.3f to %.3f .. %.3f ns against clk_core at %.3f ns, %d delay cells" \
  {*}$before {*}[group_spread $test_pads] $scan_target $cells]
unset_case_analysis [get_ports test_mode]
detailed_placement
report_cts

# Groups for the balance on extracted wires
# The ECO stage delays each group again on the routed tree, so the groups go
# to a file beside the database: domain, name, head pin, offset and pins.
set channel [open $results/4_cts_clock_groups.txt w]
dict for {name group} $groups {
  puts $channel [list clk_core $name {*}$group]
}
dict for {mux domain_groups} $domains {
  set domain [dict get {u_ref_clock_mux clk_ref u_sc_clock_mux clk_sc} $mux]
  dict for {name group} $domain_groups {
    puts $channel [list $domain $name {*}$group]
  }
}
dict for {mux group} $test_pads {
  puts $channel [list clk_scan $mux {*}$group]
}
close $channel


# -----------------------------------------------------------------------------
# Constraints against the tree
# -----------------------------------------------------------------------------

# The port budgets count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the SDC is read again.
set ::clock_tree_built 1
estimate_parasitics -placement
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
read_sdc $::env(SCAN_SDC_FILE)
append sdc_log [utl::teeStringEnd]

# -----------------------------------------------------------------------------
# Timing repair at both corners
# -----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup -hold \
  -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -hold_margin  $::env(HOLD_SLACK_MARGIN) \
  -repair_tns   100 \
  -verbose
detailed_placement
puts "clock gate drivers put back: [rejoin_gate_drivers]"
optimize_mirroring
check_placement -verbose
global_connect

# -----------------------------------------------------------------------------
# Reports and database
# -----------------------------------------------------------------------------

estimate_parasitics -placement
set report_stage 4_cts
source flow/common/report.tcl

source flow/common/checks.tcl
write_db $results/4_cts.odb

# The tree is judged at ss and tt in func and shift, each corner and mode in
# a session of its own, two at a time
set ::env(CLOCK_REPORT_DB) $results/4_cts.odb
foreach corner {slow typical} {
  set ::env(CLOCK_REPORT_CORNER) $corner
  set sessions {}
  foreach mode {func shift} {
    set ::env(SIGNOFF_MODE) $mode
    lappend sessions [open "|$::env(OPENROAD_EXE) -exit -no_init -no_splash flow/tpg_top/clock_report.tcl 2>@1" r]
  }
  unset ::env(SIGNOFF_MODE)
  foreach session $sessions {
    foreach line [split [read $session] \n] {
      if {[regexp {^clock tree |ERROR|^Error} $line]} {
        puts $line
      }
    }
    close $session
  }
}
puts [format "4_cts: stage time %.1f min" [expr {([clock seconds] - $stage_start) / 60.0}]]

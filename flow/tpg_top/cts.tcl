# -----------------------------------------------------------------------------
# cts.tcl
# Top clock trunk, branches and timing repair
# -----------------------------------------------------------------------------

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

# -----------------------------------------------------------------------------
# Sinks of clk_core
# -----------------------------------------------------------------------------

set mux_output [get_pins -of_objects [get_cells u_core_clock_mux/*] -filter "direction == output"]
set root_net   [get_full_name [get_nets -of_objects $mux_output]]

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

# Partition, SRAM and clock-gate pins each get a branch of their own, and the
# registers a tap per trunk stage. A branch is balanced on the registers it
# clocks, and a partition pin leads them by the partition's insertion delay.
set branches      {}
set register_pins {}
set srams         {}
set partition_top 0
foreach pin [get_pins -of_objects [get_nets $root_net] -filter "direction == input"] {
  set name  [get_full_name $pin]
  set iterm [sta::sta_to_db_pin $pin]
  set inst  [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  set x [microns $x]
  set y [microns $y]
  set master [[$inst getMaster] getName]
  if {$master eq "tpg_part"} {
    lappend branches [list $name $x $y $partition_latency [list $name] partition]
    set partition_top [expr {max($partition_top, [microns [[$inst getBBox] yMax]])}]
  } elseif {[[$inst getMaster] isBlock]} {
    lappend branches [list $name $x $y 0.0 [list $name] sram]
    lappend srams $inst
  } elseif {[string match *dlclkp* $master]} {
    set gated_clock [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
    set gated_pins  [get_pins -of_objects [get_nets -of_objects $gated_clock] -filter "direction == input"]
    lappend branches [list $name $x $y 0.0 [lmap gated $gated_pins {get_full_name $gated}] gate]
  } else {
    lappend register_pins [list $name $x $y]
  }
}
puts "clk_core loads: [llength $branches] branches, [llength $register_pins] registers"

# -----------------------------------------------------------------------------
# Trunk along the north band
# -----------------------------------------------------------------------------

# The trunk runs midway between the inner SRAM row and the core's north edge,
# from the first rows east of the PLL halo and its clearance to the
# easternmost sink.
set inner_top 0
foreach inst $srams {
  set box [$inst getBBox]
  if {[microns [$box yMin]] > $partition_top} {
    set inner_top [expr {max($inner_top, [microns [$box yMax]])}]
  }
}
set core    [$block getCoreArea]
set trunk_y [expr {($inner_top + [microns [$core yMax]]) / 2.0}]

set pll_box   [[sta::sta_to_db_inst [get_cells u_pll]] getBBox]
set trunk_x   [expr {[microns [$pll_box xMax]] + $::env(PLL_HALO) + $::env(PLL_CLEARANCE)}]
set trunk_end $trunk_x
foreach entry [concat $branches $register_pins] {
  set trunk_end [expr {max($trunk_end, [lindex $entry 1])}]
}

# A clkbuf_16 stage costs about 0.5 ns at the slow corner, and a millimetre of
# met3 far less, so the stages stand up to 1,000 um apart.
set trunk_stages [expr {int(ceil(($trunk_end - $trunk_x) / 1000.0)) + 1}]
set trunk_pitch  [expr {($trunk_end - $trunk_x) / ($trunk_stages - 1)}]
puts [format "trunk: %d stages at %.1f um pitch, y %.1f um, x %.1f to %.1f um" \
  $trunk_stages $trunk_pitch $trunk_y $trunk_x $trunk_end]

proc nearest_stage {x} {
  global trunk_x trunk_pitch trunk_stages
  set stage [expr {int(round(($x - $trunk_x) / $trunk_pitch))}]
  return [expr {min(max($stage, 0), $trunk_stages - 1)}]
}
set stage_loads     [dict create]
set stage_registers [dict create]
set stage_branches  [dict create]
foreach entry $register_pins {
  set stage [nearest_stage [lindex $entry 1]]
  dict lappend stage_loads     $stage [lindex $entry 0]
  dict lappend stage_registers $stage [lindex $entry 0]
}
foreach entry $branches {
  set stage [nearest_stage [lindex $entry 1]]
  dict lappend stage_loads    $stage [lindex $entry 0]
  dict lappend stage_branches $stage $entry
}

# Trunk buffers, each taking every load that is not yet served
set loads [lmap entry [concat $branches $register_pins] {lindex $entry 0}]
for {set stage 0} {$stage < $trunk_stages && [llength $loads] > 0} {incr stage} {
  set x [expr {$trunk_x + $stage * $trunk_pitch}]
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins [get_pins $loads] \
    -location [list $x $trunk_y] -buffer_name clk_core_trunk -net_name clk_core_trunk
  if {[dict exists $stage_loads $stage]} {
    set served [dict get $stage_loads $stage]
    set loads  [lmap pin $loads {if {$pin in $served} continue; set pin}]
  }
}

# -----------------------------------------------------------------------------
# Branches
# -----------------------------------------------------------------------------

# Branch drivers stand beside their trunk stage, so that every long wire has
# a driver of its own. The partition branches leave the trunk directly,
# while the top's own loads at a stage share one hub buffer, which keeps the
# trunk nets light and puts the top's registers behind the partition pins.
set groups   [dict create]
set tap_nets {}

# A branch has a clkbuf_16 at the trunk for the long wire. Partition and
# SRAM pins get a second buffer beside the pin, which keeps their slew
# within the specification's limit. A clock gate drives a tree of its own,
# so it takes the long wire directly.
proc add_branch {entry x near_cell} {
  global trunk_y groups
  lassign $entry pin pin_x pin_y offset clocked
  set load $pin
  if {$near_cell ne ""} {
    set near [get_full_name [insert_buffer -buffer_cell $near_cell -load_pins [get_pins $pin] \
      -location [list $pin_x $pin_y] -buffer_name clk_core_leaf -net_name clk_core_leaf]]
    set load $near/A
  }
  set far [get_full_name [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins [get_pins $load] \
    -location [list $x $trunk_y] -buffer_name clk_core_branch -net_name clk_core_branch]]
  dict set groups $pin [list $far/A $clocked $offset]
}

for {set stage 0} {$stage < $trunk_stages} {incr stage} {
  set x [expr {$trunk_x + $stage * $trunk_pitch}]
  set registers {}
  if {[dict exists $stage_registers $stage]} {
    set registers [dict get $stage_registers $stage]
  }
  set top_branches {}
  set partition_branches {}
  if {[dict exists $stage_branches $stage]} {
    foreach entry [dict get $stage_branches $stage] {
      if {[lindex $entry 5] eq "partition"} {
        lappend partition_branches $entry
      } else {
        lappend top_branches $entry
      }
    }
  }

  # Partitions
  foreach entry $partition_branches {
    add_branch $entry $x sky130_fd_sc_hd__clkbuf_8
  }

  # Hub for the top's loads
  set hub_loads [concat $registers [lmap entry $top_branches {lindex $entry 0}]]
  if {[llength $hub_loads] == 0} continue
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins [get_pins $hub_loads] \
    -location [list $x $trunk_y] -buffer_name clk_core_hub -net_name clk_core_hub

  # SRAMs and clock gates
  foreach entry $top_branches {
    if {[lindex $entry 5] eq "sram"} {
      add_branch $entry $x sky130_fd_sc_hd__clkbuf_4
    } else {
      add_branch $entry $x ""
    }
  }

  # Registers: one tap, built into a tree by the tree builder below. The tap
  # driver is a buf_16, because the tree builder skips a net that one of its
  # own clock buffers drives (CTS-0105).
  if {[llength $registers] == 0} continue
  set buffer [get_full_name [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_16 -load_pins [get_pins $registers] \
    -location [list $x $trunk_y] -buffer_name clk_core_tap -net_name clk_core_tap]]
  lappend tap_nets [get_full_name [get_nets -of_objects [get_pins $buffer/X]]]
  dict set groups tap_$stage [list $buffer/A $registers 0.0]
}

# -----------------------------------------------------------------------------
# Clock trees
# -----------------------------------------------------------------------------

# Only the listed nets get a tree, so the trunk and branches stay as placed.
# The clock gates' outputs are listed too, and clk_ref and clk_sc keep a stock
# tree. The names go as plain words, since the tree builder does not read the
# braces that a Tcl list puts around a name with brackets.
set gated_nets {}
foreach gate [get_cells -hier * -filter "ref_name =~ *dlclkp*"] {
  lappend gated_nets [[[sta::sta_to_db_inst $gate] findITerm GCLK] getNet]
}
foreach mux {u_ref_clock_mux u_sc_clock_mux} {
  lappend gated_nets [sta::sta_to_db_net [get_nets -of_objects \
    [get_pins -of_objects [get_cells $mux/*] -filter "direction == output"]]]
}
set tree_nets [concat $tap_nets [lmap net $gated_nets {$net getName}]]
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -clk_nets [join $tree_nets]
estimate_parasitics -placement
detailed_placement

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

# Every group is delayed to the latest one
set target 0.0
dict for {name group} $groups {
  lassign $group head pins offset
  set target [expr {max($target, [mean_arrival $pins] + $offset)}]
}
puts [format "branch target: %.3f ns at the slow corner" $target]

# Delay cells go ahead of each branch driver, coarse ones first. A coarse
# cell goes in while the gap exceeds its delay, the finest while the gap
# exceeds half of it. Each cell's delay is measured at its first use.
set cell_delay  [dict create]
set delay_cells {sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s18_1 sky130_fd_sc_hd__clkbuf_1}
dict for {name group} $groups {
  lassign $group head pins offset
  set arrival [expr {[mean_arrival $pins] + $offset}]
  set before  $arrival
  foreach cell $delay_cells {
    set share [expr {$cell eq [lindex $delay_cells end] ? 0.5 : 1.0}]
    while {![dict exists $cell_delay $cell] || $target - $arrival > [dict get $cell_delay $cell] * $share} {
      set location [lmap value [lrange [[sta::sta_to_db_pin [get_pins $head]] getAvgXY] 1 2] {microns $value}]
      set buffer [get_full_name [insert_buffer -buffer_cell $cell -load_pins [get_pins $head] \
        -location $location -buffer_name clk_core_delay -net_name clk_core_delay]]
      set previous $arrival
      set arrival  [expr {[mean_arrival $pins] + $offset}]
      if {![dict exists $cell_delay $cell]} {
        dict set cell_delay $cell [expr {$arrival - $previous}]
        if {[dict get $cell_delay $cell] <= 0.0} {
          error "cts: $cell adds no delay ahead of $name"
        }
      }
      if {$arrival > $target + [dict get $cell_delay $cell] / 2.0} {
        remove_buffers [get_cells $buffer]
        set arrival $previous
        break
      }
      set head $buffer/A
    }
  }
  puts [format "branch %-40s %.3f ns, delayed to %.3f ns" $name $before [expr {[mean_arrival $pins] + $offset}]]
}
detailed_placement
unset_case_analysis [get_ports test_mode]
report_cts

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

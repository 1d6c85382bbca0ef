# -----------------------------------------------------------------------------
# eco.tcl
# Timing and electrical repair on routed wires
# -----------------------------------------------------------------------------

# The repair session reads ECO_INPUT.odb (5_2_route.odb where unset) and
# writes ECO_OUTPUT_placed.odb (ECO_OUTPUT is 5_2_eco where unset), in which
# only the changed nets lack their wires. The router then runs in a session
# of its own (ECO_STEP=route) on that database and writes ECO_OUTPUT.odb. A
# router call that fails drops every routed wire of its session, so the
# repaired database is kept for a new session.
#
# The stage can run more than once on a level, each round on the routed
# database of the one before. A round's settings, with the first round's
# value where unset:
#   ECO_CLOCK_BALANCE    1  balances the clock groups again (a level's
#                           clock_balance.tcl) before the repairs
#   ECO_DESIGN_REPAIR    1  repairs slew and capacitance before timing
#   ECO_DESIGN_MARGIN   20  slew and capacitance margin of that repair, in
#                           percent
#   ECO_MACRO_OUTPUTS    0  moves the cell loads of a macro output pin over
#                           its capacitance limit beside the pin, and drops
#                           the net's antenna diodes (see below)
#   ECO_SETUP_MARGIN        setup margin of the timing repair, in ns
#                           (SETUP_SLACK_MARGIN)
#   ECO_REPAIR_PASSES    1  timing repairs, each followed by the
#                           legalization of the cells that changed so far,
#                           so that a later pass times the legal places
#   ECO_SETUP_REPAIR     1  repairs setup in each pass; at 0 a pass
#                           repairs hold only
#   ECO_EDITS               named edits after the repairs, each "remove
#                           NAME" or "resize NAME MASTER" of a clock
#                           buffer, or "buffer PIN MASTER X Y" (see
#                           apply_edits)
set ::clock_tree_built 1
set scan_stitched 1
set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "repair"}]
proc eco_setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set eco_input  [eco_setting ECO_INPUT 5_2_route]
set eco_output [eco_setting ECO_OUTPUT 5_2_eco]
set placed_odb $::env(RESULTS_DIR)/${eco_output}_placed.odb
set wires_file $::env(RESULTS_DIR)/${eco_output}_wires.txt

# Signature of each routed net's wire
proc routed_wires {} {
  global block
  set wires [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set entries [$wire length]
    set sum 0
    for {set i 0} {$i < $entries} {incr i} {
      set sum [expr {($sum * 31 + [$wire getData $i] + 7 * [$wire getOpcode $i]) % 2147483647}]
    }
    dict set wires [$net getName] "$entries [$wire count] $sum"
  }
  return $wires
}

# Pins of each signal net, with their cell's master, place and orientation
proc net_pins {} {
  global block
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] \
        [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend terms [list PIN [$bterm getName]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# Slack and electrical misses, one line each
proc eco_summary {label} {
  foreach {scene side} {slow max fast max slow min fast min} {
    set slack [sta::worst_slack_scene [sta::find_scene $scene] $side]
    set tns   [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]
    puts [format "%s: %-4s %s worst slack %.3f ns, total negative slack %.3f ns" \
      $label $scene [expr {$side eq "max" ? "setup" : "hold "}] [expr {$slack * 1e9}] [expr {$tns * 1e9}]]
  }
  puts [format "%s: %d slew and %d capacitance misses" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Extracted parasitics of ODB for both corners, from a session of its own,
# since extraction drops the router's patches from the database that it runs
# on. A SPEF node that the reader does not find loses its resistors and
# capacitors without an error, so every such warning stops the stage.
proc read_extracted {odb stem} {
  global results
  set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
  set extraction "read_db $odb\n"
  foreach {corner rules} {slow max fast min} {
    append extraction "extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre\n"
    append extraction "write_spef $results/${stem}_$corner.spef\n"
  }
  exec openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) << $extraction >@ stdout 2>@ stderr
  file delete -force $::env(DESIGN_NAME).totCap

  utl::teeStringBegin
  foreach corner {slow fast} {
    read_spef -corner $corner $results/${stem}_$corner.spef
  }
  set spef_log [utl::teeStringEnd]
  set lost [regexp -all -line {^\[WARNING STA-165[1-7]\]} $spef_log]
  if {$lost > 0} {
    error "eco: $lost SPEF nodes of $stem not found, so its parasitics are incomplete"
  }
}

# Cell loads of every macro output pin over its capacitance limit, antenna
# diodes included, moved to the pin, just outside the macro's nearest edge.
# Returns the moved cells, which the caller legalizes. A line of the violator
# report that names no pin stops the stage. Removing a diode instead stopped
# the timing repair that followed with EST-0104 (inconsistent parasitics
# state).
proc place_macro_output_loads {} {
  global block
  utl::teeStringBegin
  report_check_types -max_capacitance -violators
  set text [utl::teeStringEnd]
  set moved {}
  foreach line [split $text \n] {
    if {![regexp {\(VIOLATED\)\s*$} $line]} continue
    if {![regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      error "eco: capacitance violator line not understood: $line"
    }
    set inst [$block findInst [file dirname $name]]
    if {$inst eq "NULL" || [set iterm [$inst findITerm [file tail $name]]] eq "NULL"} {
      error "eco: capacitance violator $name is not a pin of the database"
    }
    if {[[$inst getMaster] getType] ne "BLOCK" || ![$iterm isOutputSignal]} continue
    set pin_box   [$iterm getBBox]
    set macro_box [$inst getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set gap [expr {3 * [$block getDbUnitsPerMicron]}]
    set distances [list \
      [list [expr {$x - [$macro_box xMin]}] [expr {[$macro_box xMin] - $gap}] $y] \
      [list [expr {[$macro_box xMax] - $x}] [expr {[$macro_box xMax] + $gap}] $y] \
      [list [expr {$y - [$macro_box yMin]}] $x [expr {[$macro_box yMin] - $gap}]] \
      [list [expr {[$macro_box yMax] - $y}] $x [expr {[$macro_box yMax] + $gap}]]]
    lassign [lindex [lsort -integer -index 0 $distances] 0] -> target_x target_y
    set net [$iterm getNet]
    foreach load [$net getITerms] {
      set cell [$load getInst]
      if {$cell eq $inst} continue
      set master [$cell getMaster]
      if {![string match CORE* [$master getType]] || [$cell getPlacementStatus] ne "PLACED"} continue
      $cell setLocation [expr {$target_x - [$master getWidth] / 2}] [expr {$target_y - [$master getHeight] / 2}]
      lappend moved $cell
      puts "eco: [$cell getName] moved beside $name"
    }
  }
  puts "eco: [llength $moved] loads of macro outputs over their capacitance limit moved"
  return $moved
}

# Named edits, as a level's settings list them. A removed clock buffer's
# loads move to its input net, and the buffer and its output net go, so that
# only the input net is routed again; a resized one keeps its nets. "buffer
# PIN MASTER X Y" puts a new buffer of MASTER at X Y um ahead of the input
# pin PIN alone. Resized and new cells are legalized with the other changed
# cells. The edits come after the repairs: a repair that follows the removal
# of a cell on extracted wires stopped with EST-0104 (see
# place_macro_output_loads). A name that the database does not hold, a
# removal or resize of a cell that is no clock buffer or delay cell, or an
# unknown master stops the stage.
proc apply_edits {edits} {
  global block
  foreach edit $edits {
    lassign $edit action name master x y
    if {$action eq "buffer"} {
      set pin [sta::sta_to_db_pin [get_pins -quiet $name]]
      if {$pin eq "" || $pin eq "NULL" || ![$pin isInputSignal]} {
        error "eco: buffer edit on $name, which is no input pin of the database"
      }
      if {[[ord::get_db] findMaster $master] eq "NULL" || ![string is double -strict $x] || ![string is double -strict $y]} {
        error "eco: buffer edit '$edit' needs a known master and a place in um"
      }
      set new [insert_buffer -buffer_cell $master -load_pins [get_pins $name] -location [list $x $y] \
        -buffer_name eco_buffer -net_name eco_buffer_net]
      puts "eco: [get_full_name $new] ($master) inserted at $x $y um ahead of $name"
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: clock edit on $name, which the database does not hold"
    }
    set old [[$inst getMaster] getName]
    if {![regexp {__(clkbuf|clkdlybuf4s\d+)_\d+$} $old]} {
      error "eco: clock edit on $name, a $old, which is no clock buffer"
    }
    switch -- $action {
      remove {
        set input  ""
        set output ""
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set input $iterm
          } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set output $iterm
          }
        }
        if {$input eq "" || $output eq ""} {
          error "eco: clock buffer $name has no connected input or output"
        }
        set upstream   [$input getNet]
        set downstream [$output getNet]
        if {[llength [$downstream getBTerms]] > 0} {
          error "eco: clock buffer $name drives a port"
        }
        set loads {}
        foreach iterm [$downstream getITerms] {
          if {$iterm ne $output} {
            lappend loads $iterm
          }
        }
        $input disconnect
        $output disconnect
        foreach load $loads {
          $load disconnect
          $load connect $upstream
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $downstream
        puts "eco: clock buffer $name ($old) removed, [llength $loads] loads moved to [$upstream getName]"
      }
      resize {
        set new [[ord::get_db] findMaster $master]
        if {$new eq "NULL"} {
          error "eco: clock edit on $name names an unknown master $master"
        }
        $inst swapMaster $new
        puts "eco: clock buffer $name resized from $old to $master"
      }
      default {
        error "eco: edit '$edit' is neither remove, resize nor buffer"
      }
    }
  }
}

# Violations listed in a router DRC report
proc drc_count {report} {
  set channel [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}

if {$step eq "repair"} {

  # ---------------------------------------------------------------------------
  # Routed database
  # ---------------------------------------------------------------------------

  set stage_input $::env(RESULTS_DIR)/$eco_input.odb
  source flow/common/open.tcl
  source flow/common/routed_repair.tcl
  source flow/common/legalize.tcl
  set_dont_use $::env(DONT_USE_CELLS)

  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

  # Routing layers and adjustments, as in global route
  if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)]} {
    source $::env(PRE_GLOBAL_ROUTE_TCL)
  }

  # ---------------------------------------------------------------------------
  # Net names
  # ---------------------------------------------------------------------------

  # The SPEF reader takes a node NAME:N as pin N of an instance NAME when one
  # exists, so a net named like its driver loses its inner nodes. The clock
  # tree names its nets so, and they are renamed before extraction.
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
      $net rename ${name}_net
      incr renamed
    }
  }
  puts "eco: $renamed nets renamed apart from their drivers"

  # ---------------------------------------------------------------------------
  # Wires and pins before the repair
  # ---------------------------------------------------------------------------

  set wires_before [routed_wires]
  set channel [open $wires_file w]
  dict for {name signature} $wires_before {
    puts $channel [list $name $signature]
  }
  close $channel
  puts "eco: [dict size $wires_before] routed nets of [llength [$block getNets]] in $stage_input"
  set pins_before [net_pins]
  set masters [cell_masters]

  # ---------------------------------------------------------------------------
  # Extracted parasitics
  # ---------------------------------------------------------------------------

  set named_odb $results/${eco_output}_named.odb
  write_db $named_odb
  read_extracted $named_odb ${eco_output}_routed

  # A level may balance its clock groups again on the extracted wires
  # before the repairs, which then time the balanced tree.
  set clock_balance flow/$level/clock_balance.tcl
  set balance [expr {[file exists $clock_balance] && [eco_setting ECO_CLOCK_BALANCE 1]}]
  set clock_groups [expr {[file exists $clock_balance] && ($balance || [llength [eco_setting ECO_EDITS {}]] > 0)}]
  if {$clock_groups} {
    source $clock_balance
    set clock_base [placed_clock_arrivals $named_odb]
  }
  file delete $named_odb
  eco_summary ${eco_output}_before

  # ---------------------------------------------------------------------------
  # Repair
  # ---------------------------------------------------------------------------

  # The global router drops the wire of every net that it routes again, and
  # that includes the nets of moves that the timing repair tried and undid.
  # Every wire is therefore held apart until it ends.
  set held {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set wire [$net getWire]
    $wire detach
    lappend held [$net getName] $wire
  }

  # The global router follows every change from here on, and gives the nets
  # that change new guides when it ends.
  global_route -start_incremental

  if {$balance} {
    balance_clock_groups $clock_base
  }

  # A macro output pin over its capacitance limit, with the repairs unable
  # to mend it: the output drives a single buffer, which the placer put some
  # way from the pin, and the net carries antenna diodes, since the macro's
  # view gives its outputs no diffusion area. Its cell loads and diodes are
  # moved to the pin, outside the macro, and legalized with the changed
  # cells.
  set moved_loads {}
  if {[eco_setting ECO_MACRO_OUTPUTS 0]} {
    set moved_loads [place_macro_output_loads]
  }

  # Removing a buffer merges two routed nets, and the global router then stops
  # on the merged net (GRT-0703), so timing repair keeps every buffer. The
  # nets routed again came out longer than their estimate here, which left 72
  # slew misses where the repair had left 42 (run tpg_top-route-6), so the
  # margins are those of the global route stage.
  if {[eco_setting ECO_DESIGN_REPAIR 1]} {
    set design_margin [eco_setting ECO_DESIGN_MARGIN 20]
    repair_design -slew_margin $design_margin -cap_margin $design_margin
  }
  set setup_margin [eco_setting ECO_SETUP_MARGIN $::env(SETUP_SLACK_MARGIN)]
  set passes [eco_setting ECO_REPAIR_PASSES 1]
  set edits [eco_setting ECO_EDITS {}]
  for {set pass 1} {$pass <= $passes} {incr pass} {
    if {[eco_setting ECO_SETUP_REPAIR 1]} {
      repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
    }
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_buffer_removal
    eco_summary ${eco_output}_repaired[expr {$passes > 1 ? $pass : ""}]
    if {$pass == $passes && [llength $edits] > 0} {
      apply_edits $edits
    }

    # Only new and resized cells move, and they keep the placement's padding.
    # The later stages legalize without it, so the routed layout does not meet
    # it everywhere and it is set for these cells alone.
    set changed [concat [changed_cells $masters] $moved_loads]

    # Tie cells whose padding the routed input does not meet are legalized
    # with them. The route stage's antenna repair places its diodes without
    # the tie cells' padding, and in run tpg_top-route-10 put ANTENNA_2068
    # against u_ram0/_3_, which stopped this stage at the placement check
    # below (DPL-0033).
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set row_cells [dict create]
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    set tie_cells 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1" || $inst in $changed} continue
      set box [$inst getBBox]
      set low  [expr {[$box xMin] - $site_width}]
      set high [expr {[$box xMax] + $site_width}]
      foreach entry [dict get $row_cells [$box yMin]] {
        lassign $entry x_min x_max other
        if {$other ne $inst && $x_max > $low && $x_min < $high} {
          lappend changed $inst
          incr tie_cells
          break
        }
      }
    }
    puts "eco: $tie_cells tie cells within their padding of a neighbour, legalized again"

    set locked [lock_unchanged $changed]
    detailed_placement
    unlock_cells $locked
    check_placement -verbose
    puts "eco: [llength $changed] cells resized or added"
    if {$pass < $passes} {
      eco_summary ${eco_output}_legalized$pass
    }
  }

  # What the edits changed at each clock group, on the placement estimate of
  # the legalized database against the same estimate before them
  if {[llength $edits] > 0 && $clock_groups} {
    set edited_odb $results/${eco_output}_edited.odb
    write_db $edited_odb
    set clock_now [placed_clock_arrivals $edited_odb]
    file delete $edited_odb
    dict for {domain values} $clock_now {
      dict for {name arrival} $values {
        set change [expr {$arrival - [dict get $clock_base $domain $name]}]
        if {abs($change) >= 0.001} {
          puts [format "eco: edits moved %s group %s by %+.3f ns on the placement estimate" $domain $name $change]
        }
      }
    }
  }

  # Nets whose pins, or whose pins' cells, changed
  set pins_after [net_pins]
  set touched [dict create]
  set new_nets 0
  dict for {name terms} $pins_after {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $terms} continue
    if {![dict exists $pins_before $name]} {
      incr new_nets
    }
    dict set touched $name 1
  }
  puts "eco: [dict size $touched] nets changed, $new_nets of them new"

  global_route -end_incremental -congestion_report_file $reports/${eco_output}_congestion.rpt

  # Every other net gets its wire back
  set restored 0
  foreach {name wire} $held {
    set net [$block findNet $name]
    if {$net eq "NULL" || [dict exists $touched $name]} {
      odb::dbWire_destroy $wire
      continue
    }
    $wire attach $net
    incr restored
  }
  puts "eco: wires of $restored nets restored"
  write_db $placed_odb

  # ---------------------------------------------------------------------------
  # Incremental route
  # ---------------------------------------------------------------------------

  # ECO_ROUTE_MINUTES bounds the router's session
  set limit [expr {[info exists ::env(ECO_ROUTE_MINUTES)] ? $::env(ECO_ROUTE_MINUTES) : 240}]
  set route_log $::env(LOG_DIR)/${eco_output}_route.log
  set ::env(ECO_STEP) route
  puts "eco: router session, log $route_log"
  if {[catch {
    exec timeout [expr {$limit * 60}] openroad -no_init -no_splash -exit -threads $::env(ROUTE_THREADS) \
      flow/common/eco.tcl |& tee $route_log >@ stdout
  }]} {
    error "eco: router session failed or ran past $limit minutes, see $route_log"
  }

} else {

  # ---------------------------------------------------------------------------
  # Repaired database
  # ---------------------------------------------------------------------------

  set stage_input $placed_odb
  source flow/common/open.tcl
  source flow/common/routed_repair.tcl

  # Routing layers, as in global route
  if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)]} {
    source $::env(PRE_GLOBAL_ROUTE_TCL)
  }

  # ---------------------------------------------------------------------------
  # Wires on the router's worker boundaries
  # ---------------------------------------------------------------------------

  # A routed wire with a vertex on a worker edge inside its own pin stops the
  # router (DRT-1231): such nets are routed again from their guides
  # (flow/common/worker_edges.tcl).
  source flow/common/worker_edges.tcl
  set cleared [clear_worker_edge_wires]
  puts "eco: wires of $cleared nets with a vertex on a worker edge inside their own pins cleared"

  # ---------------------------------------------------------------------------
  # Nets to route
  # ---------------------------------------------------------------------------

  set channel [open $wires_file]
  set wires_before [dict create]
  while {[gets $channel line] >= 0} {
    dict set wires_before [lindex $line 0] [lindex $line 1]
  }
  close $channel

  set untouched {}
  set unrouted 0
  set unguided 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] ne "NULL"} {
      lappend untouched [$net getName]
      continue
    }
    incr unrouted
    if {[llength [$net getGuides]] == 0} {
      incr unguided
      puts "eco: [$net getName] has no guide"
    }
  }
  puts "eco: [llength $untouched] nets keep their wires, $unrouted nets to route"
  if {$unguided > 0} {
    error "eco: $unguided nets to route have no global route"
  }

  # ---------------------------------------------------------------------------
  # Detailed route and antennas
  # ---------------------------------------------------------------------------

  # A router call that ends with violations stops the stage once the wires
  # below are counted.
  set route_failed [catch {route_detailed $eco_output} route_message]
  global_connect

  # ---------------------------------------------------------------------------
  # Wires after the route
  # ---------------------------------------------------------------------------

  # The router may move the wires of neighbouring nets while it mends
  # violations, which is counted, but no net that kept its wires may lose them.
  set wires_after [routed_wires]
  set lost {}
  set moved 0
  foreach name $untouched {
    if {![dict exists $wires_after $name]} {
      lappend lost $name
    } elseif {[dict exists $wires_before $name] && [dict get $wires_before $name] ne [dict get $wires_after $name]} {
      incr moved
    }
  }
  set kept [expr {[llength $untouched] - [llength $lost]}]
  puts "eco: [dict size $wires_before] routed nets before, [dict size $wires_after] after"
  puts "eco: $kept of [llength $untouched] untouched nets routed after, $moved of them with new wires"

  set input_report $reports/${eco_input}_drc.rpt
  set input_violations "no report"
  if {[file exists $input_report]} {
    set input_violations [drc_count $input_report]
  }
  set eco_violations "no report"
  if {[file exists $reports/${eco_output}_drc.rpt]} {
    set eco_violations [drc_count $reports/${eco_output}_drc.rpt]
  }
  puts "eco: $eco_violations router violations, $input_violations in the routed input"

  if {$route_failed} {
    error "eco: $route_message"
  }
  if {[llength $lost] > 0} {
    write_db $results/${eco_output}_rejected.odb
    error "eco: [llength $lost] untouched nets lost their wires (first [lindex $lost 0]), database kept as ${eco_output}_rejected.odb"
  }

  # ---------------------------------------------------------------------------
  # Database
  # ---------------------------------------------------------------------------

  report_design_area
  source flow/common/checks.tcl
  write_db $results/$eco_output.odb

  # ---------------------------------------------------------------------------
  # Reports
  # ---------------------------------------------------------------------------

  read_extracted $results/$eco_output.odb $eco_output
  eco_summary ${eco_output}_after
  set clock_balance flow/$level/clock_balance.tcl
  if {[file exists $clock_balance]} {
    source $clock_balance
    report_clock_groups ${eco_output}_after
  }
  set report_stage $eco_output
  source flow/common/report.tcl
}

# -----------------------------------------------------------------------------
# routed_repair.tcl
# Detailed route, and the parasitics, change tracking and incremental route
# of repairs on routed wires
# -----------------------------------------------------------------------------

# The route stage sources this file for its detailed route. The fill stage
# and the top's timing repair after it read extracted parasitics, let the
# resizer change cells, route again only the nets of the cells that changed,
# and end with filler cells.

# Extraction drops the router's patches from the database that it runs on,
# and detailed route then stops on the damaged wires (DRT-1010), so it runs
# in a session of its own on the routed database. The SPEF of each corner is
# written as STEM_slow.spef and STEM_fast.spef in the results folder and read
# back here.
proc read_routed_parasitics {odb stem} {
  global results level
  set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
  set extraction "read_db $odb\n"
  foreach {corner rules} {slow max fast min} {
    append extraction "extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre\n"
    append extraction "write_spef $results/${stem}_$corner.spef\n"
  }
  exec openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) << $extraction >@ stdout 2>@ stderr
  file delete -force $level.totCap
  foreach corner {slow fast} {
    read_spef -corner $corner $results/${stem}_$corner.spef
  }
}

# Master of every instance, to find afterwards the cells that a repair
# resized or added
proc cell_masters {} {
  global block
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

proc changed_cells {masters} {
  global block
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  return $changed
}

# Only the changed cells may move, and only their nets are routed again. The
# nets routed again can break the antenna ratio afresh, so the antenna rounds
# of the route stage follow.
proc reroute_changed {changed stem} {
  global block reports results
  set locked {}
  foreach inst [$block getInsts] {
    if {$inst ni $changed && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }

  global_route -start_incremental
  detailed_placement
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental -congestion_report_file $reports/${stem}_congestion.rpt

  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  route_detailed $stem
}

# Detailed route of every net that lacks its wires, then antenna rounds
# (ROUTE_ANTENNA_ROUNDS, three where a level does not set it), each of which
# adds diodes where the routed wires break the ratio and routes again around
# them. The router must converge to no violations. ROUTE_END_ITERATION (64
# where a level does not set it) bounds each call. A call that ends with
# violations may be followed by up to ROUTE_RETRIES calls (none where a level
# does not set it) on the same database, each after the wires of the nets
# that its violations name are destroyed (route_retry); if violations are
# still left, the stage fails, after the database is written as
# STEM_unconverged.odb for diagnosis. Before routing, the global route's antenna
# repair keeps a margin of ANTENNA_RATIO_MARGIN percent, because the router's
# wires run longer and lower than its estimate. On routed wires the margin is
# ROUTE_ANTENNA_RATIO_MARGIN where a level sets it: each diode added there
# moves cells and breaks wires that the next route has to mend. STEM names the
# reports and the router's log.
proc route_detailed {stem} {
  global reports results
  set_thread_count $::env(ROUTE_THREADS)
  set end_iteration 64
  if {[info exists ::env(ROUTE_END_ITERATION)]} {
    set end_iteration $::env(ROUTE_END_ITERATION)
  }
  set rounds 3
  if {[info exists ::env(ROUTE_ANTENNA_ROUNDS)]} {
    set rounds $::env(ROUTE_ANTENNA_ROUNDS)
  }
  set route_args [list \
    -output_drc  $reports/${stem}_drc.rpt \
    -output_maze $results/maze_$stem.log \
    -or_seed     $::env(ROUTE_SEED) \
    -droute_end_iter $end_iteration \
    -verbose 1]
  detailed_route {*}$route_args
  route_retry $stem $route_args
  check_converged $stem

  set margin $::env(ANTENNA_RATIO_MARGIN)
  if {[info exists ::env(ROUTE_ANTENNA_RATIO_MARGIN)]} {
    set margin $::env(ROUTE_ANTENNA_RATIO_MARGIN)
  }
  set round 0
  while {[check_antennas] && $round < $rounds} {
    incr round
    puts "$stem: antenna round $round"
    repair_antennas $::env(DIODE_CELL) -ratio_margin $margin
    detailed_route {*}$route_args
    route_retry $stem $route_args
    check_converged $stem
  }
  check_antennas -report_file $reports/${stem}_antennas.rpt
  if {![design_is_routed]} {
    error "$stem: some nets are not routed"
  }
}

# The router's late iterations can leave a few violations that no later
# iteration moves: in run tpg_top-route-12 the first call stood at 17 from
# iteration 27 to 41, each iteration slower than the last. A new call on the
# same database routes only the nets without wires, so the nets that the
# violations name (and those on the pins of named instances) lose their wires
# and are routed again from their guides. Each retry keeps the violations
# that led to it as STEM_drc_retryN.rpt.
proc route_retry {stem route_args} {
  global reports block
  set retries 0
  if {[info exists ::env(ROUTE_RETRIES)]} {
    set retries $::env(ROUTE_RETRIES)
  }
  for {set retry 1} {$retry <= $retries && [detailed_route_num_drvs] > 0} {incr retry} {
    set report $reports/${stem}_drc.rpt
    file copy -force $report $reports/${stem}_drc_retry$retry.rpt
    set channel [open $report]
    set text [read $channel]
    close $channel
    set nets [dict create]
    set unknown 0
    foreach {match kind name} [regexp -all -inline {(net|inst):(\S+)} $text] {
      # The report escapes the hierarchy's slashes, which the database keeps
      # plain; both keep the escaped brackets.
      set name [string map {\\/ /} $name]
      if {$kind eq "net"} {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          incr unknown
        } else {
          dict set nets $name $net
        }
        continue
      }
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        incr unknown
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
          dict set nets [$net getName] $net
        }
      }
    }
    if {$unknown > 0} {
      error "$stem: $unknown objects of the router's violation report not found in the database"
    }
    set cleared 0
    dict for {name net} $nets {
      if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
    if {$cleared == 0} {
      error "$stem: the router's violations name no routed signal net"
    }
    puts "$stem: retry $retry after [detailed_route_num_drvs] violations, wires of $cleared nets destroyed"
    detailed_route {*}$route_args
  }
}

proc check_converged {stem} {
  global results
  set violations [detailed_route_num_drvs]
  if {$violations > 0} {
    write_db $results/${stem}_unconverged.odb
    error "$stem: the router ended with $violations violations"
  }
}

# Runs SCRIPT, a repair, at the global level and routes again the nets of the
# cells that it resized or added
proc repair_routed {stem script} {
  set masters [cell_masters]
  uplevel #0 $script
  set changed [changed_cells $masters]
  puts "$stem: [llength $changed] cells resized or added on routed wires"
  if {[llength $changed] > 0} {
    reroute_changed $changed $stem
  }
}

# Filler cells, the flow's checks and the fill stage's database
proc fill_and_write {} {
  global results
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  global_connect
  report_design_area
  uplevel #0 source flow/common/checks.tcl
  write_db $results/5_3_fill.odb
}

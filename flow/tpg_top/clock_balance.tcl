# -----------------------------------------------------------------------------
# clock_balance.tcl
# Clock group balance on extracted wires
# -----------------------------------------------------------------------------

# The clock tree stage balances its groups on placement estimates. Routed and
# extracted, they arrived 0.03 to 0.52 ns earlier than estimated, and by more
# towards the east end of the trunk (run tpg_top-route-6). Neither the global
# route's estimate nor a scaled clock wire capacitance tracked that shift
# within 0.12 ns, so the groups are balanced again here, on the extracted
# wires of the detailed route. A group is the set of clock pins behind one
# head pin, as the clock tree stage wrote them, and only delay can be added.
#
# Figures below that name the routed database of run tpg_top-route-8 come
# from scratch sessions on that database; the balance itself first ran there
# in the form described under balance_clock_groups.

source flow/tpg_top/clock_groups.tcl

set clock_delay_cells {sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s18_1 sky130_fd_sc_hd__clkbuf_1}

# Delay that each cell adds at a branch end at ss, for the first plan. Each
# inserted alone and unplaced at every group of the routed database of run
# tpg_top-route-8, they added 0.81 to 1.03, 0.34 to 0.56 and 0.12 to 0.38 ns.
# The rounds below scale them for each group by what its cells added. With
# clkbuf_4 as a fourth, finer cell taken at 0.12 ns, the first round left 52
# of the clk_core groups 0.05 ns or more past the target, up to 0.38 ns
# (scratch), so it is not used.
set clock_nominal_delays {0.90 0.42 0.22}

proc read_clock_groups {} {
  set file $::env(RESULTS_DIR)/4_cts_clock_groups.txt
  if {![file exists $file]} {
    error "clock balance: no clock groups from the clock tree stage ($file)"
  }
  set channel [open $file]
  set groups [dict create]
  while {[gets $channel line] >= 0} {
    lassign $line domain name head pins offset
    dict set groups $domain $name [list $head $pins $offset]
  }
  close $channel
  foreach domain {clk_core clk_ref clk_sc clk_scan} {
    if {![dict exists $groups $domain]} {
      error "clock balance: no $domain groups in $file"
    }
  }
  return $groups
}

# Delay cells ahead of a pin, which each new one drives
proc add_clock_delay {head cell} {
  global block
  set end  [branch_end $head]
  set head [[$end getInst] getName]/[[$end getMTerm] getName]
  lassign [$end getAvgXY] found x y
  set dbu [$block getDbUnitsPerMicron]
  return [get_full_name [insert_buffer -buffer_cell $cell -load_pins [get_pins $head] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clock_balance_delay -net_name clock_balance_delay_net]]
}

# Arrival of each group on the placement estimate of this session's
# database: clk_core, clk_ref and clk_sc with test_mode at 0, and the scan
# legs of the ref and sc muxes at the mux outputs with test_mode at 1.
proc estimated_arrivals {} {
  set groups [read_clock_groups]
  sta::set_cmd_scene [sta::find_scene slow]
  estimate_parasitics -placement
  set arrivals [dict create]
  foreach domain {clk_core clk_ref clk_sc clk_scan} {
    set_case_analysis [expr {$domain eq "clk_scan" ? 1 : 0}] [get_ports test_mode]
    dict for {name group} [dict get $groups $domain] {
      if {$domain eq "clk_scan"} {
        dict set arrivals $domain $name [get_property [get_pins ${name}/u_mux/X] arrival_max_rise]
      } else {
        dict set arrivals $domain $name [group_arrival $group]
      }
    }
    unset_case_analysis [get_ports test_mode]
  }
  return $arrivals
}

proc report_estimated_arrivals {} {
  dict for {domain values} [estimated_arrivals] {
    dict for {name arrival} $values {
      puts [list estimated_arrival $domain $name $arrival]
    }
  }
}

# The same for ODB, from a session of its own, so that this session keeps
# its extracted parasitics
proc placed_clock_arrivals {odb} {
  set file $::env(RESULTS_DIR)/clock_arrivals.tcl
  set channel [open $file w]
  puts $channel "set ::clock_tree_built 1\nset stage_input $odb\nset scan_stitched 1"
  puts $channel "source flow/common/open.tcl\nsource flow/tpg_top/clock_balance.tcl\nreport_estimated_arrivals"
  close $channel
  set output [exec openroad -no_init -no_splash -exit -threads 1 $file 2>@1]
  file delete $file
  set arrivals [dict create]
  foreach line [split $output \n] {
    if {[string match "estimated_arrival *" $line]} {
      lassign $line -> domain name arrival
      dict set arrivals $domain $name $arrival
    }
  }
  dict for {domain domain_groups} [read_clock_groups] {
    foreach name [dict keys $domain_groups] {
      if {![dict exists $arrivals $domain $name]} {
        error "clock balance: no estimated arrival at group $name of $domain on $odb"
      }
    }
  }
  return $arrivals
}

# The delay cells move to legal sites, with the placement's padding, while
# every other cell stays where it is
proc place_delay_cells {cells} {
  global block
  set padding $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  set free [dict create]
  foreach name $cells {
    set inst [sta::sta_to_db_inst [get_cells $name]]
    dict set free [$inst getName] 1
    dpl::set_padding_inst $inst $padding $padding
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $free [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# The arrivals of the routed database are extracted, and taken once before
# any cell goes in, since a net that a new cell splits loses its extracted
# parasitics. What the cells add is taken from the placement estimate, in a
# session of its own on the database with the cells legalized, against the
# same estimate before them: on the balance of run tpg_top-route-8, routed
# and extracted again, each group's extracted change differed from its change
# on the placement estimate by 0.027 ns on the mean (sd 0.056 ns).
#
# A plan from delays measured for each cell alone and unplaced did not hold:
# with the cells placed together, what a plan added differed from the plan by
# -0.23 to +0.50 ns across the clk_core groups (sd 0.14 ns). A group that is
# late cannot be brought back: the global router stops on a net that a
# removal merges, and making one cell a step faster (clkdlybuf4s50_1 to
# clkdlybuf4s18_1 to clkbuf_1 to clkbuf_2 to clkbuf_4) in each of four rounds
# left the latest group 0.24 ns past the target. The balance therefore comes
# up from below in rounds. Each round gives every group that is still early
# the mix of cells for its gap, from the nominal delays scaled by what that
# group's cells added so far against their nominal delays (a group without
# cells yet takes the domain's median scale): the largest mix within 85% of
# the gap in the first two rounds, then the mix closest to the gap with
# lateness counted twice. The cells are then legalized, and each group's
# arrival is predicted as its extracted arrival plus its change on the
# estimate. The target is the domain's latest group. On the routed database
# of run tpg_top-route-8 this took the clk_core groups from 5.213 .. 5.972 ns
# to 5.800 .. 6.051 ns predicted in three rounds and 240 cells, 9 groups
# 0.05 ns or more past the target. Routed and extracted again, the groups lay
# at 5.819 .. 6.123 ns, each within -0.042 .. +0.103 ns of its prediction
# (sd 0.026 ns).
#
# clk_core, clk_ref and clk_sc are balanced with test_mode at 0. In the test
# modes clk_scan reaches every register through the three clock muxes, and
# the scan legs of the ref and sc muxes are then delayed to the mean arrival
# at the clk_core registers, counting what the rounds added on each side,
# with the nominal delays.
set clock_balance_rounds 5

proc balance_clock_groups {base} {
  global clock_delay_cells clock_nominal_delays clock_balance_rounds
  set groups [read_clock_groups]
  sta::set_cmd_scene [sta::find_scene slow]

  set_case_analysis 0 [get_ports test_mode]
  foreach domain {clk_core clk_ref clk_sc} {
    dict set arrivals $domain [dict map {name group} [dict get $groups $domain] {group_arrival $group}]
  }
  unset_case_analysis [get_ports test_mode]
  set_case_analysis 1 [get_ports test_mode]
  set test_arrivals [dict map {name group} [dict get $groups clk_core] {group_arrival $group}]
  set leg_arrivals  [dict map {name group} [dict get $groups clk_scan] {group_arrival $group}]
  unset_case_analysis [get_ports test_mode]

  set targets [dict create]
  foreach domain {clk_core clk_ref clk_sc} {
    set values [dict values [dict get $arrivals $domain]]
    dict set targets $domain [tcl::mathfunc::max {*}$values]
    puts [format "clock balance %s: groups at %.3f .. %.3f ns on extracted wires" $domain \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    dict for {name arrival} [dict get $arrivals $domain] {
      dict set realized $domain $name 0.0
      dict set planned  $domain $name 0.0
    }
  }

  set odb $::env(RESULTS_DIR)/5_2_eco_balance.odb
  set placed {}
  for {set round 1} {$round <= $clock_balance_rounds} {incr round} {
    set added 0
    foreach domain {clk_core clk_ref clk_sc} {
      set target [dict get $targets $domain]
      set scales [dict create]
      dict for {name arrival} [dict get $arrivals $domain] {
        if {[dict get $planned $domain $name] > 0.1 && [dict get $realized $domain $name] > 0.0} {
          dict set scales $name [expr {[dict get $realized $domain $name] / [dict get $planned $domain $name]}]
        }
      }
      set typical 1.0
      if {[dict size $scales] > 0} {
        set typical [lindex [lsort -real [dict values $scales]] [expr {[dict size $scales] / 2}]]
      }
      dict for {name arrival} [dict get $arrivals $domain] {
        set gap [expr {$target - $arrival - [dict get $realized $domain $name]}]
        set scale [expr {[dict exists $scales $name] ? [dict get $scales $name] : $typical}]
        set mixes [delay_mixes [lmap delay $clock_nominal_delays {expr {$delay * $scale}}]]
        if {$round <= 2} {
          set mix [lindex $mixes 0]
          foreach candidate $mixes {
            if {[lindex $candidate 0] <= 0.85 * $gap} {
              set mix $candidate
            }
          }
        } else {
          set mix [lindex $mixes 0]
          foreach candidate $mixes {
            if {[late_cost [lindex $candidate 0] $gap] < [late_cost [lindex $mix 0] $gap]} {
              set mix $candidate
            }
          }
        }
        lassign $mix delay counts
        if {$delay <= 0.0} continue
        set new [pad_head [lindex [dict get $groups $domain $name] 0] $counts]
        lappend placed {*}$new
        incr added [llength $new]
        dict set planned $domain $name [expr {[dict get $planned $domain $name] + $delay / $scale}]
      }
    }
    if {$added == 0} {
      puts "clock balance round $round: no group is early by more than its step"
      break
    }
    place_delay_cells $placed
    write_db $odb
    set now [placed_clock_arrivals $odb]
    foreach domain {clk_core clk_ref clk_sc} {
      set target [dict get $targets $domain]
      set predicted {}
      dict for {name arrival} [dict get $arrivals $domain] {
        set change [expr {[dict get $now $domain $name] - [dict get $base $domain $name]}]
        dict set realized $domain $name $change
        lappend predicted [list $name [expr {$arrival + $change}]]
      }
      set predicted [lsort -real -index 1 $predicted]
      set values [lmap entry $predicted {lindex $entry 1}]
      set late [llength [lmap value $values {if {$value > $target + 0.05} {set value} else continue}]]
      puts [format "clock balance round %d %s: %d cells so far, groups predicted at %.3f .. %.3f ns, target %.3f ns, %d groups over it by 0.05 ns or more" \
        $round $domain [llength $placed] [lindex $values 0] [lindex $values end] $target $late]
    }
  }
  file delete -force $odb
  foreach domain {clk_core clk_ref clk_sc} {
    set predicted {}
    dict for {name arrival} [dict get $arrivals $domain] {
      lappend predicted [list $name [expr {$arrival + [dict get $realized $domain $name]}]]
    }
    set predicted [lsort -real -index 1 $predicted]
    foreach entry [concat [lrange $predicted 0 2] [lrange $predicted end-2 end]] {
      puts [format "clock balance %s predicted: %s %.3f ns" $domain {*}$entry]
    }
  }

  # Test-mode balance
  set total 0.0
  set count 0
  dict for {name group} [dict get $groups clk_core] {
    set pins [llength [lindex $group 1]]
    set total [expr {$total + $pins * ([dict get $test_arrivals $name] + [dict get $realized clk_core $name])}]
    incr count $pins
  }
  set target [expr {$total / $count}]
  set legs {}
  foreach {mux domain} {u_ref_clock_mux clk_ref u_sc_clock_mux clk_sc} {
    set total 0.0
    set count 0
    dict for {name group} [dict get $groups $domain] {
      set pins [llength [lindex $group 1]]
      set total [expr {$total + $pins * [dict get $realized $domain $name]}]
      incr count $pins
    }
    set arrival [expr {[dict get $leg_arrivals $mux] + $total / $count}]
    lassign [closest_mix [delay_mixes $clock_nominal_delays] [expr {$target - $arrival}]] delay counts
    set new [pad_head [lindex [dict get $groups clk_scan $mux] 0] $counts]
    lappend legs {*}$new
    puts [format "clock balance clk_scan: %s leg at %.3f ns against the clk_core mean of %.3f ns, %d delay cells" \
      $mux $arrival $target [llength $new]]
  }
  place_delay_cells [concat $placed $legs]
  puts "clock balance: [llength $placed] delay cells in the domains, [llength $legs] on the scan legs"
}

# How far a mix of DELAY leaves a group from its GAP, with a group made late
# counting twice, since lateness cannot be taken back
proc late_cost {delay gap} {
  return [expr {$delay > $gap ? 2.0 * ($delay - $gap) : $gap - $delay}]
}

# Every mix of up to 3 coarse cells and 4 of each other kind, as its delay
# and the count of each cell
proc delay_mixes {delays} {
  set mixes {{0.0 {}}}
  set limit 3
  foreach delay $delays {
    set longer {}
    foreach mix $mixes {
      lassign $mix total counts
      for {set count 0} {$count <= $limit} {incr count} {
        lappend longer [list [expr {$total + $count * $delay}] [concat $counts $count]]
      }
    }
    set mixes $longer
    set limit 4
  }
  return [lsort -real -index 0 $mixes]
}

proc closest_mix {mixes gap} {
  set best [lindex $mixes 0]
  foreach mix $mixes {
    if {abs($gap - [lindex $mix 0]) < abs($gap - [lindex $best 0])} {
      set best $mix
    }
  }
  return $best
}

proc pad_head {head counts} {
  global clock_delay_cells
  set cells {}
  foreach cell $clock_delay_cells count $counts {
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [add_clock_delay $head $cell]
    }
  }
  return $cells
}

# Spread of each domain's groups, for the reports
proc report_clock_groups {label} {
  set groups [read_clock_groups]
  sta::set_cmd_scene [sta::find_scene slow]
  set_case_analysis 0 [get_ports test_mode]
  foreach domain {clk_core clk_ref clk_sc} {
    puts [format "%s: %s groups at %.3f .. %.3f ns" $label $domain {*}[group_spread [dict get $groups $domain]]]
  }
  unset_case_analysis [get_ports test_mode]
  set_case_analysis 1 [get_ports test_mode]
  puts [format "%s: clk_scan legs of the ref and sc muxes at %.3f .. %.3f ns" $label \
    {*}[group_spread [dict get $groups clk_scan]]]
  unset_case_analysis [get_ports test_mode]
}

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

source flow/tpg_top/clock_groups.tcl

set clock_delay_cells {sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s18_1 sky130_fd_sc_hd__clkbuf_1}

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

# Delay that each cell adds where it goes in, for each group, at ss. A
# cell's delay there depends on the slew and load that it takes over, which
# differ from one branch end to the next by up to 0.4 ns for a mix, so each
# cell is measured at every group, in a session of its own for each cell on
# the placement estimate of the routed database, which stays unchanged. At
# one place a mix of these three cells adds up within 0.02 ns (with clkbuf_2
# as a fourth it did not). A leg of a clock mux is measured at its output.
proc clock_insertion_delays {odb} {
  global clock_delay_cells
  set sessions {}
  foreach cell $clock_delay_cells {
    set file $::env(RESULTS_DIR)/clock_delay_$cell.tcl
    set channel [open $file w]
    puts $channel "set ::clock_tree_built 1\nset stage_input $odb\nset scan_stitched 1"
    puts $channel "source flow/common/open.tcl\nsource flow/tpg_top/clock_balance.tcl\nmeasure_insertion_delays $cell"
    close $channel
    lappend sessions $file [open "|openroad -no_init -no_splash -exit -threads 1 $file 2>@1" r]
  }
  set delays [dict create]
  foreach {file session} $sessions {
    foreach line [split [read $session] \n] {
      if {[string match "insertion_delay *" $line]} {
        lassign $line -> domain name cell delay
        dict set delays $domain $name $cell $delay
      }
    }
    close $session
    file delete $file
  }
  set groups [read_clock_groups]
  dict for {domain domain_groups} $groups {
    foreach name [dict keys $domain_groups] {
      foreach cell $clock_delay_cells {
        if {![dict exists $delays $domain $name $cell]} {
          error "clock balance: no delay of $cell at group $name of $domain from its session"
        }
      }
    }
  }
  return $delays
}

# A cell that goes in at a group's branch end changes the load of every
# buffer above it, and with a cell at every group at once each group's figure
# carried the others' relief: at u_ram2/u_sram/clk1, 0.067 ns for clkbuf_1
# against 0.15 ns with the cell there alone, and the balance of run
# tpg_top-route-8, built on the first kind, overshot by up to twice its gaps.
# Each group is therefore measured with the cell at that group alone, and the
# cell is taken out again before the next group, by the resizer, which keeps
# its estimate of the nets in step. On the routed database of that run this
# gave clkbuf_1 0.138 to 0.381 ns across the clk_core groups against 0.046 to
# 0.331 ns, in 18 minutes for the 130 groups, and left the database's
# arrivals as they were. A stack of one to four clkbuf_1 at one group added
# 0.160, 0.149, 0.148 and 0.149 ns there, so the estimate sums.
proc remove_clock_delay {name} {
  remove_buffers [get_cells $name]
}

proc measure_insertion_delays {cell} {
  set groups [read_clock_groups]
  sta::set_cmd_scene [sta::find_scene slow]
  estimate_parasitics -placement
  foreach domain {clk_core clk_ref clk_sc clk_scan} {
    set_case_analysis [expr {$domain eq "clk_scan" ? 1 : 0}] [get_ports test_mode]
    dict for {name group} [dict get $groups $domain] {
      set head [lindex $group 0]
      if {$domain eq "clk_scan"} {
        set pin [get_pins ${name}/u_mux/X]
        set before [get_property $pin arrival_max_rise]
      } else {
        set before [group_arrival $group]
      }
      set inst [add_clock_delay $head $cell]
      estimate_parasitics -placement
      if {$domain eq "clk_scan"} {
        set after [get_property $pin arrival_max_rise]
      } else {
        set after [group_arrival $group]
      }
      puts [list insertion_delay $domain $name $cell [expr {$after - $before}]]
      remove_clock_delay $inst
    }
    unset_case_analysis [get_ports test_mode]
  }
}

# Arrivals are taken once, before any cell goes in, since a net that a new
# cell splits loses its extracted parasitics. clk_core,
# clk_ref and clk_sc are balanced with test_mode at 0, each to its latest
# group. In the test modes clk_scan reaches every register through the three
# clock muxes, and the scan legs of the ref and sc muxes are delayed to the
# mean arrival at the clk_core registers, counting the delay added above.
proc balance_clock_groups {delays} {
  global clock_delay_cells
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

  foreach cell $clock_delay_cells {
    set values {}
    dict for {domain domain_delays} $delays {
      dict for {name cells} $domain_delays {
        lappend values [dict get $cells $cell]
      }
    }
    puts [format "clock balance: %s adds %.3f .. %.3f ns at ss" [string map {sky130_fd_sc_hd__ {}} $cell] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }

  # Functional balance
  # Each group gets the mix of cells whose delay comes closest to its gap.
  # The target may rise above the latest group by up to 0.1 ns where that
  # brings the worst group closer, since the cells come in coarse steps.
  set added [dict create]
  foreach domain {clk_core clk_ref clk_sc} {
    set domain_arrivals [dict get $arrivals $domain]
    set mixes [dict map {name arrival} $domain_arrivals {delay_mixes [dict get $delays $domain $name]}]
    set latest [tcl::mathfunc::max {*}[dict values $domain_arrivals]]
    set best ""
    for {set step 0} {$step <= 20} {incr step} {
      set target [expr {$latest + 0.005 * $step}]
      set worst 0.0
      dict for {name arrival} $domain_arrivals {
        set gap [expr {$target - $arrival}]
        set worst [expr {max($worst, abs($gap - [lindex [closest_mix [dict get $mixes $name] $gap] 0]))}]
      }
      if {$best eq "" || $worst < $best - 1e-6} {
        set best $worst
        set best_target $target
      }
    }
    set cells 0
    dict for {name arrival} $domain_arrivals {
      lassign [closest_mix [dict get $mixes $name] [expr {$best_target - $arrival}]] delay counts
      incr cells [pad_head [lindex [dict get $groups $domain $name] 0] $counts]
      dict set added $domain $name $delay
    }
    puts [format "clock balance %s: groups at %.3f .. %.3f ns on extracted wires, target %.3f ns, worst %.3f ns off, %d delay cells" \
      $domain [tcl::mathfunc::min {*}[dict values $domain_arrivals]] $latest $best_target $best $cells]
  }

  # Test-mode balance
  set total 0.0
  set count 0
  dict for {name group} [dict get $groups clk_core] {
    set pins [llength [lindex $group 1]]
    set total [expr {$total + $pins * ([dict get $test_arrivals $name] + [dict get $added clk_core $name])}]
    incr count $pins
  }
  set target [expr {$total / $count}]
  foreach {mux domain} {u_ref_clock_mux clk_ref u_sc_clock_mux clk_sc} {
    set total 0.0
    set count 0
    dict for {name group} [dict get $groups $domain] {
      set pins [llength [lindex $group 1]]
      set total [expr {$total + $pins * [dict get $added $domain $name]}]
      incr count $pins
    }
    set arrival [expr {[dict get $leg_arrivals $mux] + $total / $count}]
    set mixes [delay_mixes [dict get $delays clk_scan $mux]]
    lassign [closest_mix $mixes [expr {$target - $arrival}]] delay counts
    set cells [pad_head [lindex [dict get $groups clk_scan $mux] 0] $counts]
    puts [format "clock balance clk_scan: %s leg at %.3f ns against the clk_core mean of %.3f ns, %d delay cells" \
      $mux $arrival $target $cells]
  }
}

# Every mix of up to 3 coarse cells and 4 of each other kind, as its delay
# and the count of each cell
proc delay_mixes {delays} {
  set mixes {{0.0 {}}}
  set limit 3
  foreach delay [dict values $delays] {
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
  set cells 0
  foreach cell $clock_delay_cells count $counts {
    for {set index 0} {$index < $count} {incr index} {
      add_clock_delay $head $cell
      incr cells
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

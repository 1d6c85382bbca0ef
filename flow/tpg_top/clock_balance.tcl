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

proc group_arrival {group} {
  lassign $group head pins offset
  set total 0.0
  foreach pin $pins {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {$arrival eq "" || $arrival > 1e6} {
      error "clock balance: no arrival at $pin"
    }
    set total [expr {$total + $arrival}]
  }
  return [expr {$total / [llength $pins] + $offset}]
}

proc group_spread {groups} {
  set values [lmap group [dict values $groups] {group_arrival $group}]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Delay cells ahead of the head pin, which each new one drives
proc add_clock_delay {head cell} {
  global block
  lassign [[sta::sta_to_db_pin [get_pins $head]] getAvgXY] found x y
  set dbu [$block getDbUnitsPerMicron]
  return [get_full_name [insert_buffer -buffer_cell $cell -load_pins [get_pins $head] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clock_balance_delay -net_name clock_balance_delay_net]]
}

# Delay that each cell adds when it goes in ahead of a head pin, at ss. A
# cell's own delay there depends on the slew and load that it takes over,
# and a mix of these three adds up within 0.02 ns (with clkbuf_2 as a fourth
# it did not). Each cell goes in ahead of every
# third group of clk_core, on the placement estimate, in a session of its
# own on the routed database, which stays unchanged.
proc clock_insertion_delays {odb} {
  set script "set ::clock_tree_built 1\nset stage_input $odb\nset scan_stitched 1\n"
  append script "source flow/common/open.tcl\nsource flow/tpg_top/clock_balance.tcl\nmeasure_insertion_delays\n"
  set log [exec openroad -no_init -no_splash -exit -threads 1 << $script 2>@ stderr]
  set delays [dict create]
  foreach line [split $log \n] {
    if {[regexp {^insertion delay (\S+) ([0-9.]+)$} $line -> cell delay]} {
      dict set delays $cell $delay
    }
  }
  global clock_delay_cells
  set ordered [dict create]
  foreach cell $clock_delay_cells {
    if {![dict exists $delays $cell]} {
      error "clock balance: no insertion delay of $cell from its session"
    }
    dict set ordered $cell [dict get $delays $cell]
  }
  return $ordered
}

proc measure_insertion_delays {} {
  global clock_delay_cells
  set groups [dict get [read_clock_groups] clk_core]
  sta::set_cmd_scene [sta::find_scene slow]
  set_case_analysis 0 [get_ports test_mode]
  estimate_parasitics -placement
  set before [dict map {name group} $groups {group_arrival $group}]
  set index 0
  dict for {name group} $groups {
    set cell [lindex $clock_delay_cells [expr {$index % [llength $clock_delay_cells]}]]
    add_clock_delay [lindex $group 0] $cell
    dict set kinds $name $cell
    incr index
  }
  estimate_parasitics -placement
  dict for {name group} $groups {
    dict lappend added [dict get $kinds $name] [expr {[group_arrival $group] - [dict get $before $name]}]
  }
  foreach cell $clock_delay_cells {
    set values [dict get $added $cell]
    puts [format "insertion delay %s %.4f" $cell [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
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

  puts "clock balance: delay cells ahead of a head pin at ss [join [lmap {cell delay} $delays {format {%s %.3f ns} [string map {sky130_fd_sc_hd__ {}} $cell] $delay}] {, }]"

  # Functional balance
  # Each group gets the mix of cells whose delay comes closest to its gap.
  # The target may rise above the latest group by up to 0.1 ns where that
  # brings the worst group closer, since the cells come in coarse steps.
  set mixes [delay_mixes $delays]
  set added [dict create]
  foreach domain {clk_core clk_ref clk_sc} {
    set domain_arrivals [dict get $arrivals $domain]
    set latest [tcl::mathfunc::max {*}[dict values $domain_arrivals]]
    set best ""
    for {set step 0} {$step <= 20} {incr step} {
      set target [expr {$latest + 0.005 * $step}]
      set worst 0.0
      foreach arrival [dict values $domain_arrivals] {
        set gap [expr {$target - $arrival}]
        set worst [expr {max($worst, abs($gap - [lindex [closest_mix $mixes $gap] 0]))}]
      }
      if {$best eq "" || $worst < $best - 1e-6} {
        set best $worst
        set best_target $target
      }
    }
    set cells 0
    dict for {name arrival} $domain_arrivals {
      lassign [closest_mix $mixes [expr {$best_target - $arrival}]] delay counts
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

# -----------------------------------------------------------------------------
# port_budgets.tcl
# Partition port timing seen from flat timing
# -----------------------------------------------------------------------------

set mode    $::env(SIGNOFF_MODE)
set corner  $::env(BUDGET_CORNER)
set reports $::env(BUDGET_REPORTS)
set label   "$mode $corner"
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "PORT-BUDGETS FAIL: $message"
}

# The script reports budgets and judges none, so a complete report ends in
# DONE whatever its margins. Only a report that could not be made fails.
set over 0
proc finish {} {
  if {[llength $::failures]} {
    puts "PORT-BUDGETS FAIL: $::label, [llength $::failures] failures"
    exit 1
  }
  puts "PORT-BUDGETS DONE: $::label, $::over rows with a negative margin"
  exit 0
}

proc need_file {path} {
  if {$path eq "" || ![file readable $path]} {
    fail "missing input file '$path'"
    finish
  }
  return $path
}

proc capture {command} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $command} result]
  set text [sta::redirect_string_end]
  if {$code} {
    fail "'[lindex $command 0]' failed: $result"
    finish
  }
  return $text
}

if {$mode ni {func shift capture}} {
  fail "SIGNOFF_MODE must be func, shift or capture, not '$mode'"
  finish
}
if {$corner ni {slow fast}} {
  fail "BUDGET_CORNER must be slow or fast, not '$corner'"
  finish
}
file mkdir $reports
set prefix $reports/${mode}_$corner

# -----------------------------------------------------------------------------
# SPEF stitching
# -----------------------------------------------------------------------------

# The boundary nets are joined exactly as in flat timing, so its procs are
# read from flat_timing.tcl rather than kept twice.
set stitch_procs {spef_unit read_port_nets spef_name stitch_node stitch_spef stitch_net}
set flat_script [need_file [file join [file dirname [info script]] flat_timing.tcl]]
set handle [open $flat_script r]
set command ""
foreach line [split [read $handle] \n] {
  append command $line \n
  if {![info complete $command]} continue
  if {[regexp {^proc (\S+) } $command -> name] && $name in $stitch_procs} {
    eval $command
  }
  set command ""
}
close $handle
foreach name $stitch_procs {
  if {[info procs $name] eq ""} {
    fail "proc $name not found in $flat_script"
  }
}
if {[llength $failures]} {
  finish
}

# -----------------------------------------------------------------------------
# Libraries and netlists
# -----------------------------------------------------------------------------

set kit_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set cell_lib [dict get {slow sky130_fd_sc_hd__ss_100C_1v60 fast sky130_fd_sc_hd__ff_n40C_1v95} $corner]
set pll_lib  [dict get {slow tpg_pll_ss_100C_1v60 fast tpg_pll_ff_n40C_1v95} $corner]
read_liberty [need_file $kit_libs/$cell_lib.lib]
read_liberty [need_file $::env(FLAT_SRAM_LIB)]
read_liberty [need_file $::env(FLAT_VIEWS)/$pll_lib.lib]

read_verilog [need_file $::env(FLAT_PART_NETLIST)]
read_verilog [need_file $::env(FLAT_TOP_NETLIST)]
if {![link_design tpg_top]} {
  fail "tpg_top does not link"
  finish
}

set partitions {u_part0 u_part1 u_part2 u_part3}
foreach partition $partitions {
  set instance [get_cells -quiet $partition]
  if {[llength $instance] != 1 || ![get_property $instance is_hierarchical]} {
    fail "$partition is not resolved from the partition netlist"
    finish
  }
}

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

set top_spef  [need_file [string map [list CORNER $corner] $::env(FLAT_TOP_SPEF)]]
set part_spef [need_file [string map [list CORNER $corner] $::env(FLAT_PART_SPEF)]]
set stitched_spef ${prefix}_stitched.spef
if {[catch {stitch_spef $top_spef $part_spef $partitions $stitched_spef} joined]} {
  fail "SPEF stitching failed: $joined"
  finish
}
puts "PORT-BUDGETS stitched port nets $joined"
read_spef $stitched_spef
foreach partition $partitions {
  read_spef -path $partition $part_spef
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

set ::clock_tree_built 1
set sta_recovery_removal_checks_enabled 1
foreach sdc $::env(FLAT_SDC) {
  set sdc_text [capture [list source [need_file $sdc]]]
  set sdc_warnings [regexp -all -inline -line {^(?:Warning|Error).*$} $sdc_text]
  if {[llength $sdc_warnings]} {
    fail "[llength $sdc_warnings] warnings while reading $sdc, first '[lindex $sdc_warnings 0]'"
  }
}
set_propagated_clock [all_clocks]

# The partition's own clock in this mode, and the share of its period that
# the partition constraints give each side of a port
set clock_name [expr {$mode eq "func" ? "clk_core" : "clk_scan"}]
set clock [get_clocks -quiet $clock_name]
if {[llength $clock] != 1} {
  fail "clock $clock_name is not defined in $mode"
  finish
}
set period [get_property $clock period]
set budget [expr {0.5 * $period}]
set setup_uncertainty $::env(BUDGET_SETUP_UNCERTAINTY)
set hold_uncertainty  $::env(BUDGET_HOLD_UNCERTAINTY)
foreach value [list $setup_uncertainty $hold_uncertainty] {
  if {![string is double -strict $value]} {
    fail "uncertainty '$value' is not a number"
    finish
  }
}

# -----------------------------------------------------------------------------
# Mean clock arrival at each partition's registers
# -----------------------------------------------------------------------------

# The sign-off's own measure: each register's latency midway between early
# and late, averaged over the registers of one partition copy.
set latencies [::clock_arrival::latencies]
if {![dict exists $latencies $clock_name]} {
  fail "$clock_name reaches no register"
  finish
}
set mean [dict create]
foreach partition $partitions {
  set sum 0.0
  set count 0
  dict for {pin corners} [dict get $latencies $clock_name] {
    if {![string match $partition/* [get_full_name $pin]]} continue
    dict for {analysis seconds} $corners {
      set sum [expr {$sum + [sta::time_sta_ui $seconds]}]
      incr count
    }
  }
  if {$count == 0} {
    fail "$clock_name reaches no register of $partition"
    finish
  }
  dict set mean $partition [expr {$sum / $count}]
  puts [format "PORT-BUDGETS mean %-4s %-8s %-8s %7.3f ns over %d registers" \
          $corner $partition $clock_name [dict get $mean $partition] $count]
}

# -----------------------------------------------------------------------------
# Arrival and required time at the partition pins
# -----------------------------------------------------------------------------

# A partition pin is hierarchical and has no timing node of its own. An input
# is read at the partition's leaf pins on its net, usually the input buffer
# beside the pin, and an output at the partition's driver of the net, so each
# side's short wire inside the partition is counted on the top's side.
proc boundary_pins {port partition direction} {
  set found {}
  set pins [$port connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[get_property $pin is_hierarchical]} continue
    if {![string match $partition/* [get_full_name $pin]]} continue
    if {[get_property $pin direction] eq $direction} {
      lappend found $pin
    }
  }
  $pins finish
  return $found
}

# Worst of one side over every path at the pins, in ns: the latest arrival,
# the earliest arrival, the earliest setup required time or the latest hold
# required time. Empty when no clocked path reaches the pins.
proc worst_time {pins side quantity} {
  set worst ""
  foreach pin $pins {
    # The slack query makes the timer find the required times at the pin
    get_property $pin slack_$side
    set vertex [lindex [$pin vertices] 0]
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        set value [$path $quantity]

        # An unclocked path carries the timer's infinite time
        if {abs($value) > 1e-3} continue
        set value [sta::time_sta_ui $value]
        set later [expr {($side eq "max") == ($quantity eq "arrival")}]
        if {$worst eq "" || ($later && $value > $worst) || (!$later && $value < $worst)} {
          set worst $value
        }
      }
      $paths finish
    }
  }
  return $worst
}

# Port groups by pattern. test_mode and scan_en are held by case analysis in
# every mode, so no path reaches them.
set groups {
  fe_data     {fe_data[*]}
  xing        {xing_*}
  cfg_in      {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}
  cfg_rdata   {cfg_rdata[*]}
  sum         {sum_*}
  cor         {cor_*}
  rst_n       {rst_n}
  test_mode   {test_mode}
  scan_en     {scan_en}
  scan_in     {scan_in[*]}
  scan_out    {scan_out[*]}
}
set held_groups {test_mode scan_en}

# Each row gives the worst time against the partition's mean clock arrival
# and the margin left to the top side. At the slow corner an input may
# arrive until half the period and an output is required no earlier than
# half the period before the next edge less the setup uncertainty. At the
# fast corner an input may arrive no earlier than the mean arrival, and an
# output may be required to hold no later than the hold uncertainty after it.
set side [expr {$corner eq "slow" ? "max" : "min"}]
set table [open ${prefix}_ports.rpt w]
puts $table [format "%-8s %-10s %-4s %-9s %6s %9s %9s %9s" \
               partition group dir quantity timed time "vs mean" margin]
foreach partition $partitions {
  set reference [dict get $mean $partition]
  foreach {group patterns} $groups {
    set ports {}
    foreach pattern $patterns {
      lappend ports {*}[get_pins -quiet $partition/$pattern]
    }
    if {![llength $ports]} {
      fail "no pins of $group on $partition"
      continue
    }
    set direction [get_property [lindex $ports 0] direction]

    # An input that nothing inside reads, such as an unused cfg_wdata bit,
    # needs no budget. An output must have its driver inside.
    set pins {}
    set unused 0
    foreach port $ports {
      set found [boundary_pins $port $partition $direction]
      if {![llength $found] && $direction eq "input"} {
        incr unused
      } elseif {![llength $found]} {
        fail "[get_full_name $port] has no driver inside $partition"
      }
      lappend pins {*}$found
    }
    set timed [expr {[llength $ports] - $unused}]
    set dir [expr {$direction eq "input" ? "in" : "out"}]

    if {$direction eq "input"} {
      set quantity arrival
      set time [worst_time $pins $side arrival]
    } else {
      set quantity required
      set time [worst_time $pins $side required]
    }
    if {$time eq ""} {
      if {$group in $held_groups} {
        foreach pin $pins {
          if {[sta::pin_sim_logic_value $pin] ni {0 1}} {
            fail "$group pin [get_full_name $pin] is neither timed nor constant"
          }
        }
        puts $table [format "%-8s %-10s %-4s %-9s %6d %9s %9s %9s" \
                       $partition $group $dir constant $timed - - -]
        continue
      }
      fail "no clocked path reaches $group of $partition in $label"
      continue
    }

    set offset [expr {$time - $reference}]
    if {$side eq "max" && $direction eq "input"} {
      set margin [expr {$budget - $offset}]
      set quantity "latest"
    } elseif {$side eq "max"} {
      set margin [expr {$offset - ($period - $budget - $setup_uncertainty)}]
      set quantity "required"
    } elseif {$direction eq "input"} {
      set margin $offset
      set quantity "earliest"
    } else {
      set margin [expr {$hold_uncertainty - $offset}]
      set quantity "hold"
    }
    if {$margin < 0} {
      incr over
    }
    puts $table [format "%-8s %-10s %-4s %-9s %6d %9.3f %9.3f %9.3f" \
                   $partition $group $dir $quantity $timed $time $offset $margin]
    puts [format "PORT-BUDGETS %-8s %-10s %-8s %8.3f ns vs mean, margin %8.3f ns" \
            $partition $group $quantity $offset $margin]
  }
}
close $table

# -----------------------------------------------------------------------------
# Tightest boundary paths
# -----------------------------------------------------------------------------

# Setup at the slow corner and hold at the fast one, through any partition
# pin but the clock and the held test pins
set through {}
foreach partition $partitions {
  foreach port [get_pins $partition/*] {
    if {[get_property $port lib_pin_name] in {clk test_mode scan_en}} continue
    lappend through $port
  }
}
set ends [find_timing_paths -through $through -path_delay $side \
            -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
if {![llength $ends]} {
  fail "no path through the partition pins in $label"
  finish
}
set ranked {}
foreach end $ends {
  set start [get_full_name [[[$end path] start_path] pin]]
  lappend ranked [list [sta::time_sta_ui [$end slack]] $start [get_full_name [$end pin]]]
}
set check [expr {$side eq "max" ? "setup" : "hold"}]
set paths_file [open ${prefix}_paths.rpt w]
foreach row [lrange [lsort -real -index 0 $ranked] 0 4] {
  lassign $row slack start end
  puts $paths_file [format "%-5s %8.3f  %s -> %s" $check $slack $start $end]
  puts [format "PORT-BUDGETS path %-5s %8.3f ns  %s -> %s" $check $slack $start $end]
}
close $paths_file

finish

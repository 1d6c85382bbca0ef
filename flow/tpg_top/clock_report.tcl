# -----------------------------------------------------------------------------
# clock_report.tcl
# Insertion, skew and slew of the top's clock trees
# -----------------------------------------------------------------------------

# One corner and one sign-off mode (func or shift) a session, since the
# timer's arrival properties take the worst over every corner and clock that
# reach a pin.
set corner   $::env(CLOCK_REPORT_CORNER)
set mode     $::env(SIGNOFF_MODE)
set label    "clock tree $corner $mode:"
set_thread_count 2

# -----------------------------------------------------------------------------
# Libraries, design and constraints
# -----------------------------------------------------------------------------

# The corner's views are named after the slow ones. The SRAM has a typical
# view only, which stands in at every corner.
set views [dict get {slow ss_100C_1v60 typical tt_025C_1v80} $corner]
set libs  [lmap lib $::env(SLOW_LIB_FILES) {string map [list ss_100C_1v60 $views] $lib}]
define_corners $corner
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(CLOCK_REPORT_DB)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_sdc $::env(SCAN_SDC_FILE)
set_propagated_clock [all_clocks]

# The partition's own insertion delay at this corner
set partition_lib [lsearch -inline $libs *tpg_part*]
set channel [open $partition_lib]
set found [regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} \
  [read $channel] -> partition_latency]
close $channel
if {!$found} {
  error "clock_report: no max_clock_tree_path in $partition_lib"
}

# -----------------------------------------------------------------------------
# Tree pins and sinks
# -----------------------------------------------------------------------------

# Every input pin from a clock source down to the first register or macro.
# Buffers, inverters, delay cells, clock gates and the test muxes carry the
# clock on.
proc tree_walk {net} {
  set pins  {}
  set sinks {}
  set queue [list $net]
  set seen  [dict create]
  while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set name [$inst getName]/[[$iterm getMTerm] getName]
      lappend pins $name
      if {![regexp {__(clkbuf|buf|clkdlybuf4s\d+|dlygate4sd\d|clkinv|inv|mux2|sdlclkp|dlclkp)_} [[$inst getMaster] getName]]} {
        lappend sinks $name
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return [list $pins $sinks]
}

proc port_net {port} {
  return [[$::block findBTerm $port] getNet]
}

if {$mode eq "func"} {
  lassign [tree_walk [[[$block findInst u_pll] findITerm CLKOUT] getNet]] core_pins core_sinks
  lassign [tree_walk [port_net ref_clk]] ref_pins ref_sinks
  lassign [tree_walk [port_net sc_clk]] sc_pins sc_sinks
  set tree_pins [concat $core_pins $ref_pins $sc_pins]
  set sinks     [concat $core_sinks $ref_sinks $sc_sinks]
} else {
  lassign [tree_walk [port_net scan_clk]] tree_pins sinks
  set core_sinks $sinks
}
set tree_pins [lsort -unique $tree_pins]
set sinks     [lsort -unique $sinks]
if {[llength $core_sinks] == 0} {
  error "clock_report: no clock sinks found in $mode"
}

# Tree cells, and the sink pins of each register or macro
set tree_cells [dict create]
foreach name $tree_pins {
  dict set tree_cells [file dirname $name] 1
}
set sink_of [dict create]
foreach name $sinks {
  dict unset tree_cells [file dirname $name]
  dict lappend sink_of [file dirname $name] $name
}

# -----------------------------------------------------------------------------
# Arrival and slew
# -----------------------------------------------------------------------------

# Late arrival of the rising edge, with the partition's own insertion added
# at its clock pin
proc arrival {name} {
  set value [get_property [get_pins $name] arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "clock_report: no clock arrival at $name"
  }
  if {[string match u_part*/clk $name]} {
    set value [expr {$value + $::partition_latency}]
  }
  return $value
}

proc spread {names} {
  set values [lmap name $names {arrival $name}]
  set high [tcl::mathfunc::max {*}$values]
  set low  [tcl::mathfunc::min {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set worst [tcl::mathfunc::max {*}[lmap value $values {expr {abs($value - $mean)}}]]
  return [list $high $low $mean $worst [lindex $names [lsearch -exact $values $high]]]
}

proc slew {name} {
  set pin [get_pins $name]
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

set worst_tree 0.0
set worst_sink 0.0
set worst_gate 0.0
set over 0
foreach name $tree_pins {
  set value [slew $name]
  if {$value > $worst_tree} {
    set worst_tree $value
    set worst_tree_pin $name
  }
  if {[string match *dlclkp* [[[$block findInst [file dirname $name]] getMaster] getName]] && $value > $worst_gate} {
    set worst_gate $value
  }
  if {[dict exists $sink_of [file dirname $name]] && $name in [dict get $sink_of [file dirname $name]]} {
    if {$value > 0.150} {
      incr over
    }
    if {$value > $worst_sink} {
      set worst_sink $value
      set worst_sink_pin $name
    }
  }
}
puts [format "%s slew %.3f ns at %s, clock gates %.3f ns, clock pins %.3f ns at %s, %d of %d over 0.150 ns" \
  $label $worst_tree $worst_tree_pin $worst_gate $worst_sink $worst_sink_pin $over [llength $sinks]]

# -----------------------------------------------------------------------------
# Registers on port paths
# -----------------------------------------------------------------------------

# Found by walking the netlist through logic from each input and back from
# each output. Clock, test and scan-enable inputs are left out.
proc port_registers {} {
  set found [dict create]
  set seen  [dict create]
  set queue {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getName] in {scan_clk ref_clk sc_clk test_mode scan_en}} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    lappend queue [list [$bterm getIoType] $net]
  }
  while {[llength $queue]} {
    lassign [lindex $queue 0] way net
    set queue [lrange $queue 1 end]
    if {[dict exists $seen "$way [$net getName]"]} continue
    dict set seen "$way [$net getName]" 1
    foreach iterm [$net getITerms] {
      if {$way eq "INPUT" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[dict exists $::sink_of $name]} {
        dict set found $name 1
        continue
      }
      if {[dict exists $::tree_cells $name]} continue
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if {$next eq "NULL" || [$next getSigType] ne "SIGNAL"} continue
        if {$way eq "INPUT" ? [$other isOutputSignal] : [$other isInputSignal]} {
          lappend queue [list $way $next]
        }
      }
    }
  }
  return [concat {*}[lmap name [dict keys $found] {dict get $::sink_of $name}]]
}

# -----------------------------------------------------------------------------
# Insertion and skew
# -----------------------------------------------------------------------------

set clock [expr {$mode eq "func" ? "clk_core" : "clk_scan"}]
lassign [spread $core_sinks] high low mean worst latest
puts [format "%s %s insertion max %.3f mean %.3f min %.3f ns, skew %.3f ns over %d sinks, latest %s" \
  $label $clock $high $mean $low [expr {$high - $low}] [llength $core_sinks] $latest]

set ports [lmap name [port_registers] {if {$name ni $core_sinks} continue; set name}]
lassign [spread $ports] high low mean worst
puts [format "%s %s port registers %d, worst %.3f ns from their mean of %.3f ns" \
  $label $clock [llength $ports] $worst $mean]
# -----------------------------------------------------------------------------
# Skew across partition boundaries
# -----------------------------------------------------------------------------

# A partition's flops, at its pin arrival and its own insertion, against the
# clk_core registers that reach its ports through top logic
proc boundary_skew {partition} {
  global block core_set tree_cells sink_of
  set inside [arrival $partition/clk]
  set found  [dict create]
  foreach iterm [[$block findInst $partition] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[[$iterm getMTerm] getName] in {clk scan_en test_mode}} continue
    set way   [expr {[$iterm isInputSignal] ? "back" : "forward"}]
    set queue [list $net]
    set seen  [dict create]
    while {[llength $queue]} {
      set net   [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach other [$net getITerms] {
        if {$way eq "back" ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
        set name [[$other getInst] getName]
        if {$name eq $partition || [dict exists $tree_cells $name]} continue
        if {[dict exists $sink_of $name]} {
          dict set found $name 1
          continue
        }
        foreach next [[$other getInst] getITerms] {
          set next_net [$next getNet]
          if {$next_net eq "NULL" || [$next_net getSigType] ne "SIGNAL"} continue
          if {$way eq "back" ? [$next isInputSignal] : [$next isOutputSignal]} {
            lappend queue $next_net
          }
        }
      }
    }
  }
  set worst 0.0
  foreach name [dict keys $found] {
    foreach pin [dict get $sink_of $name] {
      if {![dict exists $core_set $pin]} continue
      set skew [expr {[arrival $pin] - $inside}]
      if {abs($skew) > abs($worst)} {
        set worst $skew
      }
    }
  }
  return $worst
}

if {$mode eq "func"} {
  set core_set [dict create]
  foreach name $core_sinks {
    dict set core_set $name 1
  }
  set boundary [lmap partition {u_part0 u_part1 u_part2 u_part3} {format "%s %+.3f" $partition [boundary_skew $partition]}]
  puts "$label boundary skew [join $boundary {, }] ns, partition insertion $partition_latency ns from its view"
}

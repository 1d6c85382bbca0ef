# -----------------------------------------------------------------------------
# checks.tcl
# Checks that stop the flow
# -----------------------------------------------------------------------------

# A stage sources this file before it writes its database. Each fault found is
# listed, and any fault stops the stage.
set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set failures {}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# Names in the SDC that match nothing
foreach line [regexp -all -inline -line {^\[WARNING STA-\d+\] .* not found\.$} $sdc_log] {
  lappend failures "sdc: $line"
}

# Unconstrained endpoints, missing port delays, unclocked registers, loops.
# Registers behind the test clock muxes see both their functional clock and
# clk_scan while the flow leaves test_mode free, so that check is left out.
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -loops -generated_clocks
set setup_log [utl::teeStringEnd]
foreach {line count what} [regexp -all -inline -line {^Warning: There (?:are|is) (\d+) (.*)\.$} $setup_log] {
  lappend failures "check_setup: $count $what"
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

set core   [$block getCoreArea]
set grid   [expr {round(0.005 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "macro: $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro: $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro: $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro: $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------

# Every supply pin on a net
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 10} {
        lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is on no net"
      }
    }
  }
}
if {$open_supplies > 10} {
  lappend failures "supply: [expr {$open_supplies - 10}] more supply pins on no net"
}

# Every supply net reaches its pins
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
  if {[catch {check_power_grid -net [$net getName]} message]} {
    lappend failures "supply: [$net getName]: $message"
  }
}

# -----------------------------------------------------------------------------
# Result
# -----------------------------------------------------------------------------

foreach failure $failures {
  puts "CHECK FAIL $failure"
}
if {[llength $failures] > 0} {
  error "checks: [llength $failures] faults"
}
puts "checks: constraints, macros and supplies clean"

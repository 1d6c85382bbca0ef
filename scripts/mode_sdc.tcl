# -----------------------------------------------------------------------------
# mode_sdc.tcl
# Resolved constraints of one mode for hand-off
# -----------------------------------------------------------------------------

set level  $::env(HANDOFF_LEVEL)
set mode   $::env(SIGNOFF_MODE)
set output $::env(HANDOFF_SDC)

proc fail {message} {
  puts "HANDOFF-SDC FAIL: $message"
  exit 1
}

proc need_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    fail "missing or empty input '$path'"
  }
  return $path
}

if {$mode ni {func shift capture}} {
  fail "SIGNOFF_MODE must be func, shift or capture, not '$mode'"
}

# -----------------------------------------------------------------------------
# Libraries, netlist and parasitics
# -----------------------------------------------------------------------------

# The slow corner, at which the sign-off checks setup. Its clock arrivals
# choose the register clock pin that the port delays refer to.
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty [need_file $lib]
}
read_verilog [need_file $::env(HANDOFF_NETLIST)]
if {![link_design $level]} {
  fail "$level does not link"
}
read_spef [need_file $::env(HANDOFF_SPEF)]

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# Read as the sign-off reads them on the routed layout. A warning, such as a
# name that matches nothing, would leave a constraint out of the file.
set ::clock_tree_built 1
foreach sdc $::env(HANDOFF_SDC_SOURCES) {
  sta::redirect_string_begin
  set code [catch {source [need_file $sdc]} result]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$code} {
    fail "reading $sdc: $result"
  }
  set warnings [regexp -all -inline -line {^(?:Warning|Error).*$} $text]
  if {[llength $warnings]} {
    fail "[llength $warnings] warnings while reading $sdc, first '[lindex $warnings 0]'"
  }
}

# The layout is routed, so the written clocks are propagated, as the sign-off
# times them.
set_propagated_clock [all_clocks]

set clocks [get_clocks -quiet *]
if {![llength $clocks]} {
  fail "no clock defined in $mode"
}

write_sdc -no_timestamp $output
if {![file exists $output] || [file size $output] == 0} {
  fail "$output is empty"
}
puts "HANDOFF-SDC DONE: $level $mode, [llength $clocks] clocks, $output"

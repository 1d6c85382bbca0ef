# -----------------------------------------------------------------------------
# typical_view.tcl
# Typical-corner timing view of the routed top
# -----------------------------------------------------------------------------

# The top's flow loads only its slow and fast corners, so this view is written
# here, in a session with the typical corner alone, as the flow writes the
# other two.
set level  tpg_top
set output $::env(HANDOFF_LIB)

proc fail {message} {
  puts "TYPICAL-VIEW FAIL: $message"
  exit 1
}

proc need_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    fail "missing or empty input '$path'"
  }
  return $path
}

# -----------------------------------------------------------------------------
# Design, libraries and parasitics
# -----------------------------------------------------------------------------

read_db [need_file $::env(HANDOFF_ODB)]

# Kit cells, SRAM, PLL and partition, each at tt 25C 1.80 V. The SRAM's own
# view is typical only.
set libs $::env(HANDOFF_LIBS)
foreach lib $libs {
  read_liberty [need_file $lib]
}
if {![regexp {__(tt_025C_1v80)\.lib$} [lindex $libs 0] -> corner_name]} {
  fail "the first library must be the kit's tt_025C_1v80 view, not '[lindex $libs 0]'"
}

source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
read_spef [need_file $::env(HANDOFF_SPEF)]

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# The flow's mode, with the functional and test clocks both defined, as in
# the slow and fast views
unset -nocomplain ::env(SIGNOFF_MODE)
set ::clock_tree_built 1
set ::timing_view 1
foreach sdc $::env(HANDOFF_SDC_SOURCES) {
  read_sdc [need_file $sdc]
}
set_clock_latency -source 0 [all_clocks]

# -----------------------------------------------------------------------------
# Timing model
# -----------------------------------------------------------------------------

write_timing_model -library_name ${level}_$corner_name $output
if {![file exists $output] || [file size $output] == 0} {
  fail "$output is empty"
}
puts "TYPICAL-VIEW DONE: $output"

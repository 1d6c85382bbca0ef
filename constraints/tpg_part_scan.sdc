# -----------------------------------------------------------------------------
# tpg_part_scan.sdc
# Partition scan port constraints
# -----------------------------------------------------------------------------

# Read after tpg_part.sdc, once the flow has stitched the chains.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set clock_name   [expr {$mode in {shift capture} ? "clk_scan" : "clk_core"}]
set clock_period [get_property [get_clocks $clock_name] period]

# -----------------------------------------------------------------------------
# Scan enable by mode
# -----------------------------------------------------------------------------

# scan_en selects the scan input of every flop, so it is held in each mode
switch $mode {
  func          { set_case_analysis 0 [get_ports scan_en] }
  shift         { set_case_analysis 1 [get_ports scan_en] }
  capture       { set_case_analysis 0 [get_ports scan_en] }
}

# -----------------------------------------------------------------------------
# Scan ports
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock_name]
set budget  [expr {0.5 * $clock_period}]

set_input_delay  {*}$outside -max $budget [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0.0     [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0     [get_ports {scan_out[*]}]

# Only the flow times scan_en, which reaches every flop. It gets the whole
# clk_core cycle there, since in shift it has half of the 40 ns scan period.
set scan_enable_delay [expr {$mode eq "flow" ? 0.0 : $budget}]
set_input_delay  {*}$outside -max $scan_enable_delay [get_ports scan_en]
set_input_delay  {*}$outside -min 0.0                [get_ports scan_en]

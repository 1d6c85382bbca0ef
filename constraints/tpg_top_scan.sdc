# -----------------------------------------------------------------------------
# tpg_top_scan.sdc
# Top-level scan port constraints
# -----------------------------------------------------------------------------

# Read after tpg_top.sdc, once the flow has stitched the top's chains.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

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

# In the test modes the tester works on clk_scan with half the scan period on
# each side. In func each chain end belongs to the domain of its end flop:
# chain 9 starts in the ref domain and ends in the sc domain, every other chain
# is in the core domain.
source /opt/signoff/sdc.tcl
if {$mode in {shift capture flow}} {
  set scan [at_mean_arrival clk_scan]
  set_input_delay  {*}$scan -max 20.0 [get_ports {scan_in[*] scan_en}]
  set_input_delay  {*}$scan -min 0.0  [get_ports {scan_in[*] scan_en}]
  set_output_delay {*}$scan -max 20.0 [get_ports {scan_out[*]}]
  set_output_delay {*}$scan -min 0.0  [get_ports {scan_out[*]}]
}
if {$mode eq "func"} {
  set core [at_mean_arrival clk_core]
  set ref  [at_mean_arrival clk_ref]
  set sc   [at_mean_arrival clk_sc]
  set_input_delay  {*}$core -max 6.667  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_en}]
  set_input_delay  {*}$core -min 0.0    [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_en}]
  set_input_delay  {*}$ref  -max 13.333 [get_ports {scan_in[9]}]
  set_input_delay  {*}$ref  -min 0.0    [get_ports {scan_in[9]}]
  set_output_delay {*}$core -max 6.667  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
  set_output_delay {*}$core -min 0.0    [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
  set_output_delay {*}$sc   -max 50.0   [get_ports {scan_out[9]}]
  set_output_delay {*}$sc   -min 0.0    [get_ports {scan_out[9]}]
}

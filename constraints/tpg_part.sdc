# -----------------------------------------------------------------------------
# tpg_part.sdc
# Partition timing constraints
# -----------------------------------------------------------------------------

# Sign-off names the mode. The flow runs with the test pins free, so that scan
# shift paths are repaired for hold together with the functional paths.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------

# The top drives clk with clk_core, or with clk_scan through its clock muxes in
# the test modes.
if {$mode in {shift capture}} {
  set clock_name   clk_scan
  set clock_period 40.0
} else {
  set clock_name   clk_core
  set clock_period 13.333
}
create_clock -name $clock_name -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 0.40 [get_clocks $clock_name]
set_clock_uncertainty -hold  0.05 [get_clocks $clock_name]

# -----------------------------------------------------------------------------
# Test mode
# -----------------------------------------------------------------------------

# test_mode opens every clock gate through its SCE pin
switch $mode {
  func          { set_case_analysis 0 [get_ports test_mode] }
  shift         { set_case_analysis 1 [get_ports test_mode] }
  capture       { set_case_analysis 1 [get_ports test_mode] }
}

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# -----------------------------------------------------------------------------
# Port environment
# -----------------------------------------------------------------------------

# A timing view leaves the clock port without a driving cell, because
# write_timing_model would add that cell's delay to every arc of the model.
if {[info exists ::timing_view] && $::timing_view} {
  set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
}
# The supply ports are left out: after the clock tree is built, a load on
# them crashes the timer.
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

# Every input goes to a flop and every output leaves from one, so the top and
# the partition share each cycle equally (integration notes, partition port
# budgets).
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock_name]
set budget  [expr {0.5 * $clock_period}]

# Front end and crossing marks
set_input_delay  {*}$outside -max $budget [get_ports {fe_data[*] xing_*}]
set_input_delay  {*}$outside -min 0.0     [get_ports {fe_data[*] xing_*}]

# Base sums and corrections
set_output_delay {*}$outside -max $budget [get_ports {sum_* cor_*}]
set_output_delay {*}$outside -min 0.0     [get_ports {sum_* cor_*}]

# Register bus
set_input_delay  {*}$outside -max $budget [get_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay  {*}$outside -min 0.0     [get_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$outside -max $budget [get_ports {cfg_rdata[*]}]
set_output_delay {*}$outside -min 0.0     [get_ports {cfg_rdata[*]}]

# Reset and test mode
set_input_delay  {*}$outside -max $budget [get_ports {rst_n test_mode}]
set_input_delay  {*}$outside -min 0.0     [get_ports {rst_n test_mode}]

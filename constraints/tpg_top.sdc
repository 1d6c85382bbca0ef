# -----------------------------------------------------------------------------
# tpg_top.sdc
# Top-level timing constraints
# -----------------------------------------------------------------------------

# Sign-off names the mode. The flow runs with the test pins free: the clock
# muxes then pass both the functional clocks and clk_scan, so scan shift paths
# are repaired for hold together with the functional paths.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set functional [expr {$mode in {func flow}}]
set test       [expr {$mode in {shift capture flow}}]

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

# The PLL's REF takes ref_clk ahead of the clock muxes, so clk_ref stays in
# the test modes to check the PLL's control pins.
create_clock -name clk_ref -period 26.667 [get_ports ref_clk]
set clocks clk_ref
if {$functional} {
  # clk_core starts at the PLL output. Its 150 ps of jitter is part of the
  # setup uncertainty.
  create_clock -name clk_core -period 13.333 [get_pins u_pll/CLKOUT]
  create_clock -name clk_sc   -period 100.0  [get_ports sc_clk]
  lappend clocks clk_core clk_sc
}
if {$test} {
  create_clock -name clk_scan -period 40.0   [get_ports scan_clk]
  lappend clocks clk_scan
}
set_clock_uncertainty -setup 0.40 [get_clocks $clocks]
set_clock_uncertainty -hold  0.05 [get_clocks $clocks]

# In the flow the clock muxes pass either the functional clocks or clk_scan,
# never both. test_mode stays static, and in the flow it reaches registers of
# every domain, so it is bounded to one scan period rather than timed against
# one clock.
if {$mode eq "flow"} {
  set_clock_groups -physically_exclusive -group clk_scan -group {clk_core clk_ref clk_sc}
  set_max_delay 40.0 -from [get_ports test_mode]
}

# -----------------------------------------------------------------------------
# Test mode
# -----------------------------------------------------------------------------

# test_mode selects clk_scan at the three clock muxes and bypasses the reset
# synchronizers.
switch $mode {
  func          { set_case_analysis 0 [get_ports test_mode] }
  shift         { set_case_analysis 1 [get_ports test_mode] }
  capture       { set_case_analysis 1 [get_ports test_mode] }
}

# OpenSTA's clock search does not see case analysis, so clk_ref would reach
# every ref-domain register behind the mux together with clk_scan. The mux's
# functional arc is therefore also disabled in the test modes.
if {!$functional} {
  set_disable_timing -from A0 -to X [get_cells u_ref_clock_mux/u_mux]
}

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has only a typical view, so its own delays get twice the margin.
set sram [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -early 0.90 -cell_delay $sram
set_timing_derate -late  1.10 -cell_delay $sram

# -----------------------------------------------------------------------------
# SRAM pins
# -----------------------------------------------------------------------------

# The SRAM Liberty limits address and mask slew to 0.04 ns, the edge of its
# own tables, which no kit cell meets at the slow corner. SDC cannot name a
# macro pin, so those pins are held to this design-wide limit instead.
set_max_transition 0.50 [current_design]

# -----------------------------------------------------------------------------
# Port environment
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]

# The supply ports are left out: after the clock tree is built, a load on
# them crashes the timer.
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Front end and trigger output (clk_core)
# -----------------------------------------------------------------------------

if {$functional} {
  set core [at_mean_arrival clk_core]
  set_input_delay  {*}$core -max 6.0 [get_ports {fe_data[*] fe_first}]
  set_input_delay  {*}$core -min 0.0 [get_ports {fe_data[*] fe_first}]
  set_output_delay {*}$core -max 5.3 [get_ports {trg_data[*] trg_valid}]
  set_output_delay {*}$core -min 0.0 [get_ports {trg_data[*] trg_valid}]
  set_input_delay  {*}$core -max 5.3 [get_ports trg_ready]
  set_input_delay  {*}$core -min 0.0 [get_ports trg_ready]

  # test_mode is held static and scan_clk is idle. Their delays only keep
  # them from being inputs without one.
  set_input_delay  {*}$core -max 6.667 [get_ports {test_mode scan_clk}]
  set_input_delay  {*}$core -min 0.0   [get_ports {test_mode scan_clk}]
}

# -----------------------------------------------------------------------------
# Register port (clk_sc)
# -----------------------------------------------------------------------------

if {$functional} {
  set sc [at_mean_arrival clk_sc]
  set_input_delay  {*}$sc -max 40.0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
  set_input_delay  {*}$sc -min 0.0  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
  set_output_delay {*}$sc -max 40.0 [get_ports {reg_ack reg_rdata[*]}]
  set_output_delay {*}$sc -min 0.0  [get_ports {reg_ack reg_rdata[*]}]
}

# -----------------------------------------------------------------------------
# Every port in the test modes (clk_scan)
# -----------------------------------------------------------------------------

# The tester drives and samples every port on clk_scan, with half the scan
# period on each side of the mean test-clock arrival at the port registers.
# The clock tree brings the three domains' trees level in the test modes, so
# the sc-domain port registers arrive with the rest.
if {!$functional} {
  set scan [at_mean_arrival clk_scan]
  set inputs [get_ports {fe_data[*] fe_first trg_ready reg_req reg_write reg_addr[*] reg_wdata[*]
                         core_rst_n ref_rst_n sc_rst_n test_mode}]
  set_input_delay  {*}$scan -max 20.0 $inputs
  set_input_delay  {*}$scan -min 0.0  $inputs
  set outputs [get_ports {trg_data[*] trg_valid reg_ack reg_rdata[*]}]
  set_output_delay {*}$scan -max 20.0 $outputs
  set_output_delay {*}$scan -min 0.0  $outputs

  # sc_clk is idle in the test modes
  set_input_delay  {*}$scan -max 20.0 [get_ports sc_clk]
  set_input_delay  {*}$scan -min 0.0  [get_ports sc_clk]
}

# -----------------------------------------------------------------------------
# Asynchronous inputs and clock-domain crossings
# -----------------------------------------------------------------------------

if {$functional} {
  # Each reset pin is asserted asynchronously and released through its domain's
  # synchronizer. The bound is one cycle of that domain. The input delays only
  # give the pins an arrival, so the hold check is false although it falls in
  # one clock. The raw pin reaches only the synchronizer's two flops, which
  # the sign-off's crossing check proves as a reset chain in func.
  set_input_delay 0.0 -clock clk_core [get_ports core_rst_n]
  set_input_delay 0.0 -clock clk_ref  [get_ports ref_rst_n]
  set_input_delay 0.0 -clock clk_sc   [get_ports sc_rst_n]
  set_max_delay 13.333 -ignore_clock_latency -from [get_ports core_rst_n]
  set_max_delay 26.667 -ignore_clock_latency -from [get_ports ref_rst_n]
  set_max_delay 100.0  -ignore_clock_latency -from [get_ports sc_rst_n]
  set_false_path -hold -from [get_ports {core_rst_n ref_rst_n sc_rst_n}]

  # Register requests from sc to core and to ref, acknowledges and reset states
  # back to sc. Request and acknowledge pass through synchronizers, and the
  # address, data and read data are held while they are up. Each crossing is
  # bounded by one cycle of the faster clock, so held data has settled before
  # the synchronized request or acknowledge uses it.
  set_max_delay 13.333 -ignore_clock_latency -from [get_clocks clk_sc]   -to [get_clocks clk_core]
  set_max_delay 13.333 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_sc]
  set_max_delay 26.667 -ignore_clock_latency -from [get_clocks clk_sc]   -to [get_clocks clk_ref]
  set_max_delay 26.667 -ignore_clock_latency -from [get_clocks clk_ref]  -to [get_clocks clk_sc]
  set_false_path -hold -from [get_clocks clk_sc]   -to [get_clocks {clk_core clk_ref}]
  set_false_path -hold -from [get_clocks {clk_core clk_ref}] -to [get_clocks clk_sc]
}

# In the test modes the PLL control registers run on clk_scan, and the PLL is
# bypassed. Their settings reach the PLL within one scan period.
if {!$functional} {
  set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_scan] -to [get_clocks clk_ref]
  set_false_path -hold -from [get_clocks clk_scan] -to [get_clocks clk_ref]
}

# LOCK is asynchronous in every mode. It gates the core reset and reaches
# the sc domain through a synchronizer. The PLL model gives it no arc, so its
# paths start unclocked at the pin and only this bound applies to them.
# OpenSTA times a set_max_delay from an inner pin as a path of its own, but
# still warns that the pin is no valid start point (STA-1554), so that one
# message is suppressed for this line. An input delay on the pin would avoid
# the warning, but the sign-off counts it as a constraint that hides paths.
suppress_msg 1554
set_max_delay 13.333 -ignore_clock_latency -from [get_pins u_pll/LOCK]
unsuppress_msg 1554

# The flow's timer repairs only clocked paths and counts an unclocked
# synchronizer input as unconstrained, so there LOCK arrives on clk_ref, the
# PLL's reference. Its hold check is false, because every load is a
# synchronizer or reset flop of another clock.
if {$mode eq "flow"} {
  set_input_delay 0.0 -clock clk_ref [get_pins u_pll/LOCK]
  set_false_path -hold -through [get_pins u_pll/LOCK]
}

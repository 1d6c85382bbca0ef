# -----------------------------------------------------------------------------
# flow_checks_bad.sdc
# Partition constraints with faults for the stage checks
# -----------------------------------------------------------------------------

# Read after the partition's own SDC. The first line names a port that does not
# exist, and the second leaves a front-end bit without an input delay, so the
# stage checks must stop.
set_input_delay 1.0 -clock clk_core [get_ports fe_strobe]
unset_input_delay -clock clk_core [get_ports {fe_data[0]}]

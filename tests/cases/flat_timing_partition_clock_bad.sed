# -----------------------------------------------------------------------------
# flat_timing_partition_clock_bad.sed
# Top netlist with u_part2 clocked from sc_clk
# -----------------------------------------------------------------------------

# Run with sed -z, so that one expression spans the partition instance. Its
# registers then leave clk_core, which the insertion check must report.
s|\(tpg_part u_part2 ([^;]*\.clk(\)[^)]*\()\)|\1sc_clk\2|

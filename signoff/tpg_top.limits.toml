# Malindi-TPG top level: limits from the specification

kind = "block"
kit = "sky130hd"

# Twice the top level's own estimate of 14,000 cells
cells = 28000

[limits]
# 3% per digital rail, shared as 2% here and 1% in the partition; the PLL supply has 2%
ir_drop_pct = 2.0

[routing]
top_layer = "met5"
top_supply_layer = "met5"

[power]
# 3 mA at 1.8 V for each SRAM and for the PLL
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 5.4
macro_mw.tpg_pll = 5.4

# Clocks

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "clk_ref"
modes = ["func"]
period_ns = 26.667
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "clk_sc"
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "clk_scan"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

# Ports

[[timing.port]]
name = "fe_*"
modes = ["func"]
input_ns = [0.0, 6.0]

[[timing.port]]
name = "trg_*"
modes = ["func"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 5.3]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 40.0]
output_ns = [0.0, 40.0]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# Throughput and latency, from the testbench

[[goal]]
figure = "bench_cycles_per_crossing"
max = 2.0

[[goal]]
figure = "bench_plain_latency_cycles"
max = 12

[[goal]]
figure = "bench_tot_latency_cycles"
max = 16

# Outline

# Four partitions at 54% utilization in one row, with the SRAM stacks at its
# ends and the inner SRAM row above it
[[goal]]
figure = "die_area_um2"
max = 5000000

# A rectangle of about 3:1, long side south
[[goal]]
figure = "aspect_ratio"
value = "die_width_um / die_height_um"
min = 2.7
max = 3.3

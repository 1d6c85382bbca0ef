# Malindi-TPG partition: limits from the specification

kind = "block"
kit = "sky130hd"

# Twice the partition's estimate of 15,000 cells
cells = 30000

[limits]
# The partition's share of the 3% digital IR-drop limit
ir_drop_pct = 1.0

[routing]
top_layer = "met4"
top_supply_layer = "met4"

# Clocks

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "clk_scan"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

# Outline

# The outline at the 54% partition utilization: about 111,000 um2 of cells
# and taps on the final layout of the frozen RTL, with its core margins. The
# band is about two points of utilization either side.
[[goal]]
figure = "die_area_um2"
min = 202000
max = 220000

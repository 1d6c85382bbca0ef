# -----------------------------------------------------------------------------
# tpg_part.toml
# Sign-off configuration of the partition
# -----------------------------------------------------------------------------

include = "signoff/tpg_part.limits.toml"
design  = "designs/tpg_part.json"

[files]
synth = "build/flow/tpg_part/1_2_yosys.v"
odb   = "build/flow/tpg_part/6_final.odb"
gds   = "build/flow/tpg_part/6_final.gds"

# -----------------------------------------------------------------------------
# Macros of the top's bench
# -----------------------------------------------------------------------------

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[macro]]
name  = "tpg_pll"
lef   = "views/tpg_pll.lef"
lib   = { slow = "views/tpg_pll_ss_100C_1v60.lib", typical = "views/tpg_pll_tt_025C_1v80.lib", fast = "views/tpg_pll_ff_n40C_1v95.lib" }
model = ["views/tpg_pll.v"]

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tpg_part.sdc", "constraints/tpg_part_scan.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tpg_part.sdc", "constraints/tpg_part_scan.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/tpg_part.sdc", "constraints/tpg_part_scan.sdc"]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

# Every output leaves a flop and every data input enters one, so each side of
# a path between the partition and the top gets half of the period (derived in
# the integration notes, section 3).
[[timing.port]]
name       = "*"
input_pct  = [0, 50]
output_pct = [0, 50]
driver     = "sky130_fd_sc_hd__buf_4"
load_ff    = 10

# -----------------------------------------------------------------------------
# Scan and structure
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement; scan_en only reaches the inserted scan flops"

[[allow]]
what   = "constant_output"
names  = ["cfg_rdata[30]", "cfg_rdata[29]", "cfg_rdata[28]", "cfg_rdata[27]", "cfg_rdata[26]"]
reason = "no register of the map uses bits 30 to 26, which read 0"

[[allow]]
what   = "constant_output"
names  = ["cor_cell[1]", "cor_cell[3]"]
reason = "with two linearizers, linearizer h serves cells 2h and 2h+1, so the high bit of its cell number is h"

[[allow]]
what   = "unread_input"
names  = ["cfg_wdata[30]", "cfg_wdata[29]", "cfg_wdata[28]", "cfg_wdata[27]", "cfg_wdata[26]", "cfg_wdata[15]", "cfg_wdata[14]", "cfg_wdata[13]", "cfg_wdata[12]"]
reason = "no register of the map stores these bits"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

# The top's bench takes period_ns as the ref_clk period and runs the core
# clock at half of it. Every run of the partition's bench list therefore gets
# the reference period that puts clk at 13.333 ns, ahead of the period that
# the command appends.
[power]
workload = "+period_ns=26.667 +test=workload"

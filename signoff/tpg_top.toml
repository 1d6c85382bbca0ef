# -----------------------------------------------------------------------------
# tpg_top.toml
# Sign-off configuration of the top level
# -----------------------------------------------------------------------------

include  = "signoff/tpg_top.limits.toml"
design   = "design.json"
patience = 4

[files]
synth = "build/flow/tpg_top/1_2_yosys.v"
odb   = "build/flow/tpg_top/6_final.odb"
gds   = "build/flow/tpg_top/6_final.gds"

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

# The LEF copy adds antenna gate areas to the SRAM inputs, which the kit's
# abstract leaves out.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name  = "tpg_pll"
lef   = "views/tpg_pll.lef"
lib   = { slow = "views/tpg_pll_ss_100C_1v60.lib", typical = "views/tpg_pll_tt_025C_1v80.lib", fast = "views/tpg_pll_ff_n40C_1v95.lib" }
model = ["views/tpg_pll.v"]

[[macro]]
name = "tpg_part"
lef  = "build/flow/tpg_part/tpg_part.lef"
gds  = "build/flow/tpg_part/6_final.gds"
lib  = { slow = "build/flow/tpg_part/tpg_part_ss_100C_1v60.lib", typical = "build/flow/tpg_part/tpg_part_tt_025C_1v80.lib", fast = "build/flow/tpg_part/tpg_part_ff_n40C_1v95.lib" }

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tpg_top.sdc", "constraints/tpg_top_scan.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tpg_top.sdc", "constraints/tpg_top_scan.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/tpg_top.sdc", "constraints/tpg_top_scan.sdc"]

# -----------------------------------------------------------------------------
# Timing
# -----------------------------------------------------------------------------

# The PLL's REF takes ref_clk ahead of the test muxes, so clk_ref stays in the
# test modes to time the PLL's control pins.
[[timing.clock]]
name           = "clk_ref"
modes          = ["shift", "capture"]
period_ns      = 26.667
uncertainty_ns = [0.05, 0.4]

[[timing.port]]
name       = "scan_*"
modes      = ["func"]
input_pct  = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name      = "*"
modes     = ["shift", "capture"]
input_ns  = [0, 20]
output_ns = [0, 20]

[[timing.macro_pin]]
name   = ["u_ram*/u_sram/addr0*", "u_ram*/u_sram/addr1*", "u_ram*/u_sram/wmask0*"]
reason = "the SRAM Liberty limits these pins to 0.04 ns, the edge of its own tables, which no kit cell meets; they are held to the SDC's 0.5 ns"

# -----------------------------------------------------------------------------
# Scan and test
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement; scan_en only reaches the inserted scan flops"

[[allow]]
what   = "latch"
names  = ["scan_lockup_9_1"]
reason = "lockup latch where scan chain 9 passes from the clk_ref tree to the clk_sc tree, open while clk_ref is low"

# -----------------------------------------------------------------------------
# Clock-domain crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "other"
modes  = ["capture"]
from   = ["core_rst_n", "ref_rst_n", "sc_rst_n"]
reason = "in test mode the reset synchronizers pass the pins straight to their domains' flops, so each pin acts as a plain asynchronous reset applied by the tester"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["sc_rst_n"]
to     = ["u_sc_reset_sync.stage1", "u_sc_reset_sync.stage2"]
reason = "reset pin, asynchronous assertion and release synchronized to clk_sc"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["ref_rst_n"]
to     = ["u_ref_reset_sync.stage1", "u_ref_reset_sync.stage2"]
reason = "reset pin, asynchronous assertion and release synchronized to clk_ref"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n", "u_pll.LOCK"]
to     = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
reason = "reset pin, and the PLL lock that holds the core in reset, asynchronous assertion and release synchronized to clk_core"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_regs.u_rx.acknowledge", "u_pll_ctrl.u_rx.acknowledge", "u_reg_port.u_core_tx.request", "u_reg_port.u_ref_tx.request", "u_pll.LOCK", "u_core_reset_sync.stage2", "u_ref_reset_sync.stage2"]
reason = "4-phase register request and acknowledge between clk_sc and clk_core or clk_ref, and the PLL lock and the core and ref reset states into clk_sc, each through a two-flop tpg_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_core_regs.read_data", "u_pll_ctrl.read_value"]
to     = ["u_reg_port.reg_rdata"]
reason = "read data held in its domain while the acknowledge is up, loaded into clk_sc only after the acknowledge synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.request_write", "u_reg_port.request_wdata", "u_reg_port.request_addr"]
reason = "write flag, address and data held in clk_sc while the request is up, taken in clk_core or clk_ref only after the request synchronizer"

[[crossing]]
scheme = "other"
from   = ["u_part*.cfg_rdata"]
to     = ["u_core_regs.read_data"]
reason = "the partitions' configuration read data is a combinational read of their clk_core registers, selected by the core registers' address; the partition's timing view times the path, whose macro output the crossing search reads as unclocked"

[[crossing]]
scheme = "static"
from   = ["u_pll_ctrl.pll_en", "u_pll_ctrl.pll_trim"]
to     = ["u_pll.EN", "u_pll.TRIM"]
reason = "clk_ref registers that the PLL samples at REF, which takes ref_clk ahead of the test muxes, so the path is timed against the PLL's 1.5 ns setup and 0.8 ns hold at REF; ref_rst_n sets them asynchronously to EN 1 and TRIM 0x80, and the core stays in reset until the PLL locks again"

# -----------------------------------------------------------------------------
# Power activity
# -----------------------------------------------------------------------------

[power]
workload = "test=workload"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"

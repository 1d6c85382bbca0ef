# -----------------------------------------------------------------------------
# config.mk
# Top-level flow settings
# -----------------------------------------------------------------------------

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
KIT_LIB_DIR  = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
VIEWS        = $(PROJECT_DIR)/views
RUN_VIEWS    = $(PROJECT_DIR)/build/flow/views
PARTITION    = $(PROJECT_DIR)/build/flow/tpg_part
SRAM         = sky130_sram_1kbyte_1rw1r_32x256_8

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

export DESIGN_NAME     = tpg_top
export DESIGN_NICKNAME = tpg_top
export PLATFORM        = sky130hd
export NUM_CORES       = 8

# -----------------------------------------------------------------------------
# Macro views
# -----------------------------------------------------------------------------

# The SRAM views are run-time copies with antenna areas and without the
# 0.04 ns pin slew limit. The partition views are its abstract.
export ADDITIONAL_LEFS = $(RUN_VIEWS)/$(SRAM).lef $(VIEWS)/tpg_pll.lef $(PARTITION)/tpg_part.lef
export ADDITIONAL_LIBS = $(RUN_VIEWS)/$(SRAM)_TT_1p8V_25C.lib $(VIEWS)/tpg_pll_tt_025C_1v80.lib

# The GDS merges the kit's SRAM and the routed partition. The PLL stays a
# black box, which the analog team fills.
export ADDITIONAL_GDS  = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds $(PARTITION)/6_final.gds
export GDS_ALLOW_EMPTY = tpg_pll

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# The partition is a hardened block, kept as a black box.
export VERILOG_FILES         ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE               = $(PROJECT_DIR)/constraints/tpg_top.sdc
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 1
export SYNTH_BLACKBOXES       = tpg_part
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/tpg_top/synth_canonicalize.tcl
export ABC_CLOCK_PERIOD_IN_PS = 13333

# ABC's area script maps for delay, and with no adder map ABC builds the
# adders itself instead of ripple chains of full-adder cells. Together they
# took the RMW engines' write-back paths from -8.3 ns to passing at placement,
# for 40% more cells and 6% more cell area.
export ABC_AREA               = 1
export ADDER_MAP_FILE         =

# -----------------------------------------------------------------------------
# Timing corners
# -----------------------------------------------------------------------------

# The SRAM has a typical view only, which stands in both corners with its own
# derate in the SDC.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(KIT_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib \
                        $(RUN_VIEWS)/$(SRAM)_TT_1p8V_25C.lib \
                        $(VIEWS)/tpg_pll_ss_100C_1v60.lib \
                        $(PARTITION)/tpg_part_ss_100C_1v60.lib
export FAST_LIB_FILES = $(KIT_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib \
                        $(RUN_VIEWS)/$(SRAM)_TT_1p8V_25C.lib \
                        $(VIEWS)/tpg_pll_ff_n40C_1v95.lib \
                        $(PARTITION)/tpg_part_ff_n40C_1v95.lib
export SCAN_SDC_FILE  = $(PROJECT_DIR)/constraints/tpg_top_scan.sdc

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# The outline of the first floorplan was 3,520 x 1,175 um. Its detailed route
# kept most violations in the north band, where the global route used 88% of
# the horizontal tracks; 100 um more height adds tracks there only, since the
# stacks, partitions and inner SRAM row keep their places. The width follows
# the partition row and the junctions, as derived in the specification.
export DIE_WIDTH      = 3880
export DIE_HEIGHT     = 1275
export CORE_MARGIN_X  = 2.76
export CORE_MARGIN_Y  = 2.72
export INPUT_STRIP    = 25
export SRAM_CHANNEL   = 60

# The junction between each stack and the partition row holds the RMW
# engines of the stack's lower SRAM and about 155 nets that cross it
# upright. At 60 um (tpg_top-route-5) they needed 90% of the strap-free
# met2 and met4 tracks, and the router left 543 violations there.
export JUNCTION_CHANNEL = 100

# The channel above the partition row carries every partition bus beside the
# logic that the placer puts there. The channel inside each stack carries both
# port-0 buses and the register port's way in from the west strip. The stacks
# stand clear of the south edge, which the lower SRAMs' port-1 pins face.
export ROW_CHANNEL    = 120
export STACK_CHANNEL  = 100
export STACK_RAISE    = 25
export PART_CHANNEL   = 20
export PLL_HALO       = 20

# Cells stay 2 um clear of the PLL's keep-out, as of every other macro. The
# route of tpg_top-route-3 ended with its last ten violations between the
# keep-out's met1 obstruction and the clock trunk's first buffers, placed
# against it.
export PLL_CLEARANCE  = 2
export WEST_STRIP     = 100

export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met5

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

# Chain 8 holds the core domain, chain 9 the ref domain and then the sc
# domain, so only one link of a chain joins two clock trees.
export SCAN_CHAINS     = 2
export SCAN_FIRST_PORT = 8
export SCAN_GROUPS     = u_core_clock_mux u_ref_clock_mux+u_sc_clock_mux

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# Timing-driven placement stops here in the resizer's rebuffering of the core
# reset net (RSZ-2008, wire step options empty), so the top is placed for
# wire length and repaired afterwards.
# The repair steps add about 60% to the synthesized cell area, mostly
# buffers on long nets in the north band, where a target density of 0.55
# left 50 um tiles at up to 79% after placement and 87% after global route.
# A lower target and one site of padding on each side leave room for them,
# and the target of 0.40 spreads the logic over the taller north band.
export PLACE_REPAIR_SETUP                 = 1
export PLACE_DENSITY                      = 0.40
export GPL_TIMING_DRIVEN                  = 0
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1

# -----------------------------------------------------------------------------
# Clock tree and timing repair
# -----------------------------------------------------------------------------

export SETUP_SLACK_MARGIN     = 0.05
export HOLD_SLACK_MARGIN      = 0.05

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

export MIN_CLK_ROUTING_LAYER = met3
export PRE_GLOBAL_ROUTE_TCL  = $(PROJECT_DIR)/flow/tpg_top/pre_grt.tcl
# The global route of tpg_top-route-3 left 6 nets over the antenna ratio with
# a margin of 30%, and the router's wires 235. Each diode added on routed
# wires moves cells: the 738 diodes of its first antenna round, placed with
# the same margin, left 20,929 violations for the router to mend. The global
# route therefore keeps a wider margin, and on routed wires only the nets
# over the ratio get diodes.
export DIODE_CELL                 = sky130_fd_sc_hd__diode_2
export ANTENNA_ITERATIONS         = 5
export ANTENNA_RATIO_MARGIN       = 50
export ROUTE_ANTENNA_RATIO_MARGIN = 0

# The detailed router's result depends on its thread count and seed, so both
# are fixed for a repeatable layout. The top's route is the longest stage and
# runs alone, so it takes twelve of the machine's fifteen cores.
export ROUTE_THREADS         = 12
export ROUTE_SEED            = 42

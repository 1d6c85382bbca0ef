# -----------------------------------------------------------------------------
# config.mk
# Partition flow settings
# -----------------------------------------------------------------------------

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
KIT_LIB_DIR  = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

export DESIGN_NAME     = tpg_part
export DESIGN_NICKNAME = tpg_part
export PLATFORM        = sky130hd
export NUM_CORES       = 8

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# The files of the partition's sign-off design list, and no others
PART_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/designs/tpg_part.json)

export VERILOG_FILES         ?= $(addprefix $(PROJECT_DIR)/,$(PART_FILES))
export SDC_FILE               = $(PROJECT_DIR)/constraints/tpg_part.sdc
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 1
export ABC_CLOCK_PERIOD_IN_PS = 13333

# ABC's area script maps for delay. On the partition it placed 0.5 ns better
# than the speed script for 3% more area.
export ABC_AREA               = 1

# -----------------------------------------------------------------------------
# Timing corners
# -----------------------------------------------------------------------------

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(KIT_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
export FAST_LIB_FILES = $(KIT_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
export SCAN_SDC_FILE  = $(PROJECT_DIR)/constraints/tpg_part_scan.sdc

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# The outline puts the final layout's cells at 54% of the core, and the front
# end's window is bounded by u_part0's share of its quarter of the top's
# south edge. Both are derived in the specification's outline section.
export CORE_UTILIZATION = 54
export DIE_WIDTH        = 610
export CORE_ROWS        = 125
export CORE_MARGIN_X    = 2.76
export CORE_MARGIN_Y    = 2.72
export FE_WINDOW        = 210

# Final cells (tree, hold buffers, diodes) per placed cell area, from
# tpg_part-signoff-6, for the placed database's utilization check
export FINAL_CELL_GROWTH = 1.10

export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

export SCAN_CHAINS     = 2
export SCAN_FIRST_PORT = 0
export SCAN_GROUPS     = clk

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

export PLACE_REPAIR_SETUP                 = 0
# The target density sits just above the placed utilization, so that the
# cells spread over the whole core instead of crowding the pins' corner.
export PLACE_DENSITY                      = 0.52
export GPL_TIMING_DRIVEN                  = 1
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 0
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0

# -----------------------------------------------------------------------------
# Clock tree and timing repair
# -----------------------------------------------------------------------------

export CTS_NO_INSERTION_DELAY = 0
export SETUP_SLACK_MARGIN     = 0.05
export HOLD_SLACK_MARGIN      = 0.05

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

export MIN_CLK_ROUTING_LAYER = met3
export PRE_GLOBAL_ROUTE_TCL  = $(PROJECT_DIR)/flow/tpg_part/pre_grt.tcl
export DIODE_CELL            = sky130_fd_sc_hd__diode_2
export ANTENNA_ITERATIONS    = 5
export ANTENNA_RATIO_MARGIN  = 30

# The detailed router's result depends on its thread count and seed, so both
# are fixed for a repeatable layout.
export ROUTE_THREADS         = 8
export ROUTE_SEED            = 42

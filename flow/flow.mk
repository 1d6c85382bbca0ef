# -----------------------------------------------------------------------------
# flow.mk
# Implementation flow targets for both levels
# -----------------------------------------------------------------------------

# Each stage writes its database under build/flow/LEVEL, so make restarts the
# flow from the first stage whose script, input or settings changed.
# Synthesis is ORFS's own. The later stages are the team's Tcl scripts, run
# through ORFS's run target so that they see the platform and level settings.

FLOW_VIEWS = build/flow/views
SRAM_LEF   = $(FLOW_VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8.lef

PART_SYNTH_NETLIST = build/flow/tpg_part/1_2_yosys.v
PART_PLACED_ODB    = build/flow/tpg_part/3_place.odb
PART_ABSTRACT      = build/flow/tpg_part/tpg_part.lef
TOP_SYNTH_NETLIST  = build/flow/tpg_top/1_2_yosys.v
TOP_PLACED_ODB     = build/flow/tpg_top/3_place.odb
TOP_EARLY_INPUT    = $(TOP_SYNTH_NETLIST)

flow_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/$(1)/config.mk \
	WORK_HOME=build/flow/$(1) \
	RESULTS_DIR=build/flow/$(1) \
	LOG_DIR=build/flow/$(1)/logs \
	REPORTS_DIR=build/flow/$(1)/reports \
	OBJECTS_DIR=build/flow/$(1)/objects

flow_stage = $(call flow_orfs,$(1)) run RUN_SCRIPT=flow/common/$(2).tcl RUN_LOG_NAME_STEM=$(3)

FLOW_COMMON = flow/common/open.tcl flow/common/checks.tcl

check_floorplan = CHECK_LEVEL=$(1) CHECK_ODB=$(2) CHECK_SETTINGS="$(3)" \
	openroad -no_init -exit -threads 2 scripts/check_floorplan.tcl

# -----------------------------------------------------------------------------
# Run-time SRAM views
# -----------------------------------------------------------------------------

$(SRAM_LEF): flow/common/sram_views.tcl
	tclsh flow/common/sram_views.tcl $(FLOW_VIEWS)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# ORFS tracks the sources but not the settings, so its results are removed
# first and every change here synthesizes afresh.
$(PART_SYNTH_NETLIST): $(wildcard rtl/*.sv) constraints/tpg_part.sdc flow/tpg_part/config.mk
	rm -f build/flow/tpg_part/1_1_yosys_canonicalize.rtlil $@
	$(call flow_orfs,tpg_part) $@

$(TOP_SYNTH_NETLIST): $(wildcard rtl/*.sv) constraints/tpg_top.sdc flow/tpg_top/config.mk \
		flow/tpg_top/synth_canonicalize.tcl $(SRAM_LEF) views/tpg_pll.lef $(wildcard views/tpg_pll_*.lib)
	rm -f build/flow/tpg_top/1_1_yosys_canonicalize.rtlil $@
	$(call flow_orfs,tpg_top) $@

# -----------------------------------------------------------------------------
# Floorplan, scan replacement and power grid
# -----------------------------------------------------------------------------

# The top places the partitions from their abstract
build/flow/tpg_top/2_floorplan.odb: $(PART_ABSTRACT)

build/flow/%/2_floorplan.odb: build/flow/%/1_2_yosys.v flow/common/floorplan.tcl flow/common/scan_replace.tcl \
		flow/%/floorplan.tcl flow/%/pdn.tcl $(FLOW_COMMON) flow/%/config.mk
	$(call flow_stage,$*,floorplan,2_floorplan)

# -----------------------------------------------------------------------------
# Placement and scan stitching
# -----------------------------------------------------------------------------

build/flow/%/3_place.odb: build/flow/%/2_floorplan.odb flow/common/place.tcl flow/common/scan_stitch.tcl \
		$(FLOW_COMMON) flow/%/config.mk constraints/%_scan.sdc
	$(call flow_stage,$*,place,3_place)

# -----------------------------------------------------------------------------
# Partition abstract for the top
# -----------------------------------------------------------------------------

# Written from the placed partition, so the top can start before the partition
# is routed. Each corner is written in a session of its own.
PART_ABSTRACT_STAGE = 3_place

$(PART_ABSTRACT): build/flow/tpg_part/$(PART_ABSTRACT_STAGE).odb flow/common/abstract.tcl
	$(call flow_stage,tpg_part,abstract,abstract_slow) ABSTRACT_STAGE=$(PART_ABSTRACT_STAGE) ABSTRACT_CORNER=slow
	$(call flow_stage,tpg_part,abstract,abstract_fast) ABSTRACT_STAGE=$(PART_ABSTRACT_STAGE) ABSTRACT_CORNER=fast
	$(call flow_stage,tpg_part,abstract,abstract_typical) ABSTRACT_STAGE=$(PART_ABSTRACT_STAGE) ABSTRACT_CORNER=typical

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

.PHONY: part-synth part-floorplan part-place part-abstract top-synth top-floorplan top-place
.PHONY: check-floorplan check-floorplan-bad check-flow-bad

part-synth:     $(PART_SYNTH_NETLIST)
part-floorplan: build/flow/tpg_part/2_floorplan.odb
part-place:     $(PART_PLACED_ODB)
part-abstract:  $(PART_ABSTRACT)
top-synth:      $(TOP_SYNTH_NETLIST)
top-floorplan:  build/flow/tpg_top/2_floorplan.odb
top-place:      $(TOP_PLACED_ODB)

check-floorplan: $(PART_PLACED_ODB) $(TOP_PLACED_ODB)
	$(call check_floorplan,tpg_part,$(PART_PLACED_ODB),flow/tpg_part/config.mk)
	$(call check_floorplan,tpg_top,$(TOP_PLACED_ODB),flow/tpg_top/config.mk)

# Each bad case passes only when its check reports the fault.
check-floorplan-bad: $(PART_PLACED_ODB)
	! $(call check_floorplan,tpg_part,$(PART_PLACED_ODB),flow/tpg_part/config.mk tests/cases/check_floorplan_bad.mk)

check-flow-bad: $(PART_PLACED_ODB)
	! $(call flow_stage,tpg_part,check_stage,check_flow_bad) \
	  CHECK_STAGE=3_place CHECK_EXTRA_SDC=tests/cases/flow_checks_bad.sdc

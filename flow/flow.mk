# -----------------------------------------------------------------------------
# flow.mk
# Implementation flow targets for both levels
# -----------------------------------------------------------------------------

# Each stage writes its database under build/flow/LEVEL. Synthesis is ORFS's
# own. The later stages are the team's Tcl scripts, run through ORFS's run
# target so that they see the platform and level settings.

FLOW_VIEWS = build/flow/views
SRAM_LEF   = $(FLOW_VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8.lef

PART_SYNTH_NETLIST = build/flow/tpg_part/1_2_yosys.v
PART_PLACED_ODB    = build/flow/tpg_part/3_place.odb
PART_FINAL_ODB     = build/flow/tpg_part/6_final.odb
PART_FINAL_GDS     = build/flow/tpg_part/6_final.gds
PART_ABSTRACT      = build/flow/tpg_part/tpg_part.lef
TOP_SYNTH_NETLIST  = build/flow/tpg_top/1_2_yosys.v
TOP_PLACED_ODB     = build/flow/tpg_top/3_place.odb
TOP_EARLY_INPUT    = $(TOP_PLACED_ODB)

# The partition is synthesized from the files of its sign-off design list
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
PART_RTL     = $(call design_files,designs/tpg_part.json)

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
# Stage stamps
# -----------------------------------------------------------------------------

# A fresh checkout gives every source a new date, while build/ survives. Each
# stage therefore depends on a stamp of its own inputs, which is rewritten only
# when their names or contents change. The stamp rules always run, and make
# then compares the stamp's date with the stage's database.
input_hash = scripts/input_hash.sh $@

.PHONY: FORCE
FORCE:

STAGES = floorplan place cts grt route fill final
.NOTINTERMEDIATE: $(foreach stage,$(STAGES),build/flow/%/$(stage).stamp)

# -----------------------------------------------------------------------------
# Run-time SRAM views
# -----------------------------------------------------------------------------

$(FLOW_VIEWS)/sram_views.stamp: FORCE
	$(input_hash) flow/common/sram_views.tcl

$(SRAM_LEF): $(FLOW_VIEWS)/sram_views.stamp
	tclsh flow/common/sram_views.tcl $(FLOW_VIEWS)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

build/flow/tpg_part/synth.stamp: FORCE
	$(input_hash) $(PART_RTL) designs/tpg_part.json constraints/tpg_part.sdc flow/tpg_part/config.mk

build/flow/tpg_top/synth.stamp: FORCE
	$(input_hash) $(sort $(wildcard rtl/*.sv)) constraints/tpg_top.sdc flow/tpg_top/config.mk \
	  flow/tpg_top/synth_canonicalize.tcl views/tpg_pll.lef $(sort $(wildcard views/tpg_pll_*.lib))

# ORFS tracks the sources but not the settings, so its results are removed
# first and every change here synthesizes afresh.
$(PART_SYNTH_NETLIST): build/flow/tpg_part/synth.stamp
	rm -f build/flow/tpg_part/1_1_yosys_canonicalize.rtlil $@
	$(call flow_orfs,tpg_part) $@

$(TOP_SYNTH_NETLIST): build/flow/tpg_top/synth.stamp $(SRAM_LEF)
	rm -f build/flow/tpg_top/1_1_yosys_canonicalize.rtlil $@
	$(call flow_orfs,tpg_top) $@

# -----------------------------------------------------------------------------
# Floorplan, scan replacement and power grid
# -----------------------------------------------------------------------------

# The top places the partitions from their abstract, and times them with
# their Liberty views from the clock tree on. Both count by content, so a
# partition rebuilt to the same views leaves the top as it is.
PART_VIEWS = $(PART_ABSTRACT) build/flow/tpg_part/tpg_part_ss_100C_1v60.lib build/flow/tpg_part/tpg_part_ff_n40C_1v95.lib
FLOORPLAN_INPUTS_tpg_top = $(PART_ABSTRACT)
TIMING_INPUTS_tpg_top    = $(PART_VIEWS)
build/flow/tpg_top/floorplan.stamp: | $(PART_ABSTRACT)
build/flow/tpg_top/cts.stamp build/flow/tpg_top/grt.stamp: | $(PART_VIEWS)

build/flow/%/floorplan.stamp: FORCE
	$(input_hash) flow/common/floorplan.tcl flow/common/scan_replace.tcl \
	  flow/$*/floorplan.tcl flow/$*/pdn.tcl $(FLOW_COMMON) flow/$*/config.mk $(FLOORPLAN_INPUTS_$*)

build/flow/%/2_floorplan.odb: build/flow/%/1_2_yosys.v build/flow/%/floorplan.stamp
	$(call flow_stage,$*,floorplan,2_floorplan)

# -----------------------------------------------------------------------------
# Placement and scan stitching
# -----------------------------------------------------------------------------

build/flow/%/place.stamp: FORCE
	$(input_hash) flow/common/place.tcl flow/common/scan_stitch.tcl \
	  $(FLOW_COMMON) flow/$*/config.mk constraints/$*_scan.sdc

build/flow/%/3_place.odb: build/flow/%/2_floorplan.odb build/flow/%/place.stamp
	$(call flow_stage,$*,place,3_place)

# -----------------------------------------------------------------------------
# Clock tree and timing repair
# -----------------------------------------------------------------------------

# A level may bring its own clock-tree stage, as the top does for its trunk
cts_script = $(firstword $(wildcard flow/$(1)/cts.tcl) flow/common/cts.tcl)

build/flow/%/cts.stamp: FORCE
	$(input_hash) $(call cts_script,$*) $(wildcard flow/$*/clock_report.tcl flow/$*/clock_groups.tcl) flow/common/report.tcl \
	  $(FLOW_COMMON) flow/$*/config.mk $(TIMING_INPUTS_$*)

build/flow/%/4_cts.odb: build/flow/%/3_place.odb build/flow/%/cts.stamp
	$(call flow_orfs,$*) run RUN_SCRIPT=$(call cts_script,$*) RUN_LOG_NAME_STEM=4_cts

# -----------------------------------------------------------------------------
# Global route, repair and antennas
# -----------------------------------------------------------------------------

# A level may bring its own global route stage, as the top does to leave out
# the last electrical repair; the stamp lists it only where it exists.
grt_script = $(firstword $(wildcard flow/$(1)/grt.tcl) flow/common/grt.tcl)

build/flow/%/grt.stamp: FORCE
	$(input_hash) flow/common/grt.tcl flow/common/report.tcl $(FLOW_COMMON) flow/$*/config.mk \
	  $(wildcard flow/$*/pre_grt.tcl flow/$*/wire_rc.tcl) $(TIMING_INPUTS_$*) $(wildcard flow/$*/grt.tcl)

build/flow/%/5_1_grt.odb: build/flow/%/4_cts.odb build/flow/%/grt.stamp
	$(call flow_orfs,$*) run RUN_SCRIPT=$(call grt_script,$*) RUN_LOG_NAME_STEM=5_1_grt

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

# A level may bound the router's calls (iterations, antenna rounds and
# retries, see route_detailed in flow/common/routed_repair.tcl) in its own
# route.mk (ROUTE_LIMITS_level, passed to the route and fill stages), which
# only those stages' stamps list, and the fill stage's in fill.mk
# (FILL_ROUTE_LIMITS_level). A call that ends with violations after its
# retries fails its stage either way. The top sets one; the partition does
# not.
include $(wildcard flow/*/route.mk flow/*/fill.mk)

build/flow/%/route.stamp: FORCE
	$(input_hash) flow/common/route.tcl flow/common/routed_repair.tcl $(FLOW_COMMON) flow/$*/config.mk \
	  $(wildcard flow/$*/pre_grt.tcl flow/$*/wire_rc.tcl) $(wildcard flow/$*/route.mk)

build/flow/%/5_2_route.odb: build/flow/%/5_1_grt.odb build/flow/%/route.stamp
	$(call flow_stage,$*,route,5_2_route) $(ROUTE_LIMITS_$*)

# -----------------------------------------------------------------------------
# Repair on routed wires
# -----------------------------------------------------------------------------

# The top repairs slew, capacitance, setup and hold on its extracted wires in
# a stage of its own and routes the changed nets in a second session, and its
# fill stage reads that stage's database. The partition's fill stage keeps its
# own electrical repair.
include flow/eco.mk

# The top runs the ECO stage a second time, and on demand a third, each
# round on the routed database of the one before, with the settings of
# flow/tpg_top/timing_eco.mk.
include flow/tpg_top/timing_eco.mk
.NOTINTERMEDIATE: build/flow/tpg_top/timing.stamp build/flow/tpg_top/5_2_timing.odb

build/flow/tpg_top/timing.stamp: FORCE
	$(input_hash) flow/common/eco.tcl flow/common/routed_repair.tcl flow/common/legalize.tcl flow/common/worker_edges.tcl flow/common/report.tcl \
	  $(FLOW_COMMON) flow/tpg_top/config.mk flow/tpg_top/pre_grt.tcl flow/tpg_top/wire_rc.tcl \
	  flow/tpg_top/clock_groups.tcl flow/tpg_top/clock_balance.tcl flow/tpg_top/route.mk flow/tpg_top/timing_eco.mk \
	  $(TIMING_INPUTS_tpg_top)

build/flow/tpg_top/5_2_timing.odb: build/flow/tpg_top/5_2_eco.odb build/flow/tpg_top/timing.stamp
	$(call flow_stage,tpg_top,eco,5_2_timing) $(TIMING_ECO_tpg_top) \
	  $(or $(ECO_ROUTE_LIMITS_tpg_top),$(FILL_ROUTE_LIMITS_tpg_top),$(ROUTE_LIMITS_tpg_top))

.NOTINTERMEDIATE: build/flow/tpg_top/timing2.stamp build/flow/tpg_top/5_2_timing2.odb

# A later round's stamp is the second round's with the later round's settings.
define round_stamp
cp $< $@.new
echo '$(1)' >> $@.new
if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

build/flow/tpg_top/timing2.stamp: build/flow/tpg_top/timing.stamp
	$(call round_stamp,$(TIMING_ECO2_tpg_top))

build/flow/tpg_top/5_2_timing2.odb: build/flow/tpg_top/5_2_timing.odb build/flow/tpg_top/timing2.stamp
	$(call flow_stage,tpg_top,eco,5_2_timing2) $(TIMING_ECO2_tpg_top) \
	  $(or $(ECO_ROUTE_LIMITS_tpg_top),$(FILL_ROUTE_LIMITS_tpg_top),$(ROUTE_LIMITS_tpg_top))

# The clock round, on the second round's routed database, feeds the hold
# stage.
.NOTINTERMEDIATE: build/flow/tpg_top/clock.stamp build/flow/tpg_top/5_2_clock.odb

build/flow/tpg_top/clock.stamp: build/flow/tpg_top/timing.stamp
	$(call round_stamp,$(CLOCK_ECO_tpg_top))

build/flow/tpg_top/5_2_clock.odb: build/flow/tpg_top/5_2_timing.odb build/flow/tpg_top/clock.stamp
	$(call flow_stage,tpg_top,eco,5_2_clock) $(CLOCK_ECO_tpg_top) \
	  $(or $(ECO_ROUTE_LIMITS_tpg_top),$(FILL_ROUTE_LIMITS_tpg_top),$(ROUTE_LIMITS_tpg_top))

.PHONY: top-timing-eco top-timing-eco2 top-clock-eco
top-timing-eco:  build/flow/tpg_top/5_2_timing.odb
top-timing-eco2: build/flow/tpg_top/5_2_timing2.odb
top-clock-eco:   build/flow/tpg_top/5_2_clock.odb

# The top then repairs hold and removal from its ports in shift mode, which
# the flow's constraints do not time, on the routed wires of the ECO round
# that HOLD_INPUT_tpg_top names, and its fill stage reads that stage's
# database.
.NOTINTERMEDIATE: build/flow/tpg_top/hold.stamp build/flow/tpg_top/5_2_hold.odb

build/flow/tpg_top/hold.stamp: FORCE
	$(input_hash) flow/tpg_top/test_hold.tcl flow/common/routed_repair.tcl flow/common/legalize.tcl flow/common/worker_edges.tcl \
	  flow/common/report.tcl $(FLOW_COMMON) flow/tpg_top/config.mk flow/tpg_top/pre_grt.tcl \
	  flow/tpg_top/wire_rc.tcl constraints/tpg_top.sdc constraints/tpg_top_scan.sdc $(TIMING_INPUTS_tpg_top)

build/flow/tpg_top/5_2_hold.odb: build/flow/tpg_top/$(HOLD_INPUT_tpg_top).odb build/flow/tpg_top/hold.stamp
	$(call flow_orfs,tpg_top) run RUN_SCRIPT=flow/tpg_top/test_hold.tcl RUN_LOG_NAME_STEM=5_2_hold \
	  HOLD_INPUT=$(HOLD_INPUT_tpg_top)

build/flow/tpg_top/5_3_fill.odb: build/flow/tpg_top/5_2_hold.odb

# -----------------------------------------------------------------------------
# Fill, final database and GDS
# -----------------------------------------------------------------------------

# The fill stage also repairs slew and capacitance on the extracted wires and
# routes the repaired nets again, so it reads the routing hook too. Its
# database has no target of its own, and make would delete it as an
# intermediate file.
.NOTINTERMEDIATE: build/flow/%/5_3_fill.odb

# A level may bring its own fill stage, as the top does: its repairs on routed
# wires are made by the ECO stage before it, so it only places fillers.
fill_script = $(firstword $(wildcard flow/$(1)/fill.tcl) flow/common/fill.tcl)

build/flow/%/fill.stamp: FORCE
	$(input_hash) flow/common/fill.tcl flow/common/routed_repair.tcl $(wildcard flow/$*/fill.tcl) \
	  $(FLOW_COMMON) flow/$*/config.mk $(wildcard flow/$*/pre_grt.tcl flow/$*/wire_rc.tcl) $(wildcard flow/$*/route.mk flow/$*/fill.mk)

build/flow/%/5_3_fill.odb: build/flow/%/5_2_route.odb build/flow/%/fill.stamp
	$(call flow_orfs,$*) run RUN_SCRIPT=$(call fill_script,$*) RUN_LOG_NAME_STEM=5_3_fill \
	  $(or $(FILL_ROUTE_LIMITS_$*),$(ROUTE_LIMITS_$*))

build/flow/%/final.stamp: FORCE
	$(input_hash) flow/common/final.tcl flow/common/report.tcl $(FLOW_COMMON) flow/$*/config.mk

build/flow/%/6_final.odb: build/flow/%/5_3_fill.odb build/flow/%/final.stamp
	$(call flow_stage,$*,final,6_final)

# The top's GDS merges the routed partition's
build/flow/tpg_top/6_final.gds: $(PART_FINAL_GDS)

# The platform's KLayout setup finds the LEFs relative to the DEF, so the GDS
# is streamed from the DEF in the results folder, where its vias resolve.
build/flow/%/6_final.gds: build/flow/%/6_final.odb
	rm -f build/flow/$*/6_1_merged.gds $@
	$(call flow_orfs,$*) do-gds

# -----------------------------------------------------------------------------
# Partition abstract and timing views
# -----------------------------------------------------------------------------

# Written from the routed partition once it exists, else from the placed one,
# so the top can start before the partition is routed. The stage's database
# is hashed with the scripts, so a change of stage writes the views again.
# Each corner is written in a session of its own.
PART_ABSTRACT_STAGE ?= $(if $(wildcard $(PART_FINAL_ODB)),6_final,3_place)

build/flow/tpg_part/abstract.stamp: FORCE
	$(input_hash) flow/common/abstract.tcl flow/tpg_part/config.mk \
	  constraints/tpg_part.sdc constraints/tpg_part_scan.sdc build/flow/tpg_part/$(PART_ABSTRACT_STAGE).odb

$(PART_ABSTRACT): build/flow/tpg_part/$(PART_ABSTRACT_STAGE).odb build/flow/tpg_part/abstract.stamp
	$(call flow_stage,tpg_part,abstract,abstract_fast) ABSTRACT_STAGE=$(PART_ABSTRACT_STAGE) ABSTRACT_CORNER=fast
	$(call flow_stage,tpg_part,abstract,abstract_typical) ABSTRACT_STAGE=$(PART_ABSTRACT_STAGE) ABSTRACT_CORNER=typical
	$(call flow_stage,tpg_part,abstract,abstract_slow) ABSTRACT_STAGE=$(PART_ABSTRACT_STAGE) ABSTRACT_CORNER=slow

# The top's views for the chip, from its final database. Its typical corner
# has no partition view in the top's settings, so only slow and fast are
# written.
TOP_ABSTRACT = build/flow/tpg_top/tpg_top.lef

build/flow/tpg_top/abstract.stamp: FORCE
	$(input_hash) flow/common/abstract.tcl flow/tpg_top/config.mk \
	  constraints/tpg_top.sdc constraints/tpg_top_scan.sdc build/flow/tpg_top/6_final.odb

$(TOP_ABSTRACT): build/flow/tpg_top/6_final.odb build/flow/tpg_top/abstract.stamp
	$(call flow_stage,tpg_top,abstract,abstract_fast) ABSTRACT_STAGE=6_final ABSTRACT_CORNER=fast
	$(call flow_stage,tpg_top,abstract,abstract_slow) ABSTRACT_STAGE=6_final ABSTRACT_CORNER=slow

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

.PHONY: part-synth part-floorplan part-place part-cts part-grt part-route part-final part-gds
.PHONY: part-abstract part-views top-synth top-floorplan top-place
.PHONY: top-cts top-grt top-route top-final top-gds top-views
.PHONY: check-floorplan check-floorplan-final check-floorplan-bad check-flow-bad

part-synth:     $(PART_SYNTH_NETLIST)
part-floorplan: build/flow/tpg_part/2_floorplan.odb
part-place:     $(PART_PLACED_ODB)
part-cts:       build/flow/tpg_part/4_cts.odb
part-grt:       build/flow/tpg_part/5_1_grt.odb
part-route:     build/flow/tpg_part/5_2_route.odb
part-final:     $(PART_FINAL_ODB)
part-gds:       $(PART_FINAL_GDS)
part-abstract:  $(PART_ABSTRACT)
top-synth:      $(TOP_SYNTH_NETLIST)
top-floorplan:  build/flow/tpg_top/2_floorplan.odb
top-place:      $(TOP_PLACED_ODB)
top-cts:        build/flow/tpg_top/4_cts.odb
top-grt:        build/flow/tpg_top/5_1_grt.odb
top-route:      build/flow/tpg_top/5_2_route.odb
top-final:      build/flow/tpg_top/6_final.odb
top-gds:        build/flow/tpg_top/6_final.gds

# Routed partition with its hand-off views
part-views: $(PART_FINAL_GDS)
	$(MAKE) --no-print-directory part-abstract PART_ABSTRACT_STAGE=6_final

# Routed top with its hand-off views
top-views: build/flow/tpg_top/6_final.gds $(TOP_ABSTRACT)

check-floorplan: $(PART_PLACED_ODB) $(TOP_PLACED_ODB)
	$(call check_floorplan,tpg_part,$(PART_PLACED_ODB),flow/tpg_part/config.mk)
	$(call check_floorplan,tpg_top,$(TOP_PLACED_ODB),flow/tpg_top/config.mk)

# The same rules on the final layouts, for make signoff. Both levels are
# checked before the target fails, so that one level's miss hides no other.
check-floorplan-final: $(PART_FINAL_ODB) build/flow/tpg_top/6_final.odb
	failed=0; \
	$(call check_floorplan,tpg_part,$(PART_FINAL_ODB),flow/tpg_part/config.mk) || failed=1; \
	$(call check_floorplan,tpg_top,build/flow/tpg_top/6_final.odb,flow/tpg_top/config.mk) || failed=1; \
	exit $$failed

# Each bad case passes only when its check reports the fault.
check-floorplan-bad: $(PART_PLACED_ODB)
	! $(call check_floorplan,tpg_part,$(PART_PLACED_ODB),flow/tpg_part/config.mk tests/cases/check_floorplan_bad.mk)

check-flow-bad: $(PART_PLACED_ODB)
	! $(call flow_stage,tpg_part,check_stage,check_flow_bad) \
	  CHECK_STAGE=3_place CHECK_EXTRA_SDC=tests/cases/flow_checks_bad.sdc

# -----------------------------------------------------------------------------
# Wire parasitics fitted to extraction
# -----------------------------------------------------------------------------

# Rewrites flow/tpg_top/wire_rc.tcl from a routed database of the top and its
# slow extraction, which rebuilds the top from global route. WIRE_RC_SOURCE
# names the run that made them, for the file's header.
WIRE_RC_ODB    ?= build/flow/tpg_top/6_final.odb
WIRE_RC_SPEF   ?= build/flow/tpg_top/6_final_slow.spef
WIRE_RC_SOURCE ?= the final database of the build folder
.PHONY: wire-rc
wire-rc:
	mkdir -p build/wire_rc
	WIRE_RC_ODB=$(abspath $(WIRE_RC_ODB)) WIRE_RC_SPEF=$(abspath $(WIRE_RC_SPEF)) \
	  WIRE_RC_CSV=$(abspath build/wire_rc/nets.csv) \
	  $(call flow_orfs,tpg_top) run RUN_SCRIPT=scripts/wire_rc_nets.tcl RUN_LOG_NAME_STEM=wire_rc
	python3 scripts/fit_wire_rc.py build/wire_rc/nets.csv --corner slow \
	  --source "$(WIRE_RC_SOURCE)" --output flow/tpg_top/wire_rc.tcl

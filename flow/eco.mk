# -----------------------------------------------------------------------------
# eco.mk
# Repair on routed wires with an incremental route
# -----------------------------------------------------------------------------

# The router calls of the stage take ECO_ROUTE_LIMITS_level where a level's
# route.mk sets it, else the limits of the fill stage, else those of the route
# stage. ECO_ROUTE_MINUTES on the command line bounds the router's session.
.NOTINTERMEDIATE: build/flow/%/eco.stamp build/flow/%/5_2_eco.odb

build/flow/%/eco.stamp: FORCE
	$(input_hash) flow/common/eco.tcl flow/common/routed_repair.tcl flow/common/legalize.tcl flow/common/worker_edges.tcl flow/common/report.tcl \
	  $(FLOW_COMMON) flow/$*/config.mk $(wildcard flow/$*/pre_grt.tcl flow/$*/wire_rc.tcl flow/$*/clock_groups.tcl flow/$*/clock_balance.tcl) \
	  $(wildcard flow/$*/route.mk flow/$*/fill.mk) $(TIMING_INPUTS_$*)

build/flow/%/5_2_eco.odb: build/flow/%/5_2_route.odb build/flow/%/eco.stamp
	$(call flow_stage,$*,eco,5_2_eco) \
	  $(or $(ECO_ROUTE_LIMITS_$*),$(FILL_ROUTE_LIMITS_$*),$(ROUTE_LIMITS_$*))

.PHONY: part-eco top-eco
part-eco: build/flow/tpg_part/5_2_eco.odb
top-eco:  build/flow/tpg_top/5_2_eco.odb

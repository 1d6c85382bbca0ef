# -----------------------------------------------------------------------------
# budgets.mk
# Partition port budgets from flat timing
# -----------------------------------------------------------------------------

# The netlists, parasitics, views and SDC are those of flat timing
# (timing.mk), so this file is included after it.
BUDGET_DIR               ?= $(BUILD)/checks/budgets

# Setup and hold uncertainty of the partition SDC, in ns
BUDGET_SETUP_UNCERTAINTY := 0.40
BUDGET_HOLD_UNCERTAINTY  := 0.05

export BUDGET_SETUP_UNCERTAINTY BUDGET_HOLD_UNCERTAINTY

BUDGET_RUNS              := func-slow shift-slow capture-slow func-fast shift-fast capture-fast
BUDGET_TARGETS           := $(addprefix port-budgets-,$(BUDGET_RUNS))

.PHONY: port-budgets port-budgets-bad $(BUDGET_TARGETS)

# -----------------------------------------------------------------------------
# Budgets by mode and corner
# -----------------------------------------------------------------------------

# One sta session for each mode and corner, one thread each. The log must end
# in a verdict, since a crash leaves none.
define port_budgets
	mkdir -p $(2)
	SIGNOFF_MODE=$(word 1,$(subst -, ,$(1))) BUDGET_CORNER=$(word 2,$(subst -, ,$(1))) BUDGET_REPORTS=$(2) \
	  sta -no_splash -threads 1 -exit scripts/port_budgets.tcl > $(2)/$(1).log 2>&1; \
	  status=$$?; grep '^PORT-BUDGETS' $(2)/$(1).log; \
	  test $$status -eq 0 && grep -q '^PORT-BUDGETS DONE: $(subst -, ,$(1)),' $(2)/$(1).log
endef

port-budgets: $(BUDGET_TARGETS)

$(BUDGET_TARGETS): port-budgets-%:
	$(call port_budgets,$*,$(BUDGET_DIR)/run)

# -----------------------------------------------------------------------------
# Bad input
# -----------------------------------------------------------------------------

# The partition's cfg_rdata output buffers are moved onto nets of their own,
# so those ports lose their drivers. The run must fail on them rather than
# report a row without them.
port-budgets-bad:
	mkdir -p $(BUDGET_DIR)/bad/run
	sed 's/\.X(cfg_rdata\[\([0-9]*\)\])/.X(cfg_rdata_cut_\1)/' $(FLAT_PART_NETLIST) > $(BUDGET_DIR)/bad/tpg_part.v
	! cmp -s $(FLAT_PART_NETLIST) $(BUDGET_DIR)/bad/tpg_part.v
	! FLAT_PART_NETLIST=$(BUDGET_DIR)/bad/tpg_part.v SIGNOFF_MODE=func BUDGET_CORNER=slow BUDGET_REPORTS=$(BUDGET_DIR)/bad/run \
	  sta -no_splash -threads 1 -exit scripts/port_budgets.tcl > $(BUDGET_DIR)/bad/run/func-slow.log 2>&1
	grep -q '^PORT-BUDGETS FAIL: u_part0/cfg_rdata\[[0-9]*\] has no driver inside u_part0$$' $(BUDGET_DIR)/bad/run/func-slow.log
	grep -q '^PORT-BUDGETS FAIL: func slow, [0-9]* failures$$' $(BUDGET_DIR)/bad/run/func-slow.log

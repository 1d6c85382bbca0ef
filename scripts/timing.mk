# -----------------------------------------------------------------------------
# timing.mk
# Flat timing across the top and its partitions
# -----------------------------------------------------------------------------

FLAT_DIR                 ?= $(BUILD)/checks/flat

# Final netlists and parasitics of both levels. CORNER in a SPEF path stands
# for slow, typical or fast.
FLAT_TOP_NETLIST         ?= build/flow/tpg_top/6_final.v
FLAT_PART_NETLIST        ?= build/flow/tpg_part/6_final.v
FLAT_TOP_SPEF            ?= build/flow/tpg_top/6_final_CORNER.spef
FLAT_PART_SPEF           ?= build/flow/tpg_part/6_final_CORNER.spef
FLAT_SRAM_LIB            ?= build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
FLAT_VIEWS               := views
FLAT_SDC                 := constraints/tpg_top.sdc constraints/tpg_top_scan.sdc

# The specification's insertion limit, in ns at the slow corner. The port
# budgets assume that both sides of a partition boundary are clocked together.
# Of the 0.4 ns setup uncertainty, 0.15 ns is PLL jitter, so 0.25 ns is left
# for the skew across a boundary. An empty FLAT_BOUNDARY_SKEW_LIMIT only
# reports it.
FLAT_INSERTION_LIMIT     := 6.0
FLAT_BOUNDARY_SKEW_LIMIT ?= 0.25

# Clock pin slew in ns by corner: the SDC's max transition at slow and fast,
# and the sign-off's limit on register clock pins at typical
FLAT_CLOCK_SLEW_LIMITS   ?= slow 0.5 typical 0.15 fast 0.5

export FLAT_TOP_NETLIST FLAT_PART_NETLIST FLAT_TOP_SPEF FLAT_PART_SPEF FLAT_SRAM_LIB FLAT_VIEWS FLAT_SDC
export FLAT_INSERTION_LIMIT FLAT_BOUNDARY_SKEW_LIMIT FLAT_CLOCK_SLEW_LIMITS

FLAT_MODES               := func shift capture
FLAT_CORNERS             := slow typical fast
FLAT_RUNS                := $(foreach mode,$(FLAT_MODES),$(addprefix $(mode)-,$(FLAT_CORNERS)))
FLAT_TARGETS             := $(addprefix flat-timing-,$(FLAT_RUNS))

FLAT_BAD_CASES           := output unconstrained sdc_warning uncertainty clock_mux clock slew partition_clock pll_ref
FLAT_BAD_TARGETS         := $(addprefix flat-timing-bad-,$(FLAT_BAD_CASES))

.PHONY: check-flat-timing check-flat-timing-bad $(FLAT_TARGETS) $(FLAT_BAD_TARGETS)

# -----------------------------------------------------------------------------
# Flat timing by mode and corner
# -----------------------------------------------------------------------------

# One sta session for each mode and corner, one thread each. make -k -j3 runs
# three at a time and reports every failing run.
check-flat-timing: $(FLAT_TARGETS)

$(FLAT_TARGETS): flat-timing-%:
	scripts/flat_timing.sh $(FLAT_DIR)/run $(word 1,$(subst -, ,$*)) $(word 2,$(subst -, ,$*))

# -----------------------------------------------------------------------------
# Bad inputs
# -----------------------------------------------------------------------------

# Each edit must change its file, and the check itself must report the
# failure that the edit causes. Each case is a target of its own, so that
# make -j3 runs three at a time.
check-flat-timing-bad: $(FLAT_BAD_TARGETS)

# Top SDC edited by tests/cases/flat_timing_CASE_bad.sed, run in one mode
define flat_timing_sdc_bad
	mkdir -p $(FLAT_DIR)/bad
	sed -f tests/cases/flat_timing_$(1)_bad.sed constraints/tpg_top.sdc > $(FLAT_DIR)/bad/tpg_top_$(1).sdc
	! cmp -s constraints/tpg_top.sdc $(FLAT_DIR)/bad/tpg_top_$(1).sdc
	! FLAT_SDC="$(FLAT_DIR)/bad/tpg_top_$(1).sdc constraints/tpg_top_scan.sdc" \
	  scripts/flat_timing.sh $(FLAT_DIR)/bad/$(1) $(2) slow
endef

# Top netlist edited by sed -z, run in func with the given variables
define flat_timing_netlist_bad
	mkdir -p $(FLAT_DIR)/bad
	sed -z -f tests/cases/flat_timing_$(1)_bad.sed $(FLAT_TOP_NETLIST) > $(FLAT_DIR)/bad/tpg_top_$(1).v
	! cmp -s $(FLAT_TOP_NETLIST) $(FLAT_DIR)/bad/tpg_top_$(1).v
	! FLAT_TOP_NETLIST=$(FLAT_DIR)/bad/tpg_top_$(1).v $(2) \
	  scripts/flat_timing.sh $(FLAT_DIR)/bad/$(1) func slow
endef

flat-timing-bad-output:
	$(call flat_timing_sdc_bad,output,func)
	grep -q '^FLAT-TIMING FAIL: setup slack ' $(FLAT_DIR)/bad/output/func_slow.log
	grep -q '^FLAT-TIMING setup .* -> trg_\(data\[[0-9]*\]\|valid\)$$' $(FLAT_DIR)/bad/output/func_slow.log

flat-timing-bad-unconstrained:
	$(call flat_timing_sdc_bad,unconstrained,func)
	grep -q '^FLAT-TIMING FAIL: check_setup is not clean ' $(FLAT_DIR)/bad/unconstrained/func_slow.log
	grep -qx '  trg_valid' $(FLAT_DIR)/bad/unconstrained/func_slow_check_setup.rpt

flat-timing-bad-sdc_warning:
	$(call flat_timing_sdc_bad,sdc_warning,func)
	grep -q '^FLAT-TIMING FAIL: .* warnings while reading .*tpg_top_sdc_warning.sdc, first .*1554' \
	  $(FLAT_DIR)/bad/sdc_warning/func_slow.log

flat-timing-bad-uncertainty:
	$(call flat_timing_sdc_bad,uncertainty,func)
	grep -q '^FLAT-TIMING FAIL: recovery slack ' $(FLAT_DIR)/bad/uncertainty/func_slow.log
	grep -q '^FLAT-TIMING FAIL: removal slack ' $(FLAT_DIR)/bad/uncertainty/func_slow.log

flat-timing-bad-clock_mux:
	$(call flat_timing_sdc_bad,clock_mux,shift)
	grep -q '^FLAT-TIMING FAIL: check_setup is not clean (Warning: There are [0-9]* register/latch pins with multiple clocks' \
	  $(FLAT_DIR)/bad/clock_mux/shift_slow.log
	grep -q 'u_pll_ctrl/pll_en' $(FLAT_DIR)/bad/clock_mux/shift_slow_check_setup.rpt

# The clock case sets a skew limit of 5 ns, well above the skew of a
# balanced tree and below the delay of the chain.
flat-timing-bad-clock:
	$(call flat_timing_netlist_bad,clock,FLAT_BOUNDARY_SKEW_LIMIT=5.0)
	grep -q '^FLAT-TIMING FAIL: clk_core insertion .* at u_ram7/u_sram/clk0 exceeds ' $(FLAT_DIR)/bad/clock/func_slow.log
	grep -q '^FLAT-TIMING FAIL: boundary skew .* of u_part3 exceeds ' $(FLAT_DIR)/bad/clock/func_slow.log
	awk '$$1 == "u_part3" && $$NF == "u_ram7/u_sram/clk0" && ($$2 > 5.0 || $$2 < -5.0) {found = 1} END {exit !found}' \
	  $(FLAT_DIR)/bad/clock/func_slow_boundary.rpt

# The slow corner's limit is read from FLAT_CLOCK_SLEW_LIMITS, so the weak
# driver must put u_ram7 clk0 over it.
flat-timing-bad-slew:
	$(call flat_timing_netlist_bad,slew,)
	grep -q '^FLAT-TIMING FAIL: clock pin slew over ' $(FLAT_DIR)/bad/slew/func_slow.log
	awk -v limit="$(word 2,$(FLAT_CLOCK_SLEW_LIMITS))" '$$1 == "sink" && $$3 == "u_ram7/u_sram/clk0" && $$2 > limit {found = 1} END {exit !found}' \
	  $(FLAT_DIR)/bad/slew/func_slow_clock_slew.rpt

flat-timing-bad-partition_clock:
	$(call flat_timing_netlist_bad,partition_clock,)
	grep -q '^FLAT-TIMING FAIL: clk_core reaches 0 of [1-9][0-9]* registers of u_part2$$' \
	  $(FLAT_DIR)/bad/partition_clock/func_slow.log

flat-timing-bad-pll_ref:
	$(call flat_timing_netlist_bad,pll_ref,)
	grep -q '^FLAT-TIMING FAIL: PLL control hold slack -[0-9.]* ns at u_pll/' $(FLAT_DIR)/bad/pll_ref/func_slow.log

# -----------------------------------------------------------------------------
# bench.mk
# Top-level testbench build and runs
# -----------------------------------------------------------------------------

BENCH_DIR     := $(BUILD)/bench
BENCH_RUNS    := workload latency max_tot restart clamp one_half overflow \
                 registers reset_each reset_all enable fe_first
BENCH_PERIOD  := 26.667
BENCH_TIMEOUT := 120

KIT_VERILOG   := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_VERILOG  := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
SRAM_MODEL    := $(BENCH_DIR)/models/sky130_sram_1kbyte_1rw1r_32x256_8.v

BENCH_RTL     := rtl/tpg_pkg.sv \
                 $(filter-out rtl/tpg_pkg.sv rtl/tpg_pll_stub.sv,$(sort $(wildcard rtl/*.sv))) \
                 views/tpg_pll.v
BENCH_SOURCES := model/tpg_ref_model.sv tb/tpg_tb_pkg.sv tb/tpg_tb.sv

# Kit cells behind the wrappers come from the kit's own functional models
BENCH_FLAGS   := --binary --timing -Wno-fatal -Wno-lint -Wno-style \
                 --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= \
                 --top-module tpg_tb --build-jobs $(THREADS)

.PHONY: sim sim-numlin1 sim-release-bad

# -----------------------------------------------------------------------------
# Models
# -----------------------------------------------------------------------------

# The OpenRAM model prints every access unless VERBOSE is 0. Its memory array
# is declared after first use, which Icarus rejects, so the copy moves it up.
$(SRAM_MODEL): $(SRAM_VERILOG)
	mkdir -p $(@D)
	sed -e 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' \
	    -e '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];/d' \
	    -e 's/^  reg  csb0_reg;/  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];\n  reg  csb0_reg;/' $< > $@
	grep -q 'parameter VERBOSE = 0 ;' $@
	test "$$(grep -c 'mem \[0:RAM_DEPTH-1\]' $@)" = 1

# -----------------------------------------------------------------------------
# Builds
# -----------------------------------------------------------------------------

$(BENCH_DIR)/lin2/Vtpg_tb: $(BENCH_RTL) $(BENCH_SOURCES) $(SRAM_MODEL)
	mkdir -p $(@D)
	verilator $(BENCH_FLAGS) -Mdir $(@D) -o Vtpg_tb \
	  $(BENCH_RTL) $(SRAM_MODEL) $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v \
	  $(BENCH_SOURCES) > $(@D)/build.log 2>&1 || { tail -40 $(@D)/build.log; exit 1; }

$(BENCH_DIR)/lin1/Vtpg_tb: $(BENCH_RTL) $(BENCH_SOURCES) $(SRAM_MODEL)
	mkdir -p $(@D)
	verilator $(BENCH_FLAGS) +define+TPG_NUM_LIN=1 -Mdir $(@D) -o Vtpg_tb \
	  $(BENCH_RTL) $(SRAM_MODEL) $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v \
	  $(BENCH_SOURCES) > $(@D)/build.log 2>&1 || { tail -40 $(@D)/build.log; exit 1; }

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

# A run passes only when its last line before Verilator's closing report is
# BENCH PASS and no error was printed
define bench_run
	@timeout $(BENCH_TIMEOUT) $(1) +test=$(2) +period_ns=$(BENCH_PERIOD) > $(3) 2>&1 || true
	@if [ "$$(sed '/^- .*Verilog \$$finish/,$$d' $(3) | grep -v -e '^FIGURE ' -e '^ *$$' | tail -n 1)" = "BENCH PASS" ] && \
	   ! grep -q -E 'BENCH FAIL|%Error|%Fatal|Assertion failed' $(3); then \
	  echo "PASS $(2)  $$(grep -h '^FIGURE' $(3) | tr '\n' ' ')"; \
	else \
	  echo "FAIL $(2)  (see $(3))"; \
	  touch $(dir $(3))failed; \
	fi
endef

sim: $(BENCH_DIR)/lin2/Vtpg_tb
	rm -f $(BENCH_DIR)/lin2/failed
	$(foreach run,$(BENCH_RUNS),$(call bench_run,$<,$(run),$(BENCH_DIR)/lin2/$(run).log)$(newline))
	test ! -e $(BENCH_DIR)/lin2/failed

sim-numlin1: $(BENCH_DIR)/lin1/Vtpg_tb
	rm -f $(BENCH_DIR)/lin1/failed
	$(call bench_run,$<,clamp16,$(BENCH_DIR)/lin1/clamp16.log)
	$(call bench_run,$<,clamp,$(BENCH_DIR)/lin1/clamp.log)
	$(call bench_run,$<,overflow,$(BENCH_DIR)/lin1/overflow.log)
	test ! -e $(BENCH_DIR)/lin1/failed

# -----------------------------------------------------------------------------
# Release-path comparison on broken release logic
# -----------------------------------------------------------------------------

# Only the bench's cycle model of the release path sees this fault, so the
# overflow run must fail on that comparison.
RELEASE_BAD_DIR := $(BENCH_DIR)/release_bad

$(RELEASE_BAD_DIR)/Vtpg_tb: $(BENCH_RTL) $(BENCH_SOURCES) $(SRAM_MODEL) tests/cases/release_free_early_bad.sed
	mkdir -p $(@D)
	sed -f tests/cases/release_free_early_bad.sed rtl/tpg_release.sv > $(@D)/tpg_release.sv
	! cmp -s rtl/tpg_release.sv $(@D)/tpg_release.sv
	verilator $(BENCH_FLAGS) -Mdir $(@D) -o Vtpg_tb \
	  $(filter-out rtl/tpg_release.sv,$(BENCH_RTL)) $(@D)/tpg_release.sv $(SRAM_MODEL) \
	  $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v \
	  $(BENCH_SOURCES) > $(@D)/build.log 2>&1 || { tail -40 $(@D)/build.log; exit 1; }

sim-release-bad: $(RELEASE_BAD_DIR)/Vtpg_tb
	timeout $(BENCH_TIMEOUT) $< +test=overflow +period_ns=$(BENCH_PERIOD) > $(RELEASE_BAD_DIR)/overflow.log 2>&1 || true
	grep -q '^BENCH FAIL' $(RELEASE_BAD_DIR)/overflow.log
	grep -q -E 'the release path (sends|has)' $(RELEASE_BAD_DIR)/overflow.log
	grep -m 2 -E 'the release path (sends|has)' $(RELEASE_BAD_DIR)/overflow.log

define newline


endef

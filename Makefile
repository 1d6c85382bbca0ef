# -----------------------------------------------------------------------------
# Makefile
# Build, simulation, flow and sign-off targets
# -----------------------------------------------------------------------------

SHELL        := /bin/bash
.SHELLFLAGS  := -eu -o pipefail -c
BUILD        := build
THREADS      ?= 8
export THREADS

.PHONY: all check ci-test model sim sim-numlin1 signoff clean

all: check

# -----------------------------------------------------------------------------
# Fragments by area
# -----------------------------------------------------------------------------

include model/murphi/model.mk
include tb/bench.mk
include flow/flow.mk
include scripts/checks.mk
include scripts/pll.mk
include scripts/timing.mk
include scripts/budgets.mk
include scripts/views.mk

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

ci-test: check-lock check-function check-numlin1 sim-release-bad check-early-part check-early-top check-floorplan check-floorplan-bad check-flow-bad

check-lock:
	signoff lock

check-function:
	signoff run signoff/tpg_top.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/ci-top-function

check-numlin1: sim-numlin1

check-early-part: part-place
	signoff run signoff/tpg_part.toml --early $(PART_PLACED_ODB) --out $(BUILD)/signoff/ci-part-early

check-early-top: top-place
	signoff run signoff/tpg_top.toml --early $(TOP_EARLY_INPUT) --out $(BUILD)/signoff/ci-top-early

check: ci-test

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# Every level from its sources to GDS, the sign-off command on each, then the
# project's own checks of the final netlists. A stage that cannot be built
# stops it. Every own check runs (-k) before a failing one fails the target.
# Each level is built by a make of its own: flow.mk picks the partition's
# abstract stage when it is read, so a make that starts before the partition
# is routed would write the top's view of it from the placed database.
signoff:
	$(MAKE) part-views
	$(MAKE) top-views
	signoff run signoff/tpg_part.toml --out $(BUILD)/signoff/tpg_part
	signoff run signoff/tpg_top.toml --out $(BUILD)/signoff/tpg_top
	$(MAKE) -k check-floorplan-final check-scan-shift check-scan-shift-bad check-reset-x check-reset-x-bad \
	  check-pll-supply check-pll-supply-bad check-flat-timing check-flat-timing-bad

clean:
	rm -rf $(BUILD)/*

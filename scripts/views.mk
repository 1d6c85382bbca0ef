# -----------------------------------------------------------------------------
# views.mk
# Hand-off views of the partition and the top
# -----------------------------------------------------------------------------

# Included after flow.mk, whose FLOW_VIEWS, input_hash and FORCE it uses. The
# source folders can point at a copy of the final databases, in which case
# nothing is built and every view must already be there.
HANDOFF_DIR      ?= $(BUILD)/handoff
HANDOFF_PART_DIR ?= build/flow/tpg_part
HANDOFF_TOP_DIR  ?= build/flow/tpg_top
HANDOFF_SRAM_LIB ?= $(FLOW_VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

HANDOFF_KIT_LIBS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
HANDOFF_CORNERS  := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_RC       := slow typical fast
HANDOFF_MODES    := func shift capture

PART_OUT = $(HANDOFF_DIR)/tpg_part
TOP_OUT  = $(HANDOFF_DIR)/tpg_top
HANDOFF_LOGS   = $(HANDOFF_DIR)/logs
HANDOFF_STAMPS = $(HANDOFF_DIR)/stamps

# Views of a level, by file name in its hand-off folder
handoff_views = $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .lef .v \
  $(HANDOFF_CORNERS:%=_%.lib) $(HANDOFF_RC:%=_%.spef) $(HANDOFF_MODES:%=_%.sdc))

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

# What the flow leaves for each level. The top's typical Liberty is not among
# them, because the top's flow loads only its slow and fast corners.
HANDOFF_PART_INPUTS = $(addprefix $(HANDOFF_PART_DIR)/,6_final.gds 6_final.v tpg_part.lef \
  $(HANDOFF_RC:%=6_final_%.spef) $(HANDOFF_CORNERS:%=tpg_part_%.lib))
HANDOFF_TOP_INPUTS  = $(addprefix $(HANDOFF_TOP_DIR)/,6_final.odb 6_final.gds 6_final.v tpg_top.lef \
  $(HANDOFF_RC:%=6_final_%.spef) tpg_top_ss_100C_1v60.lib tpg_top_ff_n40C_1v95.lib)
HANDOFF_INPUTS      = $(HANDOFF_PART_INPUTS) $(HANDOFF_TOP_INPUTS) $(HANDOFF_SRAM_LIB) \
  views/tpg_pll_ss_100C_1v60.lib views/tpg_pll_tt_025C_1v80.lib

# Each file of the list must exist and hold data. Every miss is listed
# before the recipe fails.
define handoff_check
	failed=0; \
	for view in $(1); do \
	  if [ ! -s "$$view" ]; then echo "HANDOFF FAIL: $$view is missing or empty"; failed=1; fi; \
	done; \
	exit $$failed
endef

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

.PHONY: handoff-views handoff-collect handoff-views-bad

# Each level is built by a make of its own, in order. A make that has parsed
# flow.mk before the partition was routed would write the partition's
# abstract from its placed database again when the top asks for it. Every
# input is checked before anything is written.
handoff-views:
ifeq ($(HANDOFF_PART_DIR),build/flow/tpg_part)
	$(MAKE) --no-print-directory part-views
endif
ifeq ($(HANDOFF_TOP_DIR),build/flow/tpg_top)
	$(MAKE) --no-print-directory top-views
endif
	$(call handoff_check,$(HANDOFF_INPUTS))
	$(MAKE) --no-print-directory handoff-collect

handoff-collect: $(PART_OUT)/manifest.sha256 $(TOP_OUT)/manifest.sha256

# -----------------------------------------------------------------------------
# Copies of the flow's views
# -----------------------------------------------------------------------------

handoff_copy = mkdir -p $(@D) && cp $< $@.tmp && mv $@.tmp $@

$(PART_OUT)/tpg_part.gds: $(HANDOFF_PART_DIR)/6_final.gds ; $(handoff_copy)
$(PART_OUT)/tpg_part.v:   $(HANDOFF_PART_DIR)/6_final.v   ; $(handoff_copy)
$(PART_OUT)/tpg_part.lef: $(HANDOFF_PART_DIR)/tpg_part.lef ; $(handoff_copy)
$(HANDOFF_RC:%=$(PART_OUT)/tpg_part_%.spef): $(PART_OUT)/tpg_part_%.spef: $(HANDOFF_PART_DIR)/6_final_%.spef ; $(handoff_copy)
$(HANDOFF_CORNERS:%=$(PART_OUT)/tpg_part_%.lib): $(PART_OUT)/%: $(HANDOFF_PART_DIR)/% ; $(handoff_copy)

$(TOP_OUT)/tpg_top.gds: $(HANDOFF_TOP_DIR)/6_final.gds ; $(handoff_copy)
$(TOP_OUT)/tpg_top.v:   $(HANDOFF_TOP_DIR)/6_final.v   ; $(handoff_copy)
$(TOP_OUT)/tpg_top.lef: $(HANDOFF_TOP_DIR)/tpg_top.lef ; $(handoff_copy)
$(HANDOFF_RC:%=$(TOP_OUT)/tpg_top_%.spef): $(TOP_OUT)/tpg_top_%.spef: $(HANDOFF_TOP_DIR)/6_final_%.spef ; $(handoff_copy)
$(TOP_OUT)/tpg_top_ss_100C_1v60.lib $(TOP_OUT)/tpg_top_ff_n40C_1v95.lib: $(TOP_OUT)/%: $(HANDOFF_TOP_DIR)/% ; $(handoff_copy)

# -----------------------------------------------------------------------------
# Typical Liberty of the top
# -----------------------------------------------------------------------------

# Scripts, constraints and the PLL views are hashed, as the flow's stages do,
# so that a fresh checkout does not write the view again. The other inputs
# are build results, whose dates count.
$(HANDOFF_STAMPS)/typical_view.stamp: FORCE
	$(input_hash) scripts/typical_view.tcl constraints/tpg_top.sdc constraints/tpg_top_scan.sdc \
	  views/tpg_pll_tt_025C_1v80.lib

HANDOFF_TYPICAL_LIBS = $(HANDOFF_KIT_LIBS)/sky130_fd_sc_hd__tt_025C_1v80.lib $(HANDOFF_SRAM_LIB) \
  views/tpg_pll_tt_025C_1v80.lib $(HANDOFF_PART_DIR)/tpg_part_tt_025C_1v80.lib

$(TOP_OUT)/tpg_top_tt_025C_1v80.lib: $(HANDOFF_TOP_DIR)/6_final.odb $(HANDOFF_TOP_DIR)/6_final_typical.spef \
  $(HANDOFF_SRAM_LIB) $(HANDOFF_PART_DIR)/tpg_part_tt_025C_1v80.lib $(HANDOFF_STAMPS)/typical_view.stamp
	mkdir -p $(@D) $(HANDOFF_LOGS)
	HANDOFF_ODB=$(HANDOFF_TOP_DIR)/6_final.odb HANDOFF_SPEF=$(HANDOFF_TOP_DIR)/6_final_typical.spef \
	HANDOFF_LIBS="$(HANDOFF_TYPICAL_LIBS)" HANDOFF_LIB=$@.tmp \
	HANDOFF_SDC_SOURCES="constraints/tpg_top.sdc constraints/tpg_top_scan.sdc" \
	  openroad -no_init -exit -threads 2 scripts/typical_view.tcl > $(HANDOFF_LOGS)/typical_view.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_LOGS)/typical_view.log; exit 1; }
	grep -q '^TYPICAL-VIEW DONE: ' $(HANDOFF_LOGS)/typical_view.log
	mv $@.tmp $@

# -----------------------------------------------------------------------------
# Constraints by mode
# -----------------------------------------------------------------------------

# write_sdc resolves the mode's case analysis and the port delays, which the
# sources place at the mean clock arrival by a helper of the sign-off
# installation. The written files need neither that helper nor SIGNOFF_MODE.
HANDOFF_SDC_SCRIPT = scripts/mode_sdc.tcl

$(HANDOFF_STAMPS)/tpg_part_sdc.stamp: FORCE
	$(input_hash) $(HANDOFF_SDC_SCRIPT) constraints/tpg_part.sdc constraints/tpg_part_scan.sdc

$(HANDOFF_STAMPS)/tpg_top_sdc.stamp: FORCE
	$(input_hash) $(HANDOFF_SDC_SCRIPT) constraints/tpg_top.sdc constraints/tpg_top_scan.sdc \
	  views/tpg_pll_ss_100C_1v60.lib

# The slow corner's views, at which the sign-off checks setup
HANDOFF_PART_SDC_LIBS = $(HANDOFF_KIT_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib
HANDOFF_TOP_SDC_LIBS  = $(HANDOFF_KIT_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(HANDOFF_SRAM_LIB) \
  views/tpg_pll_ss_100C_1v60.lib $(HANDOFF_PART_DIR)/tpg_part_ss_100C_1v60.lib

# Level, mode, source folder and libraries
define mode_sdc
	mkdir -p $(@D) $(HANDOFF_LOGS)
	HANDOFF_LEVEL=$(1) SIGNOFF_MODE=$(2) HANDOFF_SDC=$@.tmp HANDOFF_LIBS="$(4)" \
	HANDOFF_NETLIST=$(3)/6_final.v HANDOFF_SPEF=$(3)/6_final_slow.spef \
	HANDOFF_SDC_SOURCES="constraints/$(1).sdc constraints/$(1)_scan.sdc" \
	  sta -no_splash -threads 1 -exit $(HANDOFF_SDC_SCRIPT) > $(HANDOFF_LOGS)/$(1)_$(2)_sdc.log 2>&1 \
	  || { grep '^HANDOFF-SDC' $(HANDOFF_LOGS)/$(1)_$(2)_sdc.log; exit 1; }
	grep -q '^HANDOFF-SDC DONE: $(1) $(2),' $(HANDOFF_LOGS)/$(1)_$(2)_sdc.log
	mv $@.tmp $@
endef

$(HANDOFF_MODES:%=$(PART_OUT)/tpg_part_%.sdc): $(PART_OUT)/tpg_part_%.sdc: $(HANDOFF_PART_DIR)/6_final.v \
  $(HANDOFF_PART_DIR)/6_final_slow.spef $(HANDOFF_PART_SDC_LIBS) $(HANDOFF_STAMPS)/tpg_part_sdc.stamp
	$(call mode_sdc,tpg_part,$*,$(HANDOFF_PART_DIR),$(HANDOFF_PART_SDC_LIBS))

$(HANDOFF_MODES:%=$(TOP_OUT)/tpg_top_%.sdc): $(TOP_OUT)/tpg_top_%.sdc: $(HANDOFF_TOP_DIR)/6_final.v \
  $(HANDOFF_TOP_DIR)/6_final_slow.spef $(HANDOFF_SRAM_LIB) $(HANDOFF_PART_DIR)/tpg_part_ss_100C_1v60.lib \
  $(HANDOFF_STAMPS)/tpg_top_sdc.stamp
	$(call mode_sdc,tpg_top,$*,$(HANDOFF_TOP_DIR),$(HANDOFF_TOP_SDC_LIBS))

# -----------------------------------------------------------------------------
# Manifests
# -----------------------------------------------------------------------------

# One per level, in the format of sha256sum, so that sha256sum -c checks a
# delivered folder
$(PART_OUT)/manifest.sha256: $(call handoff_views,tpg_part)
$(TOP_OUT)/manifest.sha256:  $(call handoff_views,tpg_top)

$(PART_OUT)/manifest.sha256 $(TOP_OUT)/manifest.sha256:
	$(call handoff_check,$^)
	cd $(@D) && sha256sum $(notdir $^) > manifest.sha256.tmp && mv manifest.sha256.tmp manifest.sha256
	@echo "HANDOFF DONE: $(@D), $(words $^) views"

# -----------------------------------------------------------------------------
# Bad input
# -----------------------------------------------------------------------------

# Copies of the source folders as links, with the partition's typical SPEF
# left out and the top's LEF empty. The target must fail on exactly those two
# views, before it writes anything.
HANDOFF_BAD = $(HANDOFF_DIR)/bad

handoff-views-bad:
	$(call handoff_check,$(HANDOFF_INPUTS))
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)/tpg_part $(HANDOFF_BAD)/tpg_top
	ln -s $(abspath $(filter-out %/6_final_typical.spef,$(HANDOFF_PART_INPUTS))) $(HANDOFF_BAD)/tpg_part/
	ln -s $(abspath $(filter-out %/tpg_top.lef,$(HANDOFF_TOP_INPUTS))) $(HANDOFF_BAD)/tpg_top/
	touch $(HANDOFF_BAD)/tpg_top/tpg_top.lef
	! $(MAKE) --no-print-directory handoff-views HANDOFF_DIR=$(HANDOFF_BAD)/out \
	  HANDOFF_PART_DIR=$(HANDOFF_BAD)/tpg_part HANDOFF_TOP_DIR=$(HANDOFF_BAD)/tpg_top > $(HANDOFF_BAD)/run.log 2>&1
	cat $(HANDOFF_BAD)/run.log
	test "$$(grep -c '^HANDOFF FAIL: ' $(HANDOFF_BAD)/run.log)" -eq 2
	grep -qx 'HANDOFF FAIL: $(HANDOFF_BAD)/tpg_part/6_final_typical.spef is missing or empty' $(HANDOFF_BAD)/run.log
	grep -qx 'HANDOFF FAIL: $(HANDOFF_BAD)/tpg_top/tpg_top.lef is missing or empty' $(HANDOFF_BAD)/run.log
	test ! -e $(HANDOFF_BAD)/out

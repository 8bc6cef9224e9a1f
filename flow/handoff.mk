# HAND-OFF VIEWS
# make handoff hands off release 1.5.1, the speed grade's top and partitions,
# and HANDOFF_RELEASE=1.4, 1.3, 1.2 or 1.1 the set of an earlier release.
# Release 1.5's own set is made at its release commit. For the frozen
# assembly give HANDOFF_RELEASE=1.1 HANDOFF_SPARES= and the frozen folders as
# HANDOFF_LANE_DIR, HANDOFF_COORD_DIR and HANDOFF_TOP_DIR.
# The levels' layouts are read as they stand and never rebuilt here.

ifndef pnr_step
include flow/pnr.mk
endif
ifndef content_stamp
include flow/rtl_files.mk flow/synth.mk
endif

HANDOFF_RELEASE   ?= 1.5.1
handoff_lane_1.1  := build/zfp_lane_eco
handoff_coord_1.1 := build/zfp_coord_eco
handoff_top_1.1   := build/zfp_top_eco
handoff_lane_1.2  := build/zfp_lane_eco
handoff_coord_1.2 := build/zfp_coord_meco
handoff_top_1.2   := build/zfp_top_meco
handoff_lane_1.3  := build/zfp_lane_lp
handoff_coord_1.3 := build/zfp_coord_lp
handoff_top_1.3   := build/zfp_top_lp
handoff_lane_1.4  := build/zfp_lane_lp
handoff_coord_1.4 := build/zfp_coord_lp
handoff_top_1.4   := build/zfp_top_compact
handoff_lane_1.5.1  := build/zfp_lane_fast
handoff_coord_1.5.1 := build/zfp_coord_fast
handoff_top_1.5.1   := build/zfp_top_fast
ifeq ($(handoff_coord_$(HANDOFF_RELEASE)),)
$(error HANDOFF_RELEASE is $(HANDOFF_RELEASE): give 1.5.1, 1.4, 1.3, 1.2 or 1.1)
endif

HANDOFF_DIR       ?= build/handoff
HANDOFF_LANE_DIR  ?= $(handoff_lane_$(HANDOFF_RELEASE))
# The lane's database goes with the views, for a later change in metal.
HANDOFF_LANE_ODB  ?= $(if $(filter 1.5.1,$(HANDOFF_RELEASE)),zfp_lane_fast.odb,$(if $(filter 1.3 1.4,$(HANDOFF_RELEASE)),\
	zfp_lane_lp.odb,zfp_lane_eco.odb))
HANDOFF_COORD_DIR ?= $(handoff_coord_$(HANDOFF_RELEASE))
HANDOFF_TOP_DIR   ?= $(handoff_top_$(HANDOFF_RELEASE))
# The record of the metal-only change goes with the coordinator of release 1.2.
HANDOFF_METAL_REPORT ?= $(if $(filter 1.2,$(HANDOFF_RELEASE)),$(HANDOFF_COORD_DIR)/reports/metal_eco.rpt)
HANDOFF_STAMPS    := $(HANDOFF_DIR)/stamps
HANDOFF_CHECKS    := $(HANDOFF_DIR)/checks
HANDOFF_LEVELS    := zfp_lane zfp_coord zfp_top
HANDOFF_CORNERS   := SS TT FF
HANDOFF_MODES     := func shift
HANDOFF_SDC_HELPER := /opt/signoff/sdc.tcl

handoff_src_zfp_lane  = $(HANDOFF_LANE_DIR)
handoff_src_zfp_coord = $(HANDOFF_COORD_DIR)
handoff_src_zfp_top   = $(HANDOFF_TOP_DIR)
handoff_odb = $(firstword $(wildcard $(1)/6_final.odb $(1)/final.odb) $(1)/6_final.odb)

# The kit has one rules file with a single model, so every corner is
# extracted with the same RC until it is given rules of its own.
HANDOFF_RCX_RULES    ?= $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
HANDOFF_RCX_RULES_SS ?= $(HANDOFF_RCX_RULES)
HANDOFF_RCX_RULES_TT ?= $(HANDOFF_RCX_RULES)
HANDOFF_RCX_RULES_FF ?= $(HANDOFF_RCX_RULES)
HANDOFF_RCX_MODEL_SS ?= 0
HANDOFF_RCX_MODEL_TT ?= 0
HANDOFF_RCX_MODEL_FF ?= 0

# FILES
handoff_views    = $(1)/$(2).lef $(foreach corner,$(HANDOFF_CORNERS),$(1)/$(2)_$(corner).lib)
handoff_level    = $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .v $(foreach corner,$(HANDOFF_CORNERS),_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),_$(mode).sdc)) $(call handoff_views,$(HANDOFF_DIR)/$(1),$(1)) \
	$(if $(filter $(1),$(PNR_PARTITIONS)),$(HANDOFF_DIR)/$(1)/$(1)_budgets.sdc)
# Each level of the hand-off set lists its spare cells. The frozen levels
# have none: hand them off with HANDOFF_SPARES= as well.
HANDOFF_SPARES   ?= 1
handoff_spare_lists = $(if $(HANDOFF_SPARES),$(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(level)/$(level)_spares.txt))
handoff_metal_report = $(if $(HANDOFF_METAL_REPORT),$(HANDOFF_DIR)/zfp_coord/zfp_coord_metal_eco.rpt)
HANDOFF_FILES    = $(foreach level,$(HANDOFF_LEVELS),$(call handoff_level,$(level))) $(HANDOFF_DIR)/zfp_lane/$(HANDOFF_LANE_ODB) \
	$(handoff_spare_lists) $(handoff_metal_report)
HANDOFF_REPORTS  = $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_CHECKS)/$(level)_pins.rpt \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CHECKS)/$(level)_$(mode).rpt))
handoff_partition_views = $(foreach p,$(PNR_PARTITIONS),$(call handoff_views,$(HANDOFF_DIR)/$(p),$(p)))
handoff_needs    = $(if $(filter zfp_top,$(1)),$(handoff_partition_views))
handoff_scripts  = flow/lib/platform.tcl flow/lib/common.tcl flow/lib/handoff.tcl flow/$(1)/setup.tcl $(PNR_HOOKS) \
	tools/tools.mk flow/handoff.mk
# The compact top of release 1.4 has constraints of its own, and every level
# of release 1.5.1 its own copy at the new period, with its own budgets.
handoff_sdc_1.4 = $(if $(filter zfp_top,$(1)),constraints/zfp_top_compact.sdc constraints/zfp_top.sdc,$(call constraints,$(1)))
handoff_sdc_1.5.1 = $(if $(filter zfp_top,$(1)),constraints/fast/zfp_top_fast.sdc constraints/fast/zfp_top.sdc \
	constraints/fast/zfp_top_leads.sdc,constraints/fast/$(1).sdc)
handoff_level_sdc = $(if $(filter 1.4 1.5.1,$(HANDOFF_RELEASE)),$(call handoff_sdc_$(HANDOFF_RELEASE),$(1)),$(call constraints,$(1)))
handoff_budgets = $(if $(filter 1.5.1,$(HANDOFF_RELEASE)),constraints/fast/$(1)_budgets.sdc,constraints/$(1)_budgets.sdc)
handoff_constraints = $(call handoff_level_sdc,$(1)) $(wildcard $(call handoff_budgets,$(1))) $(HANDOFF_SDC_HELPER)
handoff_level_sources = $(call handoff_odb,$(handoff_src_$(1))) $(addprefix $(handoff_src_$(1))/,final.gds final.v) \
	$(if $(filter $(1),$(PNR_PARTITIONS)),$(call handoff_views,$(handoff_src_$(1))/views,$(1))) $(call handoff_constraints,$(1)) \
	$(if $(HANDOFF_SPARES),$(handoff_src_$(1))/reports/spares.txt) $(if $(filter zfp_coord,$(1)),$(HANDOFF_METAL_REPORT))

# A session of the router on one level's layout, logged under the hand-off
# folder, since the levels' own folders are only read. Every step that
# writes a file removes the manifest, which is written again once all files
# are checked.
# $(call handoff_step,level,script,log,environment)
handoff_step = rm -f $(HANDOFF_DIR)/MANIFEST && mkdir -p $(HANDOFF_DIR)/logs $(HANDOFF_DIR)/$(1) $(HANDOFF_CHECKS) && \
	$(4) BLOCK=$(1) BUILD_DIR=$(handoff_src_$(1)) HANDOFF_ODB=$(call handoff_odb,$(handoff_src_$(1))) \
	HANDOFF_OUT=$(HANDOFF_DIR)/$(1) SDC=$(firstword $(call handoff_level_sdc,$(1))) PNR_HOOKS=$(PNR_HOOKS) \
	PARTITION_VIEWS='$(if $(filter zfp_top,$(1)),$(addprefix $(HANDOFF_DIR)/,$(PNR_PARTITIONS)))' \
	$(PNR) -threads $(PNR_THREADS) -exit flow/lib/$(2).tcl > $(HANDOFF_DIR)/logs/$(3).log 2>&1 \
	|| { tail -20 $(HANDOFF_DIR)/logs/$(3).log; exit 1; }

.PHONY: handoff handoff-sources

handoff: $(HANDOFF_DIR)/MANIFEST $(HANDOFF_REPORTS)
	@cat $(HANDOFF_REPORTS)
	@echo "hand-off views of release $(HANDOFF_RELEASE) in $(HANDOFF_DIR), lane from $(HANDOFF_LANE_DIR)," \
		"coordinator from $(HANDOFF_COORD_DIR), top from $(HANDOFF_TOP_DIR)"

handoff-sources:
	@missing=; for file in $(call handoff_level_sources,zfp_lane); do test -s $$file || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then echo "handoff: no complete lane in $(HANDOFF_LANE_DIR), which lacks$$missing." \
		"Run the ECO stage first, or give HANDOFF_LANE_DIR=build/zfp_lane to hand off the frozen lane."; exit 1; fi
	@missing=; for file in $(foreach level,$(HANDOFF_LEVELS),$(call handoff_level_sources,$(level))); do \
		test -s $$file || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then echo "handoff: missing$$missing"; exit 1; fi

# COPIES
# $(call handoff_copy,target,source,prerequisites built here)
define handoff_copy
$(HANDOFF_STAMPS)/$(notdir $(1)).sha: FORCE $(3) | handoff-sources
	$$(call content_stamp,$(2),)

$(1): $(HANDOFF_STAMPS)/$(notdir $(1)).sha
	@rm -f $(HANDOFF_DIR)/MANIFEST
	@mkdir -p $$(@D)
	cp $(2) $$@
endef

$(foreach level,$(HANDOFF_LEVELS),\
	$(eval $(call handoff_copy,$(HANDOFF_DIR)/$(level)/$(level).gds,$(handoff_src_$(level))/final.gds))\
	$(eval $(call handoff_copy,$(HANDOFF_DIR)/$(level)/$(level).v,$(handoff_src_$(level))/final.v)))
$(foreach p,$(PNR_PARTITIONS),\
	$(eval $(call handoff_copy,$(HANDOFF_DIR)/$(p)/$(p).lef,$(handoff_src_$(p))/views/$(p).lef))\
	$(foreach corner,$(HANDOFF_CORNERS),\
		$(eval $(call handoff_copy,$(HANDOFF_DIR)/$(p)/$(p)_$(corner).lib,$(handoff_src_$(p))/views/$(p)_$(corner).lib)))\
	$(eval $(call handoff_copy,$(HANDOFF_DIR)/$(p)/$(p)_budgets.sdc,$(call handoff_budgets,$(p)))))
$(eval $(call handoff_copy,$(HANDOFF_DIR)/zfp_lane/$(HANDOFF_LANE_ODB),$(call handoff_odb,$(HANDOFF_LANE_DIR))))
$(if $(HANDOFF_METAL_REPORT),$(eval $(call handoff_copy,$(handoff_metal_report),$(HANDOFF_METAL_REPORT))))

# SPARE LISTS
# The spares that a metal-only change used are part of the logic now, so the
# lists handed off hold the free spares alone.
define handoff_spares
$(HANDOFF_STAMPS)/$(notdir $(1)).sha: FORCE | handoff-sources
	$$(call content_stamp,$(2) scripts/free_spares.py scripts/spare_report.py,)

$(1): $(HANDOFF_STAMPS)/$(notdir $(1)).sha
	@rm -f $(HANDOFF_DIR)/MANIFEST
	@mkdir -p $$(@D)
	python3 scripts/free_spares.py $(2) -o $$@
endef
$(if $(HANDOFF_SPARES),$(foreach level,$(HANDOFF_LEVELS),\
	$(eval $(call handoff_spares,$(HANDOFF_DIR)/$(level)/$(level)_spares.txt,$(handoff_src_$(level))/reports/spares.txt))))
$(eval $(call handoff_copy,$(HANDOFF_DIR)/zfp_top/zfp_top.lef,$(HANDOFF_TOP_DIR)/views/zfp_top.lef,\
	$(HANDOFF_TOP_DIR)/views/zfp_top.lef))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_copy,$(HANDOFF_DIR)/zfp_top/zfp_top_$(corner).lib,\
	$(HANDOFF_TOP_DIR)/views/zfp_top_$(corner).lib,$(HANDOFF_TOP_DIR)/views/zfp_top_$(corner).lib)))

# PARASITICS
# One extraction a corner, from the level's final database.
define handoff_spef
$(HANDOFF_STAMPS)/$(1)_$(2).spef.sha: FORCE $(call handoff_needs,$(1)) | handoff-sources
	$$(call content_stamp,$(call handoff_odb,$(handoff_src_$(1))) $(HANDOFF_RCX_RULES_$(2)) flow/lib/run_handoff_spef.tcl \
		$(call handoff_scripts,$(1)) $(call handoff_needs,$(1)),$(HANDOFF_RCX_MODEL_$(2)) $(PNR))

$(HANDOFF_DIR)/$(1)/$(1)_$(2).spef: $(HANDOFF_STAMPS)/$(1)_$(2).spef.sha
	@echo "parasitics of $(1) at $(2)"
	@$$(call handoff_step,$(1),run_handoff_spef,$(1)_spef_$(2),CORNER=$(2) RCX_RULES=$(HANDOFF_RCX_RULES_$(2)) \
		RCX_MODEL=$(HANDOFF_RCX_MODEL_$(2)))
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_spef,$(level),$(corner)))))

# CONSTRAINTS
# Each mode's constraints as the timer resolved them on the routed level,
# without the project's variables and procedures. No corner is named, so the
# top's stream ports take the neighbours' leads that the layout flow used.
define handoff_sdc
$(HANDOFF_STAMPS)/$(1)_$(2).sdc.sha: FORCE $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef) \
		$(call handoff_needs,$(1)) | handoff-sources
	$$(call content_stamp,$(call handoff_odb,$(handoff_src_$(1))) $(call handoff_constraints,$(1)) \
		$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef) flow/lib/run_handoff_sdc.tcl \
		$(call handoff_scripts,$(1)) $(call handoff_needs,$(1)),$(PNR))

$(HANDOFF_DIR)/$(1)/$(1)_$(2).sdc: $(HANDOFF_STAMPS)/$(1)_$(2).sdc.sha
	@echo "constraints of $(1) in $(2)"
	@$$(call handoff_step,$(1),run_handoff_sdc,$(1)_sdc_$(2),SIGNOFF_MODE=$(2) SIGNOFF_CORNER= CORNER=)
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(level),$(mode)))))

# TOP VIEWS
# Each corner in a session of its own, from the constraints without their
# drivers. The abstract is written with the SS view.
define handoff_top_views
$(HANDOFF_STAMPS)/zfp_top_views_$(1).sha: FORCE $(HANDOFF_DIR)/zfp_top/zfp_top_$(1).spef $(handoff_partition_views) \
		| handoff-sources
	$$(call content_stamp,$(call handoff_odb,$(HANDOFF_TOP_DIR)) $(call handoff_constraints,zfp_top) \
		$(HANDOFF_DIR)/zfp_top/zfp_top_$(1).spef flow/lib/run_handoff_views.tcl $(call handoff_scripts,zfp_top) \
		$(handoff_partition_views),$(PNR))

$(HANDOFF_TOP_DIR)/views/zfp_top_$(1).lib $(if $(filter SS,$(1)),$(HANDOFF_TOP_DIR)/views/zfp_top.lef) &: \
		$(HANDOFF_STAMPS)/zfp_top_views_$(1).sha
	@echo "timing view of zfp_top at $(1)"
	@$$(call handoff_step,zfp_top,run_handoff_views,zfp_top_views_$(1),CORNER=$(1) SDC_NO_DRIVER=1 \
		VIEW_DIR=$(HANDOFF_TOP_DIR)/views)
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_top_views,$(corner))))

# CHECKS
# The LEF and the Liberty of each corner are read back and must have the
# same pins. The netlist is linked with the handed-off parasitics and the
# constraints of one mode, and timed at the three corners.
define handoff_pins
$(HANDOFF_STAMPS)/$(1)_pins.sha: FORCE $(call handoff_views,$(HANDOFF_DIR)/$(1),$(1))
	$$(call content_stamp,$(call handoff_views,$(HANDOFF_DIR)/$(1),$(1)) flow/lib/run_handoff_pins.tcl \
		$(call handoff_scripts,$(1)),$(PNR))

$(HANDOFF_CHECKS)/$(1)_pins.rpt: $(HANDOFF_STAMPS)/$(1)_pins.sha
	@echo "pins of $(1)"
	@$$(call handoff_step,$(1),run_handoff_pins,$(1)_pins,CHECK_REPORT=$$@)
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_pins,$(level))))

define handoff_readback
$(HANDOFF_STAMPS)/$(1)_$(2)_readback.sha: FORCE $(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1)_$(2).sdc \
		$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef) $(call handoff_needs,$(1))
	$$(call content_stamp,$(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1)_$(2).sdc \
		$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef) $(call handoff_needs,$(1)) \
		flow/lib/run_handoff_readback.tcl $(call handoff_scripts,$(1)),$(PNR))

$(HANDOFF_CHECKS)/$(1)_$(2).rpt: $(HANDOFF_STAMPS)/$(1)_$(2)_readback.sha
	@echo "read-back of $(1) in $(2)"
	@$$(call handoff_step,$(1),run_handoff_readback,$(1)_readback_$(2),SIGNOFF_MODE=$(2) CHECK_REPORT=$$@)
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_readback,$(level),$(mode)))))

# MANIFEST
# Every file with its size and hash, and the commit of the checkout that
# wrote it, once the checks have passed. It is rewritten only when a line
# changes.
$(HANDOFF_DIR)/MANIFEST: FORCE $(HANDOFF_FILES) $(HANDOFF_REPORTS)
	@commit=$$(git rev-parse HEAD) && changes=$$(git status --porcelain) || exit 1; \
	{ echo "commit $$commit$${changes:+ dirty}"; \
	  echo "release $(HANDOFF_RELEASE)"; \
	  $(foreach level,$(HANDOFF_LEVELS),echo "source $(level) $(handoff_src_$(level))";) \
	  cd $(HANDOFF_DIR) && for file in $(patsubst $(HANDOFF_DIR)/%,%,$(HANDOFF_FILES)); do \
	    hash=$$(sha256sum < $$file) && size=$$(stat -c %s $$file) || exit 1; \
	    echo "$$file $$size $${hash%% *}"; \
	  done; } > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PRECIOUS: $(HANDOFF_STAMPS)/%.sha

# RELEASE 1.5: A FASTER SPEED GRADE
# The lane, the coordinator and the top of release 1.4's hand-off set,
# synthesized and laid out again for clk at 904.22 ps (1,105.92 MHz) from a
# fourth copy of the sources: release 1.3's copy with every patch in fast/.
# The partitions keep the low-power levels' outlines, pins and macro places;
# the top keeps release 1.4's compact outline, floorplan, partition places
# and bump model. Each level reads its own constraints in constraints/fast/
# and its own budgets, and writes only its own folders: the folders of
# releases 1.0 to 1.4 are only read here. Each stage reruns when the content
# of its inputs changes, its setup files included.

FAST_PERIOD_PS  := 904.22
FAST_SRC        ?= $(BUILD)/fast/src
FAST_DESIGNS    ?= $(BUILD)/fast
FAST_PATCHES    ?= $(sort $(wildcard fast/*.patch))
LANE_FAST_DIR   ?= $(BUILD)/zfp_lane_fast
COORD_FAST_DIR  ?= $(BUILD)/zfp_coord_fast
TOP_FAST_DIR    ?= $(BUILD)/zfp_top_fast
TOP_FAST_BASE   := $(TOP_FAST_DIR)/base
FAST_ASSEMBLY   ?= $(BUILD)/fast_assembly
FAST_RUNS       ?= $(BUILD)/signoff_fast
FAST_LEVELS     := zfp_lane_fast zfp_coord_fast zfp_top_fast
FAST_PARTITIONS := zfp_lane_fast zfp_coord_fast
# Two partitions are laid out side by side, so each takes six threads.
FAST_THREADS    ?= 6
comma           := ,

fast_block_zfp_lane_fast  := zfp_lane
fast_block_zfp_coord_fast := zfp_coord
fast_block_zfp_top_fast   := zfp_top
fast_dir_zfp_lane_fast    := $(LANE_FAST_DIR)
fast_dir_zfp_coord_fast   := $(COORD_FAST_DIR)
fast_dir_zfp_top_fast     := $(TOP_FAST_DIR)
# The release 1.4 level that each one replaces, for its outline, pins and macros
fast_start_zfp_lane_fast  := $(LANE_LP_DIR)
fast_start_zfp_coord_fast := $(COORD_LP_DIR)

# CONSTRAINTS
# constraints/fast/ holds each level's constraints at the new period,
# generated from the level's own file, the partitions' port budgets for that
# period, and the top's constraints with the neighbours' leads of its tree.
FAST_SDC_DIR := constraints/fast
fast_sdc = $(FAST_SDC_DIR)/$(1).sdc
FAST_TOP_SDC := $(FAST_SDC_DIR)/zfp_top_fast.sdc
FAST_LEADS   := $(FAST_SDC_DIR)/zfp_top_leads.sdc
fast_constraints = $(if $(filter zfp_top,$(1)),$(FAST_TOP_SDC) $(call fast_sdc,zfp_top) $(FAST_LEADS),$(call \
	fast_sdc,$(1)) $(FAST_SDC_DIR)/$(1)_budgets.sdc)
fast_sdc_of = $(if $(filter zfp_top,$(1)),$(FAST_TOP_SDC),$(call fast_sdc,$(1)))

.PHONY: fast fast-src fast-synth fast-designs fast-constraints fast-check-constraints fast-layout fast-place \
	fast-top fast-assembly fast-signoff fast-checks fast-budgets fast-budgets-1.4 fast-leads fast-path-classes \
	$(addprefix fast-place-,$(FAST_PARTITIONS)) $(addprefix fast-partition-,$(FAST_PARTITIONS)) \
	$(addprefix fast-macros-,$(FAST_PARTITIONS))

fast: fast-assembly

# The generated copies of the levels' constraints, to be committed
fast-constraints:
	$(foreach block,zfp_lane zfp_coord zfp_top,python3 scripts/speed_grade_sdc.py constraints/$(block).sdc --old 1017.25 \
		--new $(FAST_PERIOD_PS) --out $(call fast_sdc,$(block)) &&) true

fast-check-constraints:
	$(foreach block,zfp_lane zfp_coord zfp_top,python3 scripts/speed_grade_sdc.py constraints/$(block).sdc --old 1017.25 \
		--new $(FAST_PERIOD_PS) --out $(call fast_sdc,$(block)) --check &&) true

# PATCHED SOURCES
# Release 1.3's copy, with the speed changes in fast/ on top (none may be
# needed: the specification's section "Speed grade" says which path classes
# call for one).
fast-src: $(FAST_SRC)/patched

$(FAST_SRC)/inputs.sha: $(LP_SRC)/patched FORCE
	$(call content_stamp,$(LP_SRC)/inputs.sha $(FAST_PATCHES),$(FAST_PATCHES))

$(FAST_SRC)/patched: $(FAST_SRC)/inputs.sha
	@rm -rf $(addprefix $(FAST_SRC)/,$(ECO_TREES)) $@
	@cp -r $(addprefix $(LP_SRC)/,$(ECO_TREES)) $(FAST_SRC)/
	@for patch in $(FAST_PATCHES); do \
		echo "applying $$patch"; \
		patch -p1 --forward --batch --no-backup-if-mismatch --reject-file=- -d $(FAST_SRC) < $$patch || \
			{ echo "fast-src: $$patch does not apply to $(LP_SRC)"; exit 1; }; \
	done
	@touch $@

# SYNTHESIS
# The partitions' script and settings, with SLVT barred: synthesis maps to
# RVT and LVT, and SLVT enters only through the repairs after placement and
# after the tree, on failing paths. The top's own logic is synthesized again
# with the partitions as black boxes.
FAST_SYNTH_DONT_USE := $(SYNTH_DONT_USE) *_ASAP7_75t_SL
# The partitions' synthesis aims 50 ps past the period, because without SLVT
# it reaches a tighter aim only by growing the netlist: release 1.3's margin
# of 100 ps grew the lane by a tenth in area, and even none added 2.2 points
# of utilization at the first placement, more than the two that the speed
# grade may add. The repair after placement closes the rest by VT and sizing
# (specification section "Speed grade"). The top's own logic fills a tenth of
# its spine and keeps release 1.3's margin, so that synthesis sees how late
# wt_ready arrives and builds the output port's count and ready logic around
# it.
FAST_SYNTH_SETUP_MARGIN ?= -50
fast_synth_margin_zfp_lane_fast  := $(FAST_SYNTH_SETUP_MARGIN)
fast_synth_margin_zfp_coord_fast := $(FAST_SYNTH_SETUP_MARGIN)
fast_synth_margin_zfp_top_fast   := $(SYNTH_SETUP_MARGIN)
fast-synth: $(foreach level,$(FAST_LEVELS),$(fast_dir_$(level))/synth/$(fast_block_$(level)).v)

fast_synth_files = $(FAST_SRC)/rtl/common/zfp_pkg.sv \
	$(filter-out %/zfp_pkg.sv,$(sort $(shell ls $(FAST_SRC)/rtl/common/*.sv 2>/dev/null))) \
	$(sort $(shell ls $(FAST_SRC)/rtl/$(1)/*.sv 2>/dev/null))
fast_synth_files_zfp_lane_fast  = $(call fast_synth_files,lane)
fast_synth_files_zfp_coord_fast = $(call fast_synth_files,coord)
fast_synth_files_zfp_top_fast   = $(call fast_synth_files,lane) $(sort $(shell ls $(FAST_SRC)/rtl/coord/*.sv \
	$(FAST_SRC)/rtl/top/*.sv 2>/dev/null))
fast_boxes_zfp_top_fast := zfp_lane zfp_coord

define fast_synth_rules
$(fast_dir_$(1))/synth/inputs.sha: $(FAST_SRC)/patched FORCE
	$$(call content_stamp,$$(fast_synth_files_$(1)) $$(call fast_constraints,$(fast_block_$(1))) $(SYNTH_SCRIPT) \
		tools/tools.mk flow/synth.mk,$(fast_boxes_$(1)) $(SYNTH_LIBS) $(SYNTH_LEFS) $(FAST_SYNTH_DONT_USE) \
		$(SYNTH_KEEP_MODULES) $(SYNTH_THREADS) $(fast_synth_margin_$(1)))

$(fast_dir_$(1))/synth/$(fast_block_$(1)).v: $(fast_dir_$(1))/synth/inputs.sha
	@echo "synthesis of $(1)"
	@rm -rf $(fast_dir_$(1))/synth/stages
	@$$(call synth_run,$(fast_block_$(1)),$(fast_dir_$(1))/synth,$$(call fast_sdc_of,$(fast_block_$(1))),$$(fast_synth_files_$(1)),$(fast_boxes_$(1)))
endef
$(foreach level,$(FAST_LEVELS),$(eval $(call fast_synth_rules,$(level))))
# The synthesis call reads the barred list and the margin from these variables
$(foreach level,$(FAST_LEVELS),$(fast_dir_$(level))/synth/$(fast_block_$(level)).v): SYNTH_DONT_USE := $(FAST_SYNTH_DONT_USE)
$(foreach level,$(FAST_LEVELS),$(eval $(fast_dir_$(level))/synth/$(fast_block_$(level)).v: \
	SYNTH_SETUP_MARGIN := $(fast_synth_margin_$(level))))

# DESIGN DESCRIPTIONS
# Release 1.3's descriptions on the fast copy, with clk at the new period and
# the level's own constraints
fast-designs: $(addprefix $(FAST_DESIGNS)/,$(addsuffix .json,$(FAST_LEVELS))) $(FAST_DESIGNS)/bench_files.f

$(addprefix $(FAST_DESIGNS)/,$(addsuffix .json,$(FAST_LEVELS))): $(FAST_DESIGNS)/zfp_%_fast.json: $(FAST_SRC)/patched \
		scripts/eco_design.py scripts/speed_grade_design.py
	python3 scripts/eco_design.py $(FAST_SRC)/designs/zfp_$*.json --source $(FAST_SRC) --out $@.base
	python3 scripts/speed_grade_design.py $@.base --period clk=$(FAST_PERIOD_PS) --sdc $(call fast_sdc_of,zfp_$*) --out $@
	@rm -f $@.base

$(FAST_DESIGNS)/bench_files.f: $(FAST_SRC)/patched
	{ echo $(FAST_SRC)/rtl/common/zfp_pkg.sv; find $(FAST_SRC)/rtl -name '*.sv' ! -name zfp_pkg.sv | sort; \
		echo $(FAST_SRC)/tb/zfp_ref_pkg.sv; echo $(FAST_SRC)/tb/zfp_bench_pkg.sv; echo $(FAST_SRC)/tb/zfp_tb.sv; } > $@

# PARTITION LAYOUT
# The frozen flow's stages run in <level>/base up to the final database, the
# spare stage adds the spare groups on it, and the final steps, reports, views
# and GDS run in the level's own folder, as for release 1.3's partitions.
# $(call fast_step,level,folder,script,log,environment)
fast_step = mkdir -p $(2)/logs && $(5) BLOCK=$(fast_block_$(1)) BUILD_DIR=$(2) \
	NETLIST=$(fast_dir_$(1))/synth/$(fast_block_$(1)).v SDC=$(call fast_sdc_of,$(fast_block_$(1))) \
	PNR_HOOKS=$(PNR_HOOKS) $(PNR) -threads $(FAST_THREADS) -exit flow/lib/$(3).tcl > $(2)/logs/$(4).log 2>&1 \
	|| { tail -20 $(2)/logs/$(4).log; exit 1; }
fast_scripts = $(PNR_LIBS) $(PNR_HOOKS) flow/$(1)/setup.tcl flow/$(1)/clock.tcl $(call fast_constraints,$(1))
fast_spare_scripts = $(PNR_LIBS) flow/lib/clock_tree.tcl flow/lib/eco_edit.tcl flow/lib/scan.tcl flow/lib/run_spares.tcl \
	flow/$(1)/setup.tcl flow/$(1)/clock.tcl $(PNR_HOOKS) $(call fast_constraints,$(1))

# Mean flop arrival at SS that each partition's tree aims at before repair
# and routing, 40 ps past the frozen partitions' 280 ps. The top's builder
# follows the partitions' flops with its own, so they arrive later too, and
# the stream inputs, whose neighbours launch at a fixed time after the clk
# pin, gain that time (specification section "Speed grade").
FAST_TREE_TARGET ?= 320
# Band of the partitions' mean flop arrival at SS after routing, as wide as
# the frozen partitions' 265 to 295 ps, so that both partitions' trees still
# line up for the top's trunk. Routing puts clk 0 to 10 ps and ring_clk 10 to
# 25 ps past the aim.
FAST_TREE_WINDOW := 315 345

define fast_layout_rules
$(fast_dir_$(1))/base/floorplan.sha: $(fast_dir_$(1))/synth/$(fast_block_$(1)).v FORCE
	$$(call content_stamp,$(fast_dir_$(1))/synth/$(fast_block_$(1)).v flow/$(fast_block_$(1))/floorplan.tcl \
		flow/lib/floorplan.tcl flow/lib/run_floorplan.tcl $$(call fast_scripts,$(fast_block_$(1))),$(FAST_THREADS))

$(fast_dir_$(1))/base/1_floorplan.odb: $(fast_dir_$(1))/base/floorplan.sha
	$$(call fast_step,$(1),$(fast_dir_$(1))/base,run_floorplan,1_floorplan)

# Unlike release 1.3's, the scan stage's stamp holds the setup files too.
$(fast_dir_$(1))/base/scan.sha: $(fast_dir_$(1))/base/1_floorplan.odb FORCE
	$$(call content_stamp,$(fast_dir_$(1))/base/1_floorplan.odb flow/lib/scan.tcl flow/lib/run_scan.tcl \
		$$(call fast_scripts,$(fast_block_$(1))),)

$(fast_dir_$(1))/base/2_scan.odb: $(fast_dir_$(1))/base/scan.sha
	$$(call fast_step,$(1),$(fast_dir_$(1))/base,run_scan,2_scan)

$(fast_dir_$(1))/base/place.sha: $(fast_dir_$(1))/base/2_scan.odb FORCE
	$$(call content_stamp,$(fast_dir_$(1))/base/2_scan.odb flow/lib/run_place.tcl \
		$$(call fast_scripts,$(fast_block_$(1))),)

$(fast_dir_$(1))/base/3_place.def: $(fast_dir_$(1))/base/place.sha
	$$(call fast_step,$(1),$(fast_dir_$(1))/base,run_place,3_place)

fast-place-$(1): $(fast_dir_$(1))/base/3_place.def fast-macros-$(1)

$(fast_dir_$(1))/base/cts.sha: $(fast_dir_$(1))/base/3_place.def FORCE
	$$(call content_stamp,$(fast_dir_$(1))/base/3_place.def flow/lib/clock_tree.tcl flow/lib/run_cts.tcl \
		flow/lib/run_macro_clock_trim.tcl $$(call fast_scripts,$(fast_block_$(1))),$(FAST_TREE_TARGET) \
		$(LP_MACRO_GATE_CELL))

# The macros' clock gates are hung on the register tree as in release 1.3.
# A gate that the tree stage leaves more than the tolerance before the flops'
# mean then gets a delay cell, because the partition's skew window holds the
# macros' gated clock pins too.
$(fast_dir_$(1))/base/4_cts.odb: $(fast_dir_$(1))/base/cts.sha
	$$(call fast_step,$(1),$(fast_dir_$(1))/base,run_cts,4_cts,SDC_SCAN_FREE=1 TREE_TARGET=$(FAST_TREE_TARGET) \
		MACRO_GATE_CELL=$(LP_MACRO_GATE_CELL))
	$$(call fast_step,$(1),$(fast_dir_$(1))/base,run_macro_clock_trim,4_cts_trim,SDC_SCAN_FREE=1)

$(fast_dir_$(1))/base/grt.sha: $(fast_dir_$(1))/base/4_cts.odb FORCE
	$$(call content_stamp,$(fast_dir_$(1))/base/4_cts.odb flow/lib/run_grt.tcl,)

$(fast_dir_$(1))/base/5_1_grt.odb: $(fast_dir_$(1))/base/grt.sha
	$$(call fast_step,$(1),$(fast_dir_$(1))/base,run_grt,5_1_grt,SDC_SCAN_FREE=1)

$(fast_dir_$(1))/base/route.sha: $(fast_dir_$(1))/base/5_1_grt.odb FORCE
	$$(call content_stamp,$(fast_dir_$(1))/base/5_1_grt.odb flow/lib/run_route.tcl,)

$(fast_dir_$(1))/base/5_2_route.odb: $(fast_dir_$(1))/base/route.sha
	$$(call fast_step,$(1),$(fast_dir_$(1))/base,run_route,5_2_route,SDC_SCAN_FREE=1)

$(fast_dir_$(1))/base/final.sha: $(fast_dir_$(1))/base/5_2_route.odb FORCE
	$$(call content_stamp,$(fast_dir_$(1))/base/5_2_route.odb flow/lib/run_final.tcl,)

$(fast_dir_$(1))/base/final.def: $(fast_dir_$(1))/base/final.sha
	$$(call fast_step,$(1),$(fast_dir_$(1))/base,run_final,6_final)

# SPARES
$(fast_dir_$(1))/spares.sha: $(fast_dir_$(1))/base/final.def FORCE
	$$(call content_stamp,$(fast_dir_$(1))/base/6_final.odb $(fast_dir_$(1))/base/scan_chains.txt \
		$$(call fast_spare_scripts,$(fast_block_$(1))),$(SPARE_FRACTION) $(SPARE_RADIUS_PARTITION))

$(fast_dir_$(1))/5_2_route.odb: $(fast_dir_$(1))/spares.sha
	$$(call fast_step,$(1),$(fast_dir_$(1)),run_spares,5_spares,SDC_SCAN_FREE=1 \
		SPARE_START=$(fast_dir_$(1))/base/6_final.odb SPARE_CHAINS=$(fast_dir_$(1))/base/scan_chains.txt \
		SPARE_FRACTION=$(SPARE_FRACTION) SPARE_RADIUS=$(SPARE_RADIUS_PARTITION))

$(fast_dir_$(1))/final.sha: $(fast_dir_$(1))/5_2_route.odb FORCE
	$$(call content_stamp,$(fast_dir_$(1))/5_2_route.odb flow/lib/run_final.tcl \
		$$(call fast_spare_scripts,$(fast_block_$(1))),)

$(fast_dir_$(1))/final.def: $(fast_dir_$(1))/final.sha
	$$(call fast_step,$(1),$(fast_dir_$(1)),run_final,6_final)

# TIMING, VIEWS, GDS AND PICTURE
# One corner a session, one after the other. TT gives the top's leads.
$(fast_dir_$(1))/outputs.sha: $(fast_dir_$(1))/final.def FORCE
	$$(call content_stamp,$(fast_dir_$(1))/6_final.odb $(fast_dir_$(1))/final.def $(fast_dir_$(1))/final.spef \
		flow/lib/run_report.tcl flow/lib/run_views.tcl flow/lib/run_gating_report.tcl flow/lib/merge_gds.py \
		flow/lib/save_image.tcl $$(call fast_spare_scripts,$(fast_block_$(1))),)

$(fast_dir_$(1))/reports/6_slack_SS.rpt $(fast_dir_$(1))/reports/6_slack_TT.rpt \
		$(fast_dir_$(1))/reports/6_slack_FF.rpt: $(fast_dir_$(1))/reports/6_slack_%.rpt: $(fast_dir_$(1))/outputs.sha
	$$(call fast_step,$(1),$(fast_dir_$(1)),run_report,6_report_$$*,CORNER=$$*)

# Every clock gate's enable slack, at SS for setup and at FF for hold
$(fast_dir_$(1))/reports/6_gating_SS.rpt $(fast_dir_$(1))/reports/6_gating_FF.rpt: $(fast_dir_$(1))/reports/6_gating_%.rpt: \
		$(fast_dir_$(1))/outputs.sha
	$$(call fast_step,$(1),$(fast_dir_$(1)),run_gating_report,6_gating_$$*,CORNER=$$*)

$(fast_dir_$(1))/views/SS.done: $(fast_dir_$(1))/outputs.sha
	$$(call fast_step,$(1),$(fast_dir_$(1)),run_views,7_views_SS,CORNER=SS SDC_NO_DRIVER=1)
	touch $$@

$(fast_dir_$(1))/views/TT.done: $(fast_dir_$(1))/views/SS.done
	$$(call fast_step,$(1),$(fast_dir_$(1)),run_views,7_views_TT,CORNER=TT SDC_NO_DRIVER=1)
	touch $$@

$(fast_dir_$(1))/views/FF.done: $(fast_dir_$(1))/views/TT.done
	$$(call fast_step,$(1),$(fast_dir_$(1)),run_views,7_views_FF,CORNER=FF SDC_NO_DRIVER=1)
	touch $$@

$(fast_dir_$(1))/final.gds: $(fast_dir_$(1))/outputs.sha
	$(GDS_TOOL) -zz -r flow/lib/merge_gds.py -rd design=$(fast_block_$(1)) -rd def_file=$(fast_dir_$(1))/final.def \
		-rd out=$$@ -rd tech=$(PNR_LYT) -rd lefs='$$(call gds_lefs,$(fast_block_$(1)))' \
		-rd gds='$$(call gds_cells,$(fast_block_$(1)))' -rd allow_empty='^fake' -rd pin_metal=1 \
		> $(fast_dir_$(1))/logs/gds.log 2>&1 || { tail -20 $(fast_dir_$(1))/logs/gds.log; exit 1; }

$(fast_dir_$(1))/route.png: $(fast_dir_$(1))/outputs.sha
	BLOCK=$(fast_block_$(1)) BUILD_DIR=$(fast_dir_$(1)) IMAGE_STAGE=final IMAGE_FILE=route.png QT_QPA_PLATFORM=offscreen \
		$(IMAGE_TOOL) -no_init -exit flow/lib/save_image.tcl > $(fast_dir_$(1))/logs/image.log 2>&1 || \
		{ tail -20 $(fast_dir_$(1))/logs/image.log; exit 1; }

# The rebuilt tree's skew among the flops stays within the partition's 35 ps
# at SS and FF; its mean is free, since the top's trunk is balanced to it.
$(fast_dir_$(1))/reports/tree.pass: $(fast_dir_$(1))/reports/6_slack_SS.rpt $(fast_dir_$(1))/reports/6_slack_FF.rpt \
		scripts/check_tree_means.py
	python3 scripts/check_tree_means.py $$(foreach corner,SS FF,--tree $(fast_dir_$(1))/reports/6_tree_$$(corner).rpt) \
		--skew 35 \
		> $(fast_dir_$(1))/reports/6_tree_skew.rpt || { cat $(fast_dir_$(1))/reports/6_tree_skew.rpt; exit 1; }
	@cat $(fast_dir_$(1))/reports/6_tree_skew.rpt
	touch $$@

# Outline, pins and macro places as the release 1.4 level's
fast-macros-$(1): $(fast_dir_$(1))/base/3_place.def
	python3 scripts/check_floorplan.py --block $(fast_block_$(1)) --def $(fast_dir_$(1))/base/3_place.def \
		--setup flow/$(fast_block_$(1))/setup.tcl --chains $(fast_dir_$(1))/base/scan_chains.txt \
		--same-as $(fast_start_$(1))/final.def $(foreach lef,$(wildcard $(PNR_LEF_DIR)/asap7sc7p5t_28_*_1x_220121a.lef) \
		$(PNR_LEF_DIR)/fakeregfile_64x64.lef $(PNR_LEF_DIR)/fakeram7_128x64.lef,--lef $(lef))

fast-partition-$(1): $(fast_dir_$(1))/final.gds $(fast_dir_$(1))/views/FF.done $(fast_dir_$(1))/reports/6_slack_SS.rpt \
	$(fast_dir_$(1))/reports/6_slack_TT.rpt $(fast_dir_$(1))/reports/6_slack_FF.rpt \
	$(fast_dir_$(1))/reports/6_gating_SS.rpt $(fast_dir_$(1))/reports/6_gating_FF.rpt \
	$(fast_dir_$(1))/reports/tree.pass $(fast_dir_$(1))/route.png fast-macros-$(1)
endef
$(foreach level,$(FAST_PARTITIONS),$(eval $(call fast_layout_rules,$(level))))

fast-place: $(addprefix fast-place-,$(FAST_PARTITIONS))
fast-layout: $(addprefix fast-partition-,$(FAST_PARTITIONS))

# MEASURE FIRST
# Each level's netlist placed with its scan flops and timed at SS before any
# timing repair, its failing endpoints binned by path class (specification
# section "Speed grade").
FAST_CLASSES := $(FAST_DESIGNS)/path_classes
fast_class_tables := $(foreach level,$(FAST_LEVELS),$(FAST_CLASSES)/$(level).tsv)

define fast_measure_rules
$(fast_dir_$(1))/base/3_measure.odb: $(fast_dir_$(1))/base/2_scan.odb flow/lib/run_place_measure.tcl
	$$(call $(2),$(3)$(fast_dir_$(1))/base,run_place_measure,3_measure)

$(FAST_CLASSES)/$(1).tsv: $(fast_dir_$(1))/base/3_measure.odb flow/lib/run_path_classes.tcl
	@mkdir -p $(FAST_CLASSES)
	$$(call $(2),$(3)$(fast_dir_$(1))/base,run_path_classes,3_path_classes,STAGE=3_measure OUT=$$@)
endef
$(foreach level,$(FAST_PARTITIONS),$(eval $(call fast_measure_rules,$(level),fast_step,$(level)$(comma))))
$(eval $(call fast_measure_rules,zfp_top_fast,fast_top_step,))

fast-path-classes: $(fast_class_tables) scripts/path_classes.py
	python3 scripts/path_classes.py $(fast_class_tables) --rst $(FAST_CLASSES)/path_classes.rst

# TOP
# The compact top's floorplan, partition places and settings, on the top's
# netlist synthesized for the new period, with the speed grade's partitions.
# The chain stitching finds a partition's chain file beside its own folder.
FAST_LANE_VIEWS  ?= $(LANE_FAST_DIR)/views
FAST_COORD_VIEWS ?= $(COORD_FAST_DIR)/views
FAST_TOP_NETLIST := $(TOP_FAST_DIR)/synth/zfp_top.v

.PHONY: fast-top-partitions fast-top-place fast-top-floorplan fast-top-grt fast-top-layout \
	spare-report-zfp_top_fast scan-shift-zfp_top_fast scan-shift-zfp_lane_fast scan-shift-zfp_coord_fast

fast-top-partitions:
	@mkdir -p $(TOP_FAST_DIR)
	ln -sfnr $(LANE_FAST_DIR) $(TOP_FAST_DIR)/zfp_lane
	ln -sfnr $(COORD_FAST_DIR) $(TOP_FAST_DIR)/zfp_coord

fast_top_views = $(FAST_LANE_VIEWS)/zfp_lane.lef $(FAST_COORD_VIEWS)/zfp_coord.lef \
	$(foreach corner,SS TT FF,$(FAST_LANE_VIEWS)/zfp_lane_$(corner).lib $(FAST_COORD_VIEWS)/zfp_coord_$(corner).lib)

# $(call fast_top_step,folder,script,log,environment)
fast_top_step = mkdir -p $(1)/logs && $(4) BLOCK=zfp_top_compact BUILD_DIR=$(1) NETLIST=$(FAST_TOP_NETLIST) \
	SDC=$(FAST_TOP_SDC) PNR_HOOKS=$(PNR_HOOKS) LANE_VIEWS=$(FAST_LANE_VIEWS) COORD_VIEWS=$(FAST_COORD_VIEWS) \
	$(PNR) -threads $(PNR_THREADS) -exit flow/lib/$(2).tcl > $(1)/logs/$(3).log 2>&1 \
	|| { tail -20 $(1)/logs/$(3).log; exit 1; }
fast_top_scripts = $(PNR_LIBS) $(PNR_HOOKS) flow/zfp_top_compact/setup.tcl flow/zfp_top/setup.tcl flow/zfp_top/clock.tcl \
	$(call fast_constraints,zfp_top) $(fast_top_views)
# $(call fast_top_image,folder,stage,picture,script,tool options)
fast_top_image = BLOCK=zfp_top_compact BUILD_DIR=$(1) LANE_VIEWS=$(FAST_LANE_VIEWS) COORD_VIEWS=$(FAST_COORD_VIEWS) \
	IMAGE_STAGE=$(2) IMAGE_FILE=$(3) QT_QPA_PLATFORM=offscreen $(IMAGE_TOOL) $(5) -no_init -exit flow/lib/$(4).tcl \
	> $(1)/logs/$(3).log 2>&1 || { tail -20 $(1)/logs/$(3).log; exit 1; }

# Floorplan, scan and placement
# The partitions' views come first, also under make -j
$(TOP_FAST_BASE)/floorplan.sha: $(FAST_TOP_NETLIST) fast-top-partitions \
		$(foreach level,$(FAST_PARTITIONS),$(fast_dir_$(level))/views/FF.done) FORCE
	$(call content_stamp,$(FAST_TOP_NETLIST) flow/zfp_top_compact/floorplan.tcl flow/zfp_top/floorplan.tcl \
		flow/lib/floorplan.tcl flow/lib/run_compact_floorplan.tcl $(fast_top_scripts),$(PNR_THREADS))

$(TOP_FAST_BASE)/1_floorplan.odb: $(TOP_FAST_BASE)/floorplan.sha
	$(call fast_top_step,$(TOP_FAST_BASE),run_compact_floorplan,1_floorplan)

$(TOP_FAST_BASE)/scan.sha: $(TOP_FAST_BASE)/1_floorplan.odb FORCE
	$(call content_stamp,$(TOP_FAST_BASE)/1_floorplan.odb flow/lib/scan.tcl flow/lib/run_scan.tcl \
		$(LANE_FAST_DIR)/scan_chains.txt $(COORD_FAST_DIR)/scan_chains.txt $(fast_top_scripts),)

$(TOP_FAST_BASE)/2_scan.odb: $(TOP_FAST_BASE)/scan.sha
	$(call fast_top_step,$(TOP_FAST_BASE),run_scan,2_scan)

$(TOP_FAST_BASE)/place.sha: $(TOP_FAST_BASE)/2_scan.odb FORCE
	$(call content_stamp,$(TOP_FAST_BASE)/2_scan.odb flow/lib/run_place.tcl $(fast_top_scripts),)

$(TOP_FAST_BASE)/3_place.def: $(TOP_FAST_BASE)/place.sha
	$(call fast_top_step,$(TOP_FAST_BASE),run_place,3_place)

$(TOP_FAST_BASE)/place.png: $(TOP_FAST_BASE)/3_place.def flow/lib/save_image.tcl
	$(call fast_top_image,$(TOP_FAST_BASE),3_place,place.png,save_image)

fast-top-place: $(TOP_FAST_BASE)/3_place.def $(TOP_FAST_BASE)/place.png fast-top-floorplan

# The outline, the partitions' places, the pin sides and the chains, as the
# compact top's
fast-top-floorplan: $(TOP_FAST_BASE)/3_place.def
	python3 scripts/check_floorplan.py --block zfp_top --outline --def $(TOP_FAST_BASE)/3_place.def \
		--setup flow/zfp_top_compact/setup.tcl --chains $(TOP_FAST_BASE)/scan_chains.txt \
		$(foreach lef,$(wildcard $(PNR_LEF_DIR)/asap7sc7p5t_28_*_1x_220121a.lef) $(FAST_LANE_VIEWS)/zfp_lane.lef \
		$(FAST_COORD_VIEWS)/zfp_coord.lef,--lef $(lef))

# Clock tree and routing. The builder takes each partition's inner latency
# from its views, so the trunk taps are balanced to the speed grade's
# partitions' mean arrivals.
# The top's flops are then put at a planned mean arrival by delay cells at
# the clk root: 500 ps at SS, past the partitions' flops and 90 ps before
# the neighbours' edge, so that the stream ports' leads stay put from one
# layout to the next. The partitions move with it.
FAST_TOP_TREE_TARGET ?= 500
FAST_TOP_DELAY_LIMIT ?= 8
$(TOP_FAST_BASE)/cts.sha: $(TOP_FAST_BASE)/3_place.def FORCE
	$(call content_stamp,$(TOP_FAST_BASE)/3_place.def flow/lib/clock_tree.tcl flow/lib/run_cts.tcl \
		flow/lib/run_tree_delay.tcl $(fast_top_scripts),$(FAST_TOP_TREE_TARGET) $(FAST_TOP_DELAY_LIMIT))

$(TOP_FAST_BASE)/4_cts.odb: $(TOP_FAST_BASE)/cts.sha
	$(call fast_top_step,$(TOP_FAST_BASE),run_cts,4_cts,SDC_SCAN_FREE=1)
	$(call fast_top_step,$(TOP_FAST_BASE),run_tree_delay,4_tree_delay,SDC_SCAN_FREE=1 \
		TREE_TARGET=$(FAST_TOP_TREE_TARGET) DELAY_LIMIT=$(FAST_TOP_DELAY_LIMIT))

$(TOP_FAST_BASE)/grt.sha: $(TOP_FAST_BASE)/4_cts.odb FORCE
	$(call content_stamp,$(TOP_FAST_BASE)/4_cts.odb flow/lib/run_grt.tcl flow/lib/run_crossings.tcl,)

$(TOP_FAST_BASE)/5_1_grt.odb: $(TOP_FAST_BASE)/grt.sha
	$(call fast_top_step,$(TOP_FAST_BASE),run_grt,5_1_grt,SDC_SCAN_FREE=1)
	$(call fast_top_step,$(TOP_FAST_BASE),run_crossings,5_1_crossings,SDC_SCAN_FREE=1)

$(TOP_FAST_BASE)/5_1_grt.def: $(TOP_FAST_BASE)/5_1_grt.odb flow/lib/run_write_def.tcl
	$(call fast_top_step,$(TOP_FAST_BASE),run_write_def,5_1_def,STAGE=5_1_grt)

$(TOP_FAST_BASE)/congestion.png: $(TOP_FAST_BASE)/5_1_grt.def flow/lib/save_congestion.tcl
	$(call fast_top_image,$(TOP_FAST_BASE),5_1_grt,congestion.png,save_congestion,-gui)

fast-top-grt: $(TOP_FAST_BASE)/5_1_grt.odb $(TOP_FAST_BASE)/congestion.png

$(TOP_FAST_BASE)/route.sha: $(TOP_FAST_BASE)/5_1_grt.odb FORCE
	$(call content_stamp,$(TOP_FAST_BASE)/5_1_grt.odb flow/lib/run_route.tcl,)

$(TOP_FAST_BASE)/5_2_route.odb: $(TOP_FAST_BASE)/route.sha
	$(call fast_top_step,$(TOP_FAST_BASE),run_route,5_2_route,SDC_SCAN_FREE=1)

$(TOP_FAST_BASE)/final.sha: $(TOP_FAST_BASE)/5_2_route.odb FORCE
	$(call content_stamp,$(TOP_FAST_BASE)/5_2_route.odb flow/lib/run_final.tcl,)

$(TOP_FAST_BASE)/final.def: $(TOP_FAST_BASE)/final.sha
	$(call fast_top_step,$(TOP_FAST_BASE),run_final,6_final)

# Spares, as on the compact top
$(TOP_FAST_DIR)/spares.sha: $(TOP_FAST_BASE)/final.def FORCE
	$(call content_stamp,$(TOP_FAST_BASE)/6_final.odb $(TOP_FAST_BASE)/scan_chains.txt $(LANE_FAST_DIR)/scan_chains.txt \
		$(COORD_FAST_DIR)/scan_chains.txt $(call spare_scripts,zfp_top) flow/zfp_top_compact/setup.tcl \
		$(fast_top_scripts),$(SPARE_FRACTION) $(COMPACT_SPARE_RADIUS))

$(TOP_FAST_DIR)/5_2_route.odb: $(TOP_FAST_DIR)/spares.sha
	$(call fast_top_step,$(TOP_FAST_DIR),run_spares,5_spares,SDC_SCAN_FREE=1 SPARE_START=$(TOP_FAST_BASE)/6_final.odb \
		SPARE_CHAINS=$(TOP_FAST_BASE)/scan_chains.txt \
		SPARE_SEGMENT_CHAINS='zfp_lane $(LANE_FAST_DIR)/scan_chains.txt zfp_coord $(COORD_FAST_DIR)/scan_chains.txt' \
		SPARE_FRACTION=$(SPARE_FRACTION) SPARE_RADIUS=$(COMPACT_SPARE_RADIUS))

$(TOP_FAST_DIR)/final.sha: $(TOP_FAST_DIR)/5_2_route.odb FORCE
	$(call content_stamp,$(TOP_FAST_DIR)/5_2_route.odb flow/lib/run_final.tcl $(call spare_scripts,zfp_top) \
		flow/zfp_top_compact/setup.tcl,)

$(TOP_FAST_DIR)/final.def: $(TOP_FAST_DIR)/final.sha
	$(call fast_top_step,$(TOP_FAST_DIR),run_final,6_final)

# Reports, picture and GDS
$(TOP_FAST_DIR)/outputs.sha: $(TOP_FAST_DIR)/final.def FORCE
	$(call content_stamp,$(TOP_FAST_DIR)/6_final.odb $(TOP_FAST_DIR)/final.def $(TOP_FAST_DIR)/final.spef \
		flow/lib/run_report.tcl flow/lib/merge_gds.py flow/lib/save_image.tcl $(LANE_FAST_DIR)/final.gds \
		$(COORD_FAST_DIR)/final.gds $(fast_top_scripts),)

$(TOP_FAST_DIR)/reports/6_slack_SS.rpt $(TOP_FAST_DIR)/reports/6_slack_FF.rpt: $(TOP_FAST_DIR)/reports/6_slack_%.rpt: \
		$(TOP_FAST_DIR)/outputs.sha
	$(call fast_top_step,$(TOP_FAST_DIR),run_report,6_report_$*,CORNER=$*)

$(TOP_FAST_DIR)/route.png: $(TOP_FAST_DIR)/outputs.sha
	$(call fast_top_image,$(TOP_FAST_DIR),final,route.png,save_image)

fast_top_lefs = $(PNR_LEF_DIR)/asap7_tech_1x_201209.lef \
	$(foreach vt,$(PNR_VTS),$(PNR_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(FAST_LANE_VIEWS)/zfp_lane.lef $(FAST_COORD_VIEWS)/zfp_coord.lef
fast_top_cells = $(foreach vt,$(PNR_VTS),$(PNR_GDS_DIR)/asap7sc7p5t_28_$(vt)_220121a.gds) \
	$(LANE_FAST_DIR)/final.gds $(COORD_FAST_DIR)/final.gds

$(TOP_FAST_DIR)/final.gds: $(TOP_FAST_DIR)/outputs.sha
	$(GDS_TOOL) -zz -r flow/lib/merge_gds.py -rd design=zfp_top -rd def_file=$(TOP_FAST_DIR)/final.def -rd out=$@ \
		-rd tech=$(PNR_LYT) -rd lefs='$(fast_top_lefs)' -rd gds='$(fast_top_cells)' -rd allow_empty='^fake' \
		-rd pin_metal=0 > $(TOP_FAST_DIR)/logs/gds.log 2>&1 || { tail -20 $(TOP_FAST_DIR)/logs/gds.log; exit 1; }

fast-top-layout: fast-top-place fast-top-grt $(TOP_FAST_DIR)/final.gds $(TOP_FAST_DIR)/reports/6_slack_SS.rpt \
	$(TOP_FAST_DIR)/reports/6_slack_FF.rpt $(TOP_FAST_DIR)/route.png

# ASSEMBLY
# One folder a level for the own checks and scan shift, and one sign-off run
# a level for the IR sum
fast-assembly: fast-synth fast-designs fast-layout fast-top-layout
	@mkdir -p $(FAST_ASSEMBLY) $(FAST_RUNS)
	ln -sfnr $(LANE_FAST_DIR) $(FAST_ASSEMBLY)/zfp_lane
	ln -sfnr $(COORD_FAST_DIR) $(FAST_ASSEMBLY)/zfp_coord
	ln -sfnr $(TOP_FAST_DIR) $(FAST_ASSEMBLY)/zfp_top
	ln -sfnr $(BUILD)/signoff/zfp_lane_fast $(FAST_RUNS)/zfp_lane
	ln -sfnr $(BUILD)/signoff/zfp_coord_fast $(FAST_RUNS)/zfp_coord
	ln -sfnr $(BUILD)/signoff/zfp_top_fast $(FAST_RUNS)/zfp_top

# NEIGHBOURS' LEADS
# The stream ports' leads come from the flat clock figures of this assembly
# (make fast-checks runs them first). The committed file must hold them:
# after a new tree, make fast-leads, commit, and lay the top out again from
# its tree, whose repairs read them.
FAST_FLAT := $(BUILD)/flat_fast
LEADS_SOURCE ?= the last build
fast-leads:
	python3 scripts/neighbor_leads.py $(FAST_ASSEMBLY) --flat $(FAST_FLAT) --source '$(LEADS_SOURCE)' --out $(FAST_LEADS)

# BUDGETS
# First from release 1.4's flat timing re-timed at the new period, then
# centred again on the speed grade's own flat timing, each side of a path
# taking half of its slack (FAST_BUDGET_ARGS empty). After that a committed
# budget is kept while it holds as the own checks judge it: the part outside
# the partition keeps a quarter of the slack and the partition meets it. The
# top's layout moves a crossing's outside part by up to 30 ps from one run to
# the next, so keeping a quarter on both sides as well moved budgets to and
# fro.
fast-budgets-1.4:
	python3 scripts/flat_timing.py --reuse --out $(BUILD)/flat_compact --budgets-sdc $(FAST_SDC_DIR) \
		--budgets-toml signoff/fast --period clk=$(FAST_PERIOD_PS) --source '$(BUDGET_SOURCE)'

FAST_BUDGET_ARGS ?= --committed $(FAST_SDC_DIR) --keep-held
fast-budgets:
	python3 scripts/flat_timing.py --reuse --out $(FAST_FLAT) --budgets-sdc $(FAST_SDC_DIR) --budgets-toml signoff/fast \
		--source '$(BUDGET_SOURCE)' $(FAST_BUDGET_ARGS)

# SIGN-OFF
# The partitions before the top, which reads their reports. The top's bump
# model stays release 1.4's, so this layout's must equal it.
fast-signoff: fast-assembly
	@failed=""; \
	python3 scripts/bump_sources.py $(TOP_FAST_DIR)/final.def --out $(TOP_FAST_DIR)/bumps.toml > /dev/null && \
		cmp -s $(TOP_FAST_DIR)/bumps.toml $(COMPACT_BUMPS) || \
		{ echo "the speed grade's top no longer has release 1.4's bump model $(COMPACT_BUMPS)"; failed="$$failed bumps"; }; \
	for level in $(FAST_LEVELS); do signoff run signoff/$$level.toml $(SIGNOFF_FLAGS) || failed="$$failed $$level"; done; \
	$(MAKE) --no-print-directory fast-checks || failed="$$failed fast-checks"; \
	python3 scripts/signoff_verdict.py $(FAST_LEVELS) || failed="$$failed verdicts"; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# The partitions' budgets are their own, and each one's part outside the
# partition must keep a quarter of the slack on this assembly. The leads
# are read from the same flat clock figures.
fast-checks: $(FAST_DESIGNS)/bench_files.f
	@failed=""; \
	$(MAKE) --no-print-directory fast-check-constraints || failed="$$failed constraints"; \
	FLAT_TOP_SDC=$(FAST_TOP_SDC) FLAT_SDC_DIR=$(FAST_SDC_DIR) $(MAKE) --no-print-directory -f flow/checks.mk own-checks \
		BUILD=$(FAST_ASSEMBLY) FLAT_OUT=$(FAST_FLAT) SIGNOFF_RUNS=$(FAST_RUNS) FLAT_COMMITTED=$(FAST_SDC_DIR) \
		FLAT_TIMING_ARGS=--hold-committed CLOCK_FIGURES_ARGS='--window $(FAST_TREE_WINDOW)' \
		|| failed="$$failed own-checks"; \
	python3 scripts/neighbor_leads.py $(FAST_ASSEMBLY) --flat $(FAST_FLAT) --source "the speed grade's assembly" \
		--out $(FAST_LEADS) --check || failed="$$failed leads"; \
	for level in $(FAST_LEVELS); do \
		$(MAKE) --no-print-directory scan-shift-$$level || failed="$$failed scan-shift-$$level"; \
	done; \
	for level in $(FAST_PARTITIONS); do \
		$(MAKE) --no-print-directory fast-macros-$$level spare-report-$$level || failed="$$failed $$level-floorplan"; \
	done; \
	$(MAKE) --no-print-directory fast-top-floorplan spare-report-zfp_top_fast || failed="$$failed top-floorplan"; \
	$(MAKE) --no-print-directory fast-path-classes || failed="$$failed path-classes"; \
	SOURCES=$(abspath $(FAST_DESIGNS)/bench_files.f) sim/run_xcheck.sh || failed="$$failed xcheck"; \
	if [ -n "$$failed" ]; then echo "fast checks failed:$$failed"; exit 1; fi

$(addprefix scan-shift-,$(FAST_LEVELS)): scan-shift-%_fast:
	python3 scripts/scan_shift.py $* --build $(FAST_ASSEMBLY) --netlist $(FAST_ASSEMBLY)/$*/final.v \
		--exit --work $(SCAN_SHIFT_WORK)/$*_fast $(SCAN_SHIFT_ARGS)

# SPARE REPORTS
# The release 1.4 level's DEF stands for the start, so the report also holds
# the die, the pins and the macros to it; the top's against its base layout.
.PHONY: $(addprefix spare-report-,$(FAST_PARTITIONS))
$(addprefix spare-report-,$(FAST_PARTITIONS)): spare-report-%:
	python3 scripts/spare_report.py --dir $(fast_dir_$*) --frozen $(fast_start_$*)/final.def --radius 15 \
		--fraction $(SPARE_FRACTION) -o $(BUILD)/spares/$*.rpt

spare-report-zfp_top_fast:
	python3 scripts/spare_report.py --dir $(TOP_FAST_DIR) --frozen $(TOP_FAST_BASE)/final.def --radius 15 \
		--fraction $(SPARE_FRACTION) -o $(BUILD)/spares/zfp_top_fast.rpt

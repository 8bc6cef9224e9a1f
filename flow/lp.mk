# RELEASE 1.3: POWER RECOVERY
# The lane and the coordinator are synthesized and laid out again from a
# third copy of the sources: release 1.2's copy with every patch in lp/. They
# keep the hand-off outlines, pins and macro places, and take spares as in
# release 1.1. The top keeps zfp_top_eco's layout and assembles them. The
# folders of releases 1.0 to 1.2 are only read here.

LP_SRC       ?= $(BUILD)/lp/src
LP_DESIGNS   ?= $(BUILD)/lp
LP_PATCHES   ?= $(sort $(wildcard lp/*.patch))
LANE_LP_DIR  ?= $(BUILD)/zfp_lane_lp
COORD_LP_DIR ?= $(BUILD)/zfp_coord_lp
TOP_LP_DIR   ?= $(BUILD)/zfp_top_lp
LP_ASSEMBLY  ?= $(BUILD)/lp_assembly
LP_RUNS      ?= $(BUILD)/signoff_lp
LP_LEVELS    := zfp_lane_lp zfp_coord_lp zfp_top_lp

lp_block_zfp_lane_lp  := zfp_lane
lp_block_zfp_coord_lp := zfp_coord
lp_dir_zfp_lane_lp    := $(LANE_LP_DIR)
lp_dir_zfp_coord_lp   := $(COORD_LP_DIR)
# The hand-off level whose outline, pins and macros each partition keeps
lp_start_zfp_lane_lp  := $(ECO_DIR)
lp_start_zfp_coord_lp := $(COORD_MECO_DIR)

.PHONY: lp lp-src lp-synth lp-designs lp-layout lp-top lp-assembly lp-signoff lp-checks lp-release-1.2 \
	$(addprefix lp-place-,zfp_lane_lp zfp_coord_lp) $(addprefix lp-cts-,zfp_lane_lp zfp_coord_lp) \
	$(addprefix lp-partition-,zfp_lane_lp zfp_coord_lp) $(addprefix lp-macros-,zfp_lane_lp zfp_coord_lp)

lp: lp-assembly

# RELEASE 1.2 INPUTS
lp_release_files = $(ECO_DIR)/final.def $(COORD_MECO_DIR)/final.def $(ECO_TOP_DIR)/final.def \
	$(ECO_TOP_DIR)/scan_chains.txt $(MECO_SRC)/patched

lp-release-1.2:
	@missing=; for file in $(lp_release_files); do test -e $$file || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then echo "release 1.3 reads release 1.2, which lacks$$missing: make meco-assembly"; exit 1; fi

# PATCHED SOURCES
lp-src: $(LP_SRC)/patched

$(LP_SRC)/inputs.sha: $(MECO_SRC)/patched FORCE
	@test -n "$(LP_PATCHES)" || { echo "lp-src: lp/ holds no patch"; exit 1; }
	$(call content_stamp,$(MECO_SRC)/inputs.sha $(LP_PATCHES),$(LP_PATCHES))

$(LP_SRC)/patched: $(LP_SRC)/inputs.sha
	@rm -rf $(addprefix $(LP_SRC)/,$(ECO_TREES)) $@
	@cp -r $(addprefix $(MECO_SRC)/,$(ECO_TREES)) $(LP_SRC)/
	@for patch in $(LP_PATCHES); do \
		echo "applying $$patch"; \
		patch -p1 --forward --batch --no-backup-if-mismatch --reject-file=- -d $(LP_SRC) < $$patch || \
			{ echo "lp-src: $$patch does not apply to $(MECO_SRC)"; exit 1; }; \
	done
	@touch $@

# SYNTHESIS
# The frozen partitions' script and settings on the patched files
lp-synth: $(LANE_LP_DIR)/synth/zfp_lane.v $(COORD_LP_DIR)/synth/zfp_coord.v

lp_synth_files = $(LP_SRC)/rtl/common/zfp_pkg.sv \
	$(filter-out %/zfp_pkg.sv,$(sort $(shell ls $(LP_SRC)/rtl/common/*.sv 2>/dev/null))) \
	$(sort $(shell ls $(LP_SRC)/rtl/$(1)/*.sv 2>/dev/null))

define lp_synth_rules
$(lp_dir_$(1))/synth/inputs.sha: $(LP_SRC)/patched FORCE
	$$(call content_stamp,$$(call lp_synth_files,$(subst zfp_,,$(lp_block_$(1)))) constraints/$(lp_block_$(1)).sdc \
		$(wildcard constraints/$(lp_block_$(1))_budgets.sdc) $(SYNTH_SCRIPT) tools/tools.mk flow/synth.mk,$(SYNTH_LIBS) \
		$(SYNTH_LEFS) $(SYNTH_DONT_USE) $(SYNTH_KEEP_MODULES) $(SYNTH_THREADS) $(SYNTH_SETUP_MARGIN))

$(lp_dir_$(1))/synth/$(lp_block_$(1)).v: $(lp_dir_$(1))/synth/inputs.sha
	@echo "synthesis of $(1)"
	@rm -rf $(lp_dir_$(1))/synth/stages
	@$$(call synth_run,$(lp_block_$(1)),$(lp_dir_$(1))/synth,constraints/$(lp_block_$(1)).sdc,$$(call \
		lp_synth_files,$(subst zfp_,,$(lp_block_$(1)))),)
endef
$(foreach level,zfp_lane_lp zfp_coord_lp,$(eval $(call lp_synth_rules,$(level))))

# DESIGN DESCRIPTIONS
lp-designs: $(addprefix $(LP_DESIGNS)/,$(addsuffix .json,$(LP_LEVELS))) $(LP_DESIGNS)/bench_files.f

$(addprefix $(LP_DESIGNS)/,$(addsuffix .json,$(LP_LEVELS))): $(LP_DESIGNS)/zfp_%_lp.json: $(LP_SRC)/patched \
		scripts/eco_design.py
	python3 scripts/eco_design.py $(LP_SRC)/designs/zfp_$*.json --source $(LP_SRC) --out $@

$(LP_DESIGNS)/bench_files.f: $(LP_SRC)/patched
	{ echo $(LP_SRC)/rtl/common/zfp_pkg.sv; find $(LP_SRC)/rtl -name '*.sv' ! -name zfp_pkg.sv | sort; \
		echo $(LP_SRC)/tb/zfp_ref_pkg.sv; echo $(LP_SRC)/tb/zfp_bench_pkg.sv; echo $(LP_SRC)/tb/zfp_tb.sv; } > $@

# Mean flop arrival at SS that each tree aims at, before repair and routing.
# The lane's gated branches leave one root delay cell 7 ps short and two of
# the stock cells 10 ps long, so its root takes two x6 buffers with the
# second trimmed among faster ones.
LP_TREE_TARGET_zfp_lane_lp    ?= 283
LP_TREE_TARGET_zfp_coord_lp   ?= 277
LP_DELAY_BUFFERS_zfp_lane_lp  ?= BUFx6f_ASAP7_75t_R BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_R BUFx12f_ASAP7_75t_L \
	BUFx6f_ASAP7_75t_SL
LP_DELAY_BUFFERS_zfp_coord_lp ?=
# A macro's clock gate drives its one or two clock pins of 25 fF each
LP_MACRO_GATE_CELL            ?= ICGx3_ASAP7_75t_R

# PARTITION LAYOUT
# The frozen flow's stages run in <level>/base, up to the final database.
# The spare stage then adds the spare groups on it, and the final steps,
# views and GDS run in the level's own folder, as for the coordinator of
# release 1.1. Each stage reruns when the content of its inputs changes.
# $(call lp_step,level,folder,script,log,environment)
lp_step = mkdir -p $(2)/logs && $(5) BLOCK=$(lp_block_$(1)) BUILD_DIR=$(2) NETLIST=$(lp_dir_$(1))/synth/$(lp_block_$(1)).v \
	SDC=$(call constraints,$(lp_block_$(1))) PNR_HOOKS=$(PNR_HOOKS) $(PNR) -threads $(PNR_THREADS) -exit \
	flow/lib/$(3).tcl > $(2)/logs/$(4).log 2>&1 || { tail -20 $(2)/logs/$(4).log; exit 1; }
lp_scripts = $(PNR_LIBS) $(PNR_HOOKS) flow/$(1)/setup.tcl $(call constraints,$(1)) $(wildcard constraints/$(1)_budgets.sdc)

define lp_layout_rules
$(lp_dir_$(1))/base/floorplan.sha: $(lp_dir_$(1))/synth/$(lp_block_$(1)).v FORCE
	$$(call content_stamp,$(lp_dir_$(1))/synth/$(lp_block_$(1)).v flow/$(lp_block_$(1))/floorplan.tcl flow/lib/floorplan.tcl \
		flow/lib/run_floorplan.tcl $$(call lp_scripts,$(lp_block_$(1))),)

$(lp_dir_$(1))/base/1_floorplan.odb: $(lp_dir_$(1))/base/floorplan.sha
	$$(call lp_step,$(1),$(lp_dir_$(1))/base,run_floorplan,1_floorplan)

$(lp_dir_$(1))/base/scan.sha: $(lp_dir_$(1))/base/1_floorplan.odb FORCE
	$$(call content_stamp,$(lp_dir_$(1))/base/1_floorplan.odb flow/lib/scan.tcl flow/lib/run_scan.tcl,)

$(lp_dir_$(1))/base/2_scan.odb: $(lp_dir_$(1))/base/scan.sha
	$$(call lp_step,$(1),$(lp_dir_$(1))/base,run_scan,2_scan)

$(lp_dir_$(1))/base/place.sha: $(lp_dir_$(1))/base/2_scan.odb FORCE
	$$(call content_stamp,$(lp_dir_$(1))/base/2_scan.odb flow/lib/run_place.tcl $$(call lp_scripts,$(lp_block_$(1))),)

$(lp_dir_$(1))/base/3_place.def: $(lp_dir_$(1))/base/place.sha
	$$(call lp_step,$(1),$(lp_dir_$(1))/base,run_place,3_place)

lp-place-$(1): $(lp_dir_$(1))/base/3_place.def lp-macros-$(1)

$(lp_dir_$(1))/base/cts.sha: $(lp_dir_$(1))/base/3_place.def FORCE
	$$(call content_stamp,$(lp_dir_$(1))/base/3_place.def flow/$(lp_block_$(1))/clock.tcl flow/lib/clock_tree.tcl \
		flow/lib/run_cts.tcl $$(call lp_scripts,$(lp_block_$(1))),$(LP_TREE_TARGET_$(1)) $(LP_DELAY_BUFFERS_$(1)) \
		$(LP_MACRO_GATE_CELL))

# The macros' clock gates are hung on the register tree like the macros'
# own buffers, and the tree aims at release 1.2's mean flop arrival.
$(lp_dir_$(1))/base/4_cts.odb: $(lp_dir_$(1))/base/cts.sha
	$$(call lp_step,$(1),$(lp_dir_$(1))/base,run_cts,4_cts,SDC_SCAN_FREE=1 TREE_TARGET=$(LP_TREE_TARGET_$(1)) \
		DELAY_BUFFERS='$(LP_DELAY_BUFFERS_$(1))' MACRO_GATE_CELL=$(LP_MACRO_GATE_CELL))

lp-cts-$(1): $(lp_dir_$(1))/base/tree.pass

# Before routing, the flops' mean arrival at SS and FF stays within 5 ps of
# the hand-off level's, whose tree is the frozen partition's, and their skew
# within 35 ps, because the top's trunk taps were balanced to those means.
$(lp_dir_$(1))/base/tree.pass: $(lp_dir_$(1))/base/4_cts.odb scripts/check_tree_means.py
	python3 scripts/check_tree_means.py --tree $(lp_dir_$(1))/base/reports/4_tree.rpt \
		--reference $(BUILD)/$(lp_block_$(1))/reports/4_tree.rpt --tolerance 5 --skew 35 \
		> $(lp_dir_$(1))/base/reports/4_tree_means.rpt || { cat $(lp_dir_$(1))/base/reports/4_tree_means.rpt; exit 1; }
	@cat $(lp_dir_$(1))/base/reports/4_tree_means.rpt
	touch $$@

$(lp_dir_$(1))/base/grt.sha: $(lp_dir_$(1))/base/tree.pass FORCE
	$$(call content_stamp,$(lp_dir_$(1))/base/4_cts.odb flow/lib/run_grt.tcl,)

$(lp_dir_$(1))/base/5_1_grt.odb: $(lp_dir_$(1))/base/grt.sha
	$$(call lp_step,$(1),$(lp_dir_$(1))/base,run_grt,5_1_grt,SDC_SCAN_FREE=1)

$(lp_dir_$(1))/base/route.sha: $(lp_dir_$(1))/base/5_1_grt.odb FORCE
	$$(call content_stamp,$(lp_dir_$(1))/base/5_1_grt.odb flow/lib/run_route.tcl,)

$(lp_dir_$(1))/base/5_2_route.odb: $(lp_dir_$(1))/base/route.sha
	$$(call lp_step,$(1),$(lp_dir_$(1))/base,run_route,5_2_route,SDC_SCAN_FREE=1)

$(lp_dir_$(1))/base/final.sha: $(lp_dir_$(1))/base/5_2_route.odb FORCE
	$$(call content_stamp,$(lp_dir_$(1))/base/5_2_route.odb flow/lib/run_final.tcl,)

$(lp_dir_$(1))/base/final.def: $(lp_dir_$(1))/base/final.sha
	$$(call lp_step,$(1),$(lp_dir_$(1))/base,run_final,6_final)

# SPARES
$(lp_dir_$(1))/spares.sha: $(lp_dir_$(1))/base/final.def FORCE
	$$(call content_stamp,$(lp_dir_$(1))/base/6_final.odb $(lp_dir_$(1))/base/scan_chains.txt \
		$$(call spare_scripts,$(lp_block_$(1))),$(SPARE_FRACTION) $(SPARE_RADIUS_PARTITION))

$(lp_dir_$(1))/5_2_route.odb: $(lp_dir_$(1))/spares.sha
	$$(call lp_step,$(1),$(lp_dir_$(1)),run_spares,5_spares,SDC_SCAN_FREE=1 SPARE_START=$(lp_dir_$(1))/base/6_final.odb \
		SPARE_CHAINS=$(lp_dir_$(1))/base/scan_chains.txt SPARE_FRACTION=$(SPARE_FRACTION) \
		SPARE_RADIUS=$(SPARE_RADIUS_PARTITION))

$(lp_dir_$(1))/final.sha: $(lp_dir_$(1))/5_2_route.odb FORCE
	$$(call content_stamp,$(lp_dir_$(1))/5_2_route.odb flow/lib/run_final.tcl $$(call spare_scripts,$(lp_block_$(1))),)

$(lp_dir_$(1))/final.def: $(lp_dir_$(1))/final.sha
	$$(call lp_step,$(1),$(lp_dir_$(1)),run_final,6_final)

# TIMING, VIEWS, GDS AND PICTURE
# One corner a session, one after the other
$(lp_dir_$(1))/outputs.sha: $(lp_dir_$(1))/final.def FORCE
	$$(call content_stamp,$(lp_dir_$(1))/6_final.odb $(lp_dir_$(1))/final.def $(lp_dir_$(1))/final.spef \
		flow/lib/run_report.tcl flow/lib/run_views.tcl flow/lib/merge_gds.py flow/lib/save_image.tcl \
		$$(call spare_scripts,$(lp_block_$(1))),)

$(lp_dir_$(1))/reports/6_slack_SS.rpt: $(lp_dir_$(1))/outputs.sha
	$$(call lp_step,$(1),$(lp_dir_$(1)),run_report,6_report_SS,CORNER=SS)

$(lp_dir_$(1))/reports/6_slack_FF.rpt: $(lp_dir_$(1))/outputs.sha
	$$(call lp_step,$(1),$(lp_dir_$(1)),run_report,6_report_FF,CORNER=FF)

# Every clock gate's enable slack, at SS for setup and at FF for hold
$(lp_dir_$(1))/reports/6_gating_SS.rpt $(lp_dir_$(1))/reports/6_gating_FF.rpt: $(lp_dir_$(1))/reports/6_gating_%.rpt: \
		$(lp_dir_$(1))/outputs.sha flow/lib/run_gating_report.tcl
	$$(call lp_step,$(1),$(lp_dir_$(1)),run_gating_report,6_gating_$$*,CORNER=$$*)

$(lp_dir_$(1))/views/SS.done: $(lp_dir_$(1))/outputs.sha
	$$(call lp_step,$(1),$(lp_dir_$(1)),run_views,7_views_SS,CORNER=SS SDC_NO_DRIVER=1)
	touch $$@

$(lp_dir_$(1))/views/TT.done: $(lp_dir_$(1))/views/SS.done
	$$(call lp_step,$(1),$(lp_dir_$(1)),run_views,7_views_TT,CORNER=TT SDC_NO_DRIVER=1)
	touch $$@

$(lp_dir_$(1))/views/FF.done: $(lp_dir_$(1))/views/TT.done
	$$(call lp_step,$(1),$(lp_dir_$(1)),run_views,7_views_FF,CORNER=FF SDC_NO_DRIVER=1)
	touch $$@

$(lp_dir_$(1))/final.gds: $(lp_dir_$(1))/outputs.sha
	$(GDS_TOOL) -zz -r flow/lib/merge_gds.py -rd design=$(lp_block_$(1)) -rd def_file=$(lp_dir_$(1))/final.def \
		-rd out=$$@ -rd tech=$(PNR_LYT) -rd lefs='$$(call gds_lefs,$(lp_block_$(1)))' \
		-rd gds='$$(call gds_cells,$(lp_block_$(1)))' -rd allow_empty='^fake' -rd pin_metal=1 \
		> $(lp_dir_$(1))/logs/gds.log 2>&1 || { tail -20 $(lp_dir_$(1))/logs/gds.log; exit 1; }

$(lp_dir_$(1))/route.png: $(lp_dir_$(1))/outputs.sha
	BLOCK=$(lp_block_$(1)) BUILD_DIR=$(lp_dir_$(1)) IMAGE_STAGE=final IMAGE_FILE=route.png QT_QPA_PLATFORM=offscreen \
		$(IMAGE_TOOL) -no_init -exit flow/lib/save_image.tcl > $(lp_dir_$(1))/logs/image.log 2>&1 || \
		{ tail -20 $(lp_dir_$(1))/logs/image.log; exit 1; }

# After routing, the flops' mean arrival is held again to the hand-off
# level's routed tree, since the trunk was last balanced against it.
$(lp_dir_$(1))/reports/tree_means.pass: $(lp_dir_$(1))/reports/6_slack_SS.rpt $(lp_dir_$(1))/reports/6_slack_FF.rpt \
		scripts/check_tree_means.py lp-release-1.2
	python3 scripts/check_tree_means.py $$(foreach corner,SS FF,--tree $(lp_dir_$(1))/reports/6_tree_$$(corner).rpt \
		--reference $(lp_start_$(1))/reports/6_tree_$$(corner).rpt) --tolerance 5 --skew 35 \
		> $(lp_dir_$(1))/reports/6_tree_means.rpt || { cat $(lp_dir_$(1))/reports/6_tree_means.rpt; exit 1; }
	@cat $(lp_dir_$(1))/reports/6_tree_means.rpt
	touch $$@

# Outline, pins and macro places as the hand-off level's
lp-macros-$(1): $(lp_dir_$(1))/base/3_place.def lp-release-1.2
	python3 scripts/check_floorplan.py --block $(lp_block_$(1)) --def $(lp_dir_$(1))/base/3_place.def \
		--setup flow/$(lp_block_$(1))/setup.tcl --chains $(lp_dir_$(1))/base/scan_chains.txt \
		--same-as $(lp_start_$(1))/final.def $(foreach lef,$(wildcard $(PNR_LEF_DIR)/asap7sc7p5t_28_*_1x_220121a.lef) \
		$(PNR_LEF_DIR)/fakeregfile_64x64.lef $(PNR_LEF_DIR)/fakeram7_128x64.lef,--lef $(lef))

lp-partition-$(1): $(lp_dir_$(1))/final.gds $(lp_dir_$(1))/views/FF.done $(lp_dir_$(1))/reports/6_slack_SS.rpt \
	$(lp_dir_$(1))/reports/6_slack_FF.rpt $(lp_dir_$(1))/reports/6_gating_SS.rpt $(lp_dir_$(1))/reports/6_gating_FF.rpt \
	$(lp_dir_$(1))/reports/tree_means.pass $(lp_dir_$(1))/route.png lp-macros-$(1)
endef
$(foreach level,zfp_lane_lp zfp_coord_lp,$(eval $(call lp_layout_rules,$(level))))

lp-layout: lp-partition-zfp_lane_lp lp-partition-zfp_coord_lp

# SPARE REPORTS
# The hand-off level's DEF stands for the frozen one, so the report also
# holds the die, the pins and the macros to it.
.PHONY: $(addprefix spare-report-,zfp_lane_lp zfp_coord_lp)
spare_report_args_zfp_lane_lp  = --dir $(LANE_LP_DIR) --frozen $(ECO_DIR)/final.def --radius 15
spare_report_args_zfp_coord_lp = --dir $(COORD_LP_DIR) --frozen $(COORD_MECO_DIR)/final.def --radius 15

$(addprefix spare-report-,zfp_lane_lp zfp_coord_lp): spare-report-%:
	python3 scripts/spare_report.py $(spare_report_args_$*) --fraction $(SPARE_FRACTION) -o $(BUILD)/spares/$*.rpt

# TOP
# The top's database, DEF, netlist, parasitics and reports are zfp_top_eco's,
# linked into a folder of its own, as for release 1.2. Its GDS merges that
# DEF with the new partitions, and its chain file counts their chains.
lp_top_links   := 6_final.odb final.def final.v final.spef route.png
lp_top_reports := spares.txt spare_nets.txt 5_route_check.rpt 5_route_drc.rpt 6_drc.rpt
lp_top_lefs = $(PNR_LEF_DIR)/asap7_tech_1x_201209.lef \
	$(foreach vt,$(PNR_VTS),$(PNR_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(LANE_LP_DIR)/views/zfp_lane.lef $(COORD_LP_DIR)/views/zfp_coord.lef
lp_top_cells = $(foreach vt,$(PNR_VTS),$(PNR_GDS_DIR)/asap7sc7p5t_28_$(vt)_220121a.gds) \
	$(LANE_LP_DIR)/final.gds $(COORD_LP_DIR)/final.gds

lp-top: $(TOP_LP_DIR)/final.gds $(TOP_LP_DIR)/scan_chains.txt lp-top-files

.PHONY: lp-top-files
lp-top-files: lp-release-1.2
	@mkdir -p $(TOP_LP_DIR)/reports $(TOP_LP_DIR)/views $(TOP_LP_DIR)/logs
	@for file in $(lp_top_links) $(addprefix reports/,$(lp_top_reports)); do \
		test -e $(ECO_TOP_DIR)/$$file || { echo "lp-top: no $(ECO_TOP_DIR)/$$file"; exit 1; }; \
		ln -sfnr $(ECO_TOP_DIR)/$$file $(TOP_LP_DIR)/$$file; \
	done

$(TOP_LP_DIR)/inputs.sha: $(LANE_LP_DIR)/final.gds $(LANE_LP_DIR)/views/FF.done $(COORD_LP_DIR)/final.gds \
		$(COORD_LP_DIR)/views/FF.done $(LANE_LP_DIR)/reports/tree_means.pass $(COORD_LP_DIR)/reports/tree_means.pass \
		lp-release-1.2 FORCE
	$(call content_stamp,$(ECO_TOP_DIR)/final.def $(LANE_LP_DIR)/final.gds $(LANE_LP_DIR)/views/zfp_lane.lef \
		$(COORD_LP_DIR)/final.gds $(COORD_LP_DIR)/views/zfp_coord.lef flow/lib/merge_gds.py,)

$(TOP_LP_DIR)/final.gds: $(TOP_LP_DIR)/inputs.sha
	@mkdir -p $(TOP_LP_DIR)/logs
	$(GDS_TOOL) -zz -r flow/lib/merge_gds.py -rd design=zfp_top -rd def_file=$(ECO_TOP_DIR)/final.def -rd out=$@ \
		-rd tech=$(PNR_LYT) -rd lefs='$(lp_top_lefs)' -rd gds='$(lp_top_cells)' -rd allow_empty='^fake' \
		-rd pin_metal=0 > $(TOP_LP_DIR)/logs/gds.log 2>&1 || { tail -20 $(TOP_LP_DIR)/logs/gds.log; exit 1; }

$(TOP_LP_DIR)/chains.sha: $(LANE_LP_DIR)/final.def $(COORD_LP_DIR)/final.def lp-release-1.2 FORCE
	$(call content_stamp,$(ECO_TOP_DIR)/scan_chains.txt $(LANE_LP_DIR)/scan_chains.txt $(COORD_LP_DIR)/scan_chains.txt \
		scripts/segment_chains.py,)

$(TOP_LP_DIR)/scan_chains.txt: $(TOP_LP_DIR)/chains.sha
	python3 scripts/segment_chains.py $(ECO_TOP_DIR)/scan_chains.txt --partition zfp_lane=$(LANE_LP_DIR)/scan_chains.txt \
		--partition zfp_coord=$(COORD_LP_DIR)/scan_chains.txt -o $@

# ASSEMBLY
# One folder a level for the own checks and scan shift, and one sign-off run
# a level for the IR sum
lp-assembly: lp-synth lp-designs lp-layout lp-top
	@mkdir -p $(LP_ASSEMBLY) $(LP_RUNS)
	ln -sfnr $(LANE_LP_DIR) $(LP_ASSEMBLY)/zfp_lane
	ln -sfnr $(COORD_LP_DIR) $(LP_ASSEMBLY)/zfp_coord
	ln -sfnr $(TOP_LP_DIR) $(LP_ASSEMBLY)/zfp_top
	ln -sfnr $(BUILD)/signoff/zfp_lane_lp $(LP_RUNS)/zfp_lane
	ln -sfnr $(BUILD)/signoff/zfp_coord_lp $(LP_RUNS)/zfp_coord
	ln -sfnr $(BUILD)/signoff/zfp_top_lp $(LP_RUNS)/zfp_top

# SIGN-OFF
# The partitions before the top, which reads their reports
lp-signoff: lp-assembly
	@failed=""; \
	for level in $(LP_LEVELS); do signoff run signoff/$$level.toml $(SIGNOFF_FLAGS) || failed="$$failed $$level"; done; \
	$(MAKE) --no-print-directory lp-checks || failed="$$failed lp-checks"; \
	python3 scripts/signoff_verdict.py $(LP_LEVELS) || failed="$$failed verdicts"; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

lp-checks: $(LP_DESIGNS)/bench_files.f
	@failed=""; \
	$(MAKE) --no-print-directory -f flow/checks.mk own-checks BUILD=$(LP_ASSEMBLY) FLAT_OUT=$(BUILD)/flat_lp \
		SIGNOFF_RUNS=$(LP_RUNS) || failed="$$failed own-checks"; \
	for level in $(LP_LEVELS); do \
		$(MAKE) --no-print-directory scan-shift-$$level || failed="$$failed scan-shift-$$level"; \
	done; \
	for level in zfp_lane_lp zfp_coord_lp; do \
		$(MAKE) --no-print-directory lp-macros-$$level spare-report-$$level || failed="$$failed $$level-floorplan"; \
	done; \
	python3 scripts/check_tree_means.py --report $(BUILD)/signoff/zfp_lane_lp/report.json \
		--reference-report $(BUILD)/signoff/zfp_lane_eco/report.json || failed="$$failed lane-arrival"; \
	python3 scripts/check_tree_means.py --report $(BUILD)/signoff/zfp_coord_lp/report.json \
		--reference-report $(BUILD)/signoff/zfp_coord_meco/report.json || failed="$$failed coord-arrival"; \
	SOURCES=$(abspath $(LP_DESIGNS)/bench_files.f) sim/run_xcheck.sh || failed="$$failed xcheck"; \
	if [ -n "$$failed" ]; then echo "lp checks failed:$$failed"; exit 1; fi

# RELEASE 1.4: AREA RECOVERY AT THE TOP
# A new top, zfp_top_compact, assembles release 1.3's low-power lane and
# coordinator unchanged in the smaller outline derived in the specification's
# section "Floorplan". It reads the top's synthesized netlist and release
# 1.3's design description, and only reads the folders of releases 1.0 to
# 1.3: everything it writes lies in its own folders and in its own bump model.
# The frozen top's stages run in <dir>/base up to the final database; the
# spare stage adds the top's spare groups on it, and the final steps, reports,
# pictures and GDS run in the top's own folder, as for release 1.3's
# partitions. Each stage reruns when the content of its inputs changes.

COMPACT_DIR      ?= $(BUILD)/zfp_top_compact
COMPACT_BASE     := $(COMPACT_DIR)/base
COMPACT_ASSEMBLY ?= $(BUILD)/compact_assembly
COMPACT_RUNS     ?= $(BUILD)/signoff_compact
COMPACT_NETLIST  ?= $(BUILD)/zfp_top/synth/zfp_top.v
COMPACT_BUMPS    := signoff/zfp_top_compact_bumps.toml
# The top's constraints with the neighbours' clock of this layout's tree
COMPACT_SDC      := constraints/zfp_top_compact.sdc
COMPACT_LEVELS   := zfp_lane_lp zfp_coord_lp zfp_top_compact

.PHONY: compact compact-layout compact-top compact-assembly compact-signoff compact-checks compact-floorplan \
	compact-place compact-grt compact-partitions spare-report-zfp_top_compact scan-shift-zfp_top_compact

compact: compact-assembly

# PARTITIONS
# Release 1.3's partitions, built by their own targets. The top's chain
# stitching finds a partition's chain file beside its own folder, so the two
# are linked there.
compact-partitions: lp-layout
	@mkdir -p $(COMPACT_DIR)
	ln -sfnr $(LANE_LP_DIR) $(COMPACT_DIR)/zfp_lane
	ln -sfnr $(COORD_LP_DIR) $(COMPACT_DIR)/zfp_coord

compact_views = $(LANE_LP_DIR)/views/zfp_lane.lef $(COORD_LP_DIR)/views/zfp_coord.lef \
	$(foreach corner,SS TT FF,$(LANE_LP_DIR)/views/zfp_lane_$(corner).lib $(COORD_LP_DIR)/views/zfp_coord_$(corner).lib)

# $(call compact_step,folder,script,log,environment)
compact_step = mkdir -p $(1)/logs && $(4) BLOCK=zfp_top_compact BUILD_DIR=$(1) NETLIST=$(COMPACT_NETLIST) \
	SDC=$(COMPACT_SDC) PNR_HOOKS=$(PNR_HOOKS) LANE_VIEWS=$(LANE_LP_DIR)/views \
	COORD_VIEWS=$(COORD_LP_DIR)/views $(PNR) -threads $(PNR_THREADS) -exit flow/lib/$(2).tcl \
	> $(1)/logs/$(3).log 2>&1 || { tail -20 $(1)/logs/$(3).log; exit 1; }
compact_scripts = $(PNR_LIBS) $(PNR_HOOKS) flow/zfp_top_compact/setup.tcl flow/zfp_top/setup.tcl \
	$(call constraints,zfp_top) $(COMPACT_SDC) $(compact_views)
# $(call compact_image,folder,stage,picture,script,tool options)
compact_image = BLOCK=zfp_top_compact BUILD_DIR=$(1) LANE_VIEWS=$(LANE_LP_DIR)/views COORD_VIEWS=$(COORD_LP_DIR)/views \
	IMAGE_STAGE=$(2) IMAGE_FILE=$(3) QT_QPA_PLATFORM=offscreen $(IMAGE_TOOL) $(5) -no_init -exit flow/lib/$(4).tcl \
	> $(1)/logs/$(3).log 2>&1 || { tail -20 $(1)/logs/$(3).log; exit 1; }

# FLOORPLAN, SCAN AND PLACEMENT
$(COMPACT_BASE)/floorplan.sha: compact-partitions FORCE
	$(call content_stamp,$(COMPACT_NETLIST) flow/zfp_top_compact/floorplan.tcl flow/zfp_top/floorplan.tcl flow/lib/floorplan.tcl \
		flow/lib/run_compact_floorplan.tcl $(compact_scripts),)

$(COMPACT_BASE)/1_floorplan.odb: $(COMPACT_BASE)/floorplan.sha
	$(call compact_step,$(COMPACT_BASE),run_compact_floorplan,1_floorplan)

$(COMPACT_BASE)/scan.sha: $(COMPACT_BASE)/1_floorplan.odb FORCE
	$(call content_stamp,$(COMPACT_BASE)/1_floorplan.odb flow/lib/scan.tcl flow/lib/run_scan.tcl \
		$(LANE_LP_DIR)/scan_chains.txt $(COORD_LP_DIR)/scan_chains.txt $(compact_scripts),)

$(COMPACT_BASE)/2_scan.odb: $(COMPACT_BASE)/scan.sha
	$(call compact_step,$(COMPACT_BASE),run_scan,2_scan)

$(COMPACT_BASE)/place.sha: $(COMPACT_BASE)/2_scan.odb FORCE
	$(call content_stamp,$(COMPACT_BASE)/2_scan.odb flow/lib/run_place.tcl $(compact_scripts),)

$(COMPACT_BASE)/3_place.def: $(COMPACT_BASE)/place.sha
	$(call compact_step,$(COMPACT_BASE),run_place,3_place)

$(COMPACT_BASE)/place.png: $(COMPACT_BASE)/3_place.def flow/lib/save_image.tcl
	$(call compact_image,$(COMPACT_BASE),3_place,place.png,save_image)

compact-place: $(COMPACT_BASE)/3_place.def $(COMPACT_BASE)/place.png compact-floorplan

# The outline, the partitions' places, the pin sides and the chains
compact-floorplan: $(COMPACT_BASE)/3_place.def
	python3 scripts/check_floorplan.py --block zfp_top --outline --def $(COMPACT_BASE)/3_place.def \
		--setup flow/zfp_top_compact/setup.tcl --chains $(COMPACT_BASE)/scan_chains.txt \
		$(foreach lef,$(wildcard $(PNR_LEF_DIR)/asap7sc7p5t_28_*_1x_220121a.lef) $(LANE_LP_DIR)/views/zfp_lane.lef \
		$(COORD_LP_DIR)/views/zfp_coord.lef,--lef $(lef))

# CLOCK TREE AND ROUTING
# The top's tree settings serve unchanged: the builder takes each partition's
# inner latency from its views, so the trunk taps are balanced to release
# 1.3's mean arrivals.
$(COMPACT_BASE)/cts.sha: $(COMPACT_BASE)/3_place.def FORCE
	$(call content_stamp,$(COMPACT_BASE)/3_place.def flow/zfp_top/clock.tcl flow/lib/clock_tree.tcl \
		flow/lib/run_cts.tcl $(compact_scripts),)

$(COMPACT_BASE)/4_cts.odb: $(COMPACT_BASE)/cts.sha
	$(call compact_step,$(COMPACT_BASE),run_cts,4_cts,SDC_SCAN_FREE=1)

$(COMPACT_BASE)/grt.sha: $(COMPACT_BASE)/4_cts.odb FORCE
	$(call content_stamp,$(COMPACT_BASE)/4_cts.odb flow/lib/run_grt.tcl flow/lib/run_crossings.tcl,)

# The loop crossings' repeaters are made stronger on the global route, so
# that the partitions' port budgets hold (flow/lib/run_crossings.tcl).
$(COMPACT_BASE)/5_1_grt.odb: $(COMPACT_BASE)/grt.sha
	$(call compact_step,$(COMPACT_BASE),run_grt,5_1_grt,SDC_SCAN_FREE=1)
	$(call compact_step,$(COMPACT_BASE),run_crossings,5_1_crossings,SDC_SCAN_FREE=1)

# The global route's congestion, drawn from the placed DEF after repair, which
# the picture tool routes globally again on the same layers. Its heat maps
# need the tool's window, drawn off screen.
$(COMPACT_BASE)/5_1_grt.def: $(COMPACT_BASE)/5_1_grt.odb flow/lib/run_write_def.tcl
	$(call compact_step,$(COMPACT_BASE),run_write_def,5_1_def,STAGE=5_1_grt)

$(COMPACT_BASE)/congestion.png: $(COMPACT_BASE)/5_1_grt.def flow/lib/save_congestion.tcl
	$(call compact_image,$(COMPACT_BASE),5_1_grt,congestion.png,save_congestion,-gui)

compact-grt: $(COMPACT_BASE)/5_1_grt.odb $(COMPACT_BASE)/congestion.png

$(COMPACT_BASE)/route.sha: $(COMPACT_BASE)/5_1_grt.odb FORCE
	$(call content_stamp,$(COMPACT_BASE)/5_1_grt.odb flow/lib/run_route.tcl,)

$(COMPACT_BASE)/5_2_route.odb: $(COMPACT_BASE)/route.sha
	$(call compact_step,$(COMPACT_BASE),run_route,5_2_route,SDC_SCAN_FREE=1)

$(COMPACT_BASE)/final.sha: $(COMPACT_BASE)/5_2_route.odb FORCE
	$(call content_stamp,$(COMPACT_BASE)/5_2_route.odb flow/lib/run_final.tcl,)

$(COMPACT_BASE)/final.def: $(COMPACT_BASE)/final.sha
	$(call compact_step,$(COMPACT_BASE),run_final,6_final)

# SPARES
# Groups of at least 1.5% of the top's placed cells, each cell within about
# 15 um of one as in release 1.1's partitions: the spine is too low for the
# frozen top's 20 um to reach across it usefully. The chain file counts the
# low-power partitions' chains.
COMPACT_SPARE_RADIUS ?= 14
$(COMPACT_DIR)/spares.sha: $(COMPACT_BASE)/final.def FORCE
	$(call content_stamp,$(COMPACT_BASE)/6_final.odb $(COMPACT_BASE)/scan_chains.txt $(LANE_LP_DIR)/scan_chains.txt \
		$(COORD_LP_DIR)/scan_chains.txt $(call spare_scripts,zfp_top) flow/zfp_top_compact/setup.tcl \
		$(COMPACT_SDC) $(compact_views),$(SPARE_FRACTION) $(COMPACT_SPARE_RADIUS))

$(COMPACT_DIR)/5_2_route.odb: $(COMPACT_DIR)/spares.sha
	$(call compact_step,$(COMPACT_DIR),run_spares,5_spares,SDC_SCAN_FREE=1 SPARE_START=$(COMPACT_BASE)/6_final.odb \
		SPARE_CHAINS=$(COMPACT_BASE)/scan_chains.txt \
		SPARE_SEGMENT_CHAINS='zfp_lane $(LANE_LP_DIR)/scan_chains.txt zfp_coord $(COORD_LP_DIR)/scan_chains.txt' \
		SPARE_FRACTION=$(SPARE_FRACTION) SPARE_RADIUS=$(COMPACT_SPARE_RADIUS))

$(COMPACT_DIR)/final.sha: $(COMPACT_DIR)/5_2_route.odb FORCE
	$(call content_stamp,$(COMPACT_DIR)/5_2_route.odb flow/lib/run_final.tcl $(call spare_scripts,zfp_top) \
		flow/zfp_top_compact/setup.tcl,)

$(COMPACT_DIR)/final.def: $(COMPACT_DIR)/final.sha
	$(call compact_step,$(COMPACT_DIR),run_final,6_final)

# REPORTS, PICTURE AND GDS
$(COMPACT_DIR)/outputs.sha: $(COMPACT_DIR)/final.def FORCE
	$(call content_stamp,$(COMPACT_DIR)/6_final.odb $(COMPACT_DIR)/final.def $(COMPACT_DIR)/final.spef \
		flow/lib/run_report.tcl flow/lib/merge_gds.py flow/lib/save_image.tcl $(LANE_LP_DIR)/final.gds \
		$(COORD_LP_DIR)/final.gds $(compact_scripts),)

$(COMPACT_DIR)/reports/6_slack_SS.rpt: $(COMPACT_DIR)/outputs.sha
	$(call compact_step,$(COMPACT_DIR),run_report,6_report_SS,CORNER=SS)

$(COMPACT_DIR)/reports/6_slack_FF.rpt: $(COMPACT_DIR)/outputs.sha
	$(call compact_step,$(COMPACT_DIR),run_report,6_report_FF,CORNER=FF)

$(COMPACT_DIR)/route.png: $(COMPACT_DIR)/outputs.sha
	$(call compact_image,$(COMPACT_DIR),final,route.png,save_image)

compact_lefs = $(PNR_LEF_DIR)/asap7_tech_1x_201209.lef \
	$(foreach vt,$(PNR_VTS),$(PNR_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(LANE_LP_DIR)/views/zfp_lane.lef $(COORD_LP_DIR)/views/zfp_coord.lef
compact_cells = $(foreach vt,$(PNR_VTS),$(PNR_GDS_DIR)/asap7sc7p5t_28_$(vt)_220121a.gds) \
	$(LANE_LP_DIR)/final.gds $(COORD_LP_DIR)/final.gds

$(COMPACT_DIR)/final.gds: $(COMPACT_DIR)/outputs.sha
	$(GDS_TOOL) -zz -r flow/lib/merge_gds.py -rd design=zfp_top -rd def_file=$(COMPACT_DIR)/final.def -rd out=$@ \
		-rd tech=$(PNR_LYT) -rd lefs='$(compact_lefs)' -rd gds='$(compact_cells)' -rd allow_empty='^fake' \
		-rd pin_metal=0 > $(COMPACT_DIR)/logs/gds.log 2>&1 || { tail -20 $(COMPACT_DIR)/logs/gds.log; exit 1; }

compact-layout: compact-place compact-grt $(COMPACT_DIR)/final.gds $(COMPACT_DIR)/reports/6_slack_SS.rpt \
	$(COMPACT_DIR)/reports/6_slack_FF.rpt $(COMPACT_DIR)/route.png

# BUMP MODEL
# The compact top's feed points follow its own M9 straps, so they are
# generated from its routed DEF into a file that only zfp_top_compact reads,
# and committed with its configuration.
$(COMPACT_BUMPS): $(COMPACT_DIR)/final.def scripts/bump_sources.py
	python3 scripts/bump_sources.py $< --out $@

# ASSEMBLY
# One folder a level for the own checks and scan shift, and one sign-off run
# a level for the IR sum
compact-assembly: lp-synth lp-designs lp-layout compact-layout
	@mkdir -p $(COMPACT_ASSEMBLY) $(COMPACT_RUNS)
	ln -sfnr $(LANE_LP_DIR) $(COMPACT_ASSEMBLY)/zfp_lane
	ln -sfnr $(COORD_LP_DIR) $(COMPACT_ASSEMBLY)/zfp_coord
	ln -sfnr $(COMPACT_DIR) $(COMPACT_ASSEMBLY)/zfp_top
	ln -sfnr $(BUILD)/signoff/zfp_lane_lp $(COMPACT_RUNS)/zfp_lane
	ln -sfnr $(BUILD)/signoff/zfp_coord_lp $(COMPACT_RUNS)/zfp_coord
	ln -sfnr $(BUILD)/signoff/zfp_top_compact $(COMPACT_RUNS)/zfp_top

# SIGN-OFF
# The partitions' runs are release 1.3's (lp-signoff), which the top reads.
# The committed bump model must be this layout's.
compact-signoff: compact-assembly
	@failed=""; \
	python3 scripts/bump_sources.py $(COMPACT_DIR)/final.def --out $(COMPACT_DIR)/bumps.toml > /dev/null && \
		cmp -s $(COMPACT_DIR)/bumps.toml $(COMPACT_BUMPS) || \
		{ echo "$(COMPACT_BUMPS) is not this layout's bump model: make $(COMPACT_BUMPS)"; failed="$$failed bumps"; }; \
	signoff run signoff/zfp_top_compact.toml $(SIGNOFF_FLAGS) || failed="$$failed zfp_top_compact"; \
	$(MAKE) --no-print-directory compact-checks || failed="$$failed compact-checks"; \
	python3 scripts/signoff_verdict.py $(COMPACT_LEVELS) || failed="$$failed verdicts"; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# The partitions keep release 1.3's port budgets, so flat timing fails one
# that this layout no longer holds.
compact-checks: $(LP_DESIGNS)/bench_files.f
	@failed=""; \
	FLAT_TOP_SDC=$(COMPACT_SDC) $(MAKE) --no-print-directory -f flow/checks.mk own-checks BUILD=$(COMPACT_ASSEMBLY) \
		FLAT_OUT=$(BUILD)/flat_compact SIGNOFF_RUNS=$(COMPACT_RUNS) FLAT_TIMING_ARGS=--hold-committed \
		|| failed="$$failed own-checks"; \
	$(MAKE) --no-print-directory scan-shift-zfp_top_compact || failed="$$failed scan-shift-zfp_top_compact"; \
	$(MAKE) --no-print-directory compact-floorplan spare-report-zfp_top_compact || failed="$$failed floorplan"; \
	if [ -n "$$failed" ]; then echo "compact checks failed:$$failed"; exit 1; fi

scan-shift-zfp_top_compact:
	python3 scripts/scan_shift.py zfp_top --build $(COMPACT_ASSEMBLY) --netlist $(COMPACT_ASSEMBLY)/zfp_top/final.v \
		--exit --work $(SCAN_SHIFT_WORK)/zfp_top_compact $(SCAN_SHIFT_ARGS)

# The placed cells and groups against the top's base layout
spare-report-zfp_top_compact:
	python3 scripts/spare_report.py --dir $(COMPACT_DIR) --frozen $(COMPACT_BASE)/final.def --radius 15 \
		--fraction $(SPARE_FRACTION) -o $(BUILD)/spares/zfp_top_compact.rpt

# SPARE CELLS
# Every level of the hand-off set gets spare groups from the spare stage on a
# routed database. The lane's stage follows its ECO (flow/eco.mk). The
# coordinator's and the top's read the frozen routed databases, which they
# never write, and the frozen flow's final steps then run in their own
# folders. Each stage reruns when the content of its inputs changes.

SPARE_FRACTION         ?= 0.015
SPARE_RADIUS_PARTITION ?= 11
SPARE_RADIUS_TOP       ?= 20

# The lane's read-back flops lose about 20 ps of setup to their scan twins.
# Their repair aims at the margin that the ECO left them.
SPARE_SETUP_MARGIN     ?= 15
SPARE_LEVELS           := zfp_lane_eco zfp_coord_eco zfp_top_eco

.PHONY: spares-coord spares-top spare-report $(addprefix spare-report-,$(SPARE_LEVELS)) spare-report-zfp_coord_meco

spares-coord: $(COORD_ECO_DIR)/final.gds $(COORD_ECO_DIR)/views/FF.done $(COORD_ECO_DIR)/reports/6_slack_SS.rpt \
	$(COORD_ECO_DIR)/reports/6_slack_FF.rpt $(COORD_ECO_DIR)/route.png

# $(call spare_step,level,folder,script,log,environment)
spare_step = mkdir -p $(2)/logs && $(5) BLOCK=$(1) BUILD_DIR=$(2) SDC=$(call constraints,$(1)) PNR_HOOKS=$(PNR_HOOKS) \
	$(PNR) -threads $(PNR_THREADS) -exit flow/lib/$(3).tcl > $(2)/logs/$(4).log 2>&1 || { tail -20 $(2)/logs/$(4).log; exit 1; }
spare_scripts = $(PNR_LIBS) flow/lib/clock_tree.tcl flow/lib/eco_edit.tcl flow/lib/scan.tcl flow/lib/run_spares.tcl \
	flow/$(1)/setup.tcl flow/$(1)/clock.tcl $(PNR_HOOKS) $(call constraints,$(1)) $(wildcard constraints/$(1)_budgets.sdc)

# COORDINATOR
$(COORD_ECO_DIR)/spares.sha: $(BUILD)/zfp_coord/final.def FORCE
	$(call content_stamp,$(BUILD)/zfp_coord/6_final.odb $(BUILD)/zfp_coord/scan_chains.txt \
		$(call spare_scripts,zfp_coord),$(SPARE_FRACTION) $(SPARE_RADIUS_PARTITION))

$(COORD_ECO_DIR)/5_2_route.odb: $(COORD_ECO_DIR)/spares.sha
	$(call spare_step,zfp_coord,$(COORD_ECO_DIR),run_spares,5_spares,SDC_SCAN_FREE=1 \
		SPARE_START=$(BUILD)/zfp_coord/6_final.odb SPARE_CHAINS=$(BUILD)/zfp_coord/scan_chains.txt \
		SPARE_FRACTION=$(SPARE_FRACTION) SPARE_RADIUS=$(SPARE_RADIUS_PARTITION))

$(COORD_ECO_DIR)/final.sha: $(COORD_ECO_DIR)/5_2_route.odb FORCE
	$(call content_stamp,$(COORD_ECO_DIR)/5_2_route.odb flow/lib/run_final.tcl $(call spare_scripts,zfp_coord),)

$(COORD_ECO_DIR)/final.def: $(COORD_ECO_DIR)/final.sha
	$(call spare_step,zfp_coord,$(COORD_ECO_DIR),run_final,6_final)

$(COORD_ECO_DIR)/outputs.sha: $(COORD_ECO_DIR)/final.def FORCE
	$(call content_stamp,$(COORD_ECO_DIR)/6_final.odb $(COORD_ECO_DIR)/final.def $(COORD_ECO_DIR)/final.spef \
		flow/lib/run_report.tcl flow/lib/run_views.tcl flow/lib/merge_gds.py $(call spare_scripts,zfp_coord),)

$(COORD_ECO_DIR)/reports/6_slack_SS.rpt: $(COORD_ECO_DIR)/outputs.sha
	$(call spare_step,zfp_coord,$(COORD_ECO_DIR),run_report,6_report_SS,CORNER=SS)

$(COORD_ECO_DIR)/reports/6_slack_FF.rpt: $(COORD_ECO_DIR)/outputs.sha
	$(call spare_step,zfp_coord,$(COORD_ECO_DIR),run_report,6_report_FF,CORNER=FF)

# One corner a session, one after the other
$(COORD_ECO_DIR)/views/SS.done: $(COORD_ECO_DIR)/outputs.sha
	$(call spare_step,zfp_coord,$(COORD_ECO_DIR),run_views,7_views_SS,CORNER=SS SDC_NO_DRIVER=1)
	touch $@

$(COORD_ECO_DIR)/views/TT.done: $(COORD_ECO_DIR)/views/SS.done
	$(call spare_step,zfp_coord,$(COORD_ECO_DIR),run_views,7_views_TT,CORNER=TT SDC_NO_DRIVER=1)
	touch $@

$(COORD_ECO_DIR)/views/FF.done: $(COORD_ECO_DIR)/views/TT.done
	$(call spare_step,zfp_coord,$(COORD_ECO_DIR),run_views,7_views_FF,CORNER=FF SDC_NO_DRIVER=1)
	touch $@

$(COORD_ECO_DIR)/final.gds: $(COORD_ECO_DIR)/outputs.sha
	$(GDS_TOOL) -zz -r flow/lib/merge_gds.py -rd design=zfp_coord -rd def_file=$(COORD_ECO_DIR)/final.def -rd out=$@ \
		-rd tech=$(PNR_LYT) -rd lefs='$(call gds_lefs,zfp_coord)' -rd gds='$(call gds_cells,zfp_coord)' \
		-rd allow_empty='^fake' -rd pin_metal=1 > $(COORD_ECO_DIR)/logs/gds.log 2>&1 || \
		{ tail -20 $(COORD_ECO_DIR)/logs/gds.log; exit 1; }

$(COORD_ECO_DIR)/route.png: $(COORD_ECO_DIR)/final.def flow/lib/save_image.tcl
	BLOCK=zfp_coord BUILD_DIR=$(COORD_ECO_DIR) IMAGE_STAGE=final IMAGE_FILE=route.png IMAGE_WIDTH=500 \
		QT_QPA_PLATFORM=offscreen $(IMAGE_TOOL) -no_init -exit flow/lib/save_image.tcl > $(COORD_ECO_DIR)/logs/image.log \
		2>&1 || { tail -20 $(COORD_ECO_DIR)/logs/image.log; exit 1; }

# TOP
# The top's chains count the segments of the partitions that it assembles.
$(ECO_TOP_DIR)/spares.sha: $(BUILD)/zfp_top/final.def $(ECO_DIR)/final.def $(COORD_ECO_DIR)/final.def FORCE
	$(call content_stamp,$(BUILD)/zfp_top/6_final.odb $(BUILD)/zfp_top/scan_chains.txt $(ECO_DIR)/scan_chains.txt \
		$(COORD_ECO_DIR)/scan_chains.txt $(call spare_scripts,zfp_top),$(SPARE_FRACTION) $(SPARE_RADIUS_TOP))

$(ECO_TOP_DIR)/5_2_route.odb: $(ECO_TOP_DIR)/spares.sha
	$(call spare_step,zfp_top,$(ECO_TOP_DIR),run_spares,5_spares,SDC_SCAN_FREE=1 \
		SPARE_START=$(BUILD)/zfp_top/6_final.odb SPARE_CHAINS=$(BUILD)/zfp_top/scan_chains.txt \
		SPARE_SEGMENT_CHAINS='zfp_lane $(ECO_DIR)/scan_chains.txt zfp_coord $(COORD_ECO_DIR)/scan_chains.txt' \
		SPARE_FRACTION=$(SPARE_FRACTION) SPARE_RADIUS=$(SPARE_RADIUS_TOP))

$(ECO_TOP_DIR)/final.sha: $(ECO_TOP_DIR)/5_2_route.odb FORCE
	$(call content_stamp,$(ECO_TOP_DIR)/5_2_route.odb flow/lib/run_final.tcl $(call spare_scripts,zfp_top),)

$(ECO_TOP_DIR)/final.def: $(ECO_TOP_DIR)/final.sha
	$(call spare_step,zfp_top,$(ECO_TOP_DIR),run_final,6_final)

$(ECO_TOP_DIR)/route.png: $(ECO_TOP_DIR)/final.def flow/lib/save_image.tcl
	BLOCK=zfp_top BUILD_DIR=$(ECO_TOP_DIR) IMAGE_STAGE=final IMAGE_FILE=route.png QT_QPA_PLATFORM=offscreen \
		$(IMAGE_TOOL) -no_init -exit flow/lib/save_image.tcl > $(ECO_TOP_DIR)/logs/image.log 2>&1 || \
		{ tail -20 $(ECO_TOP_DIR)/logs/image.log; exit 1; }

# SPARE REPORTS
spare_report_args_zfp_lane_eco  = --dir $(ECO_DIR) --frozen $(ECO_FROZEN)/final.def --radius 15
spare_report_args_zfp_coord_eco = --dir $(COORD_ECO_DIR) --frozen $(BUILD)/zfp_coord/final.def --radius 15
spare_report_args_zfp_top_eco   = --dir $(ECO_TOP_DIR) --frozen $(BUILD)/zfp_top/final.def --radius 25
spare_report_args_zfp_coord_meco = --dir $(COORD_MECO_DIR) --frozen $(COORD_ECO_DIR)/final.def --radius 15

spare-report: $(addprefix spare-report-,$(SPARE_LEVELS))

# Release 1.2 is checked by meco-signoff, so spare-report stays with the
# levels of release 1.1. Spares marked used in the list are left out of the
# place and tie checks.
$(addprefix spare-report-,$(SPARE_LEVELS)) spare-report-zfp_coord_meco: spare-report-%:
	python3 scripts/spare_report.py $(spare_report_args_$*) --fraction $(SPARE_FRACTION) \
		-o $(BUILD)/spares/$*.rpt

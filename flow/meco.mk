# RELEASE 1.2: HALT ON ERROR
# The coordinator takes the metal-only change of flow/metal_eco.mk, and the
# top keeps the layout of zfp_top_eco with the changed coordinator in it. The
# lane of release 1.1 is reused as it stands. The release 1.1 folders are only
# read here, and each stage reruns when the content of its inputs changes.

MECO_SRC      ?= $(BUILD)/meco/src
MECO_DESIGNS  ?= $(BUILD)/meco
MECO_PATCHES  ?= $(sort $(wildcard eco/halt/*.patch))
TOP_MECO_DIR  ?= $(BUILD)/zfp_top_meco
MECO_ASSEMBLY ?= $(BUILD)/meco_assembly
MECO_RUNS     ?= $(BUILD)/signoff_meco
MECO_SDC      := constraints/zfp_coord.sdc

.PHONY: meco meco-src meco-synth meco-designs meco-coord meco-top meco-release-1.1 meco-assembly meco-signoff \
	meco-checks

meco: meco-assembly
meco-src: $(MECO_SRC)/patched
meco-synth: $(COORD_MECO_DIR)/synth/zfp_coord.v
meco-designs: $(MECO_DESIGNS)/zfp_coord_meco.json $(MECO_DESIGNS)/zfp_top_meco.json
meco-coord: $(COORD_MECO_DIR)/final.gds $(COORD_MECO_DIR)/views/FF.done $(COORD_MECO_DIR)/reports/6_slack_SS.rpt \
	$(COORD_MECO_DIR)/reports/6_slack_FF.rpt $(COORD_MECO_DIR)/route.png meco-paths
meco-top: $(TOP_MECO_DIR)/final.gds $(TOP_MECO_DIR)/scan_chains.txt meco-top-files

# RELEASE 1.1 INPUTS
# The lane, the coordinator with spares and the top of release 1.1 are read
# as they stand. Building them from here would also rerun the lane's ECO, so
# a missing file fails with a hint instead.
meco_release_files = $(ECO_DIR)/final.gds $(ECO_DIR)/views/zfp_lane.lef $(ECO_DIR)/scan_chains.txt \
	$(COORD_ECO_DIR)/6_final.odb $(COORD_ECO_DIR)/final.def $(ECO_TOP_DIR)/final.def $(ECO_TOP_DIR)/scan_chains.txt \
	$(ECO_SRC)/patched

meco-release-1.1:
	@missing=; for file in $(meco_release_files); do test -e $$file || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then echo "release 1.2 reads release 1.1, which lacks$$missing: make eco-assembly"; exit 1; fi

# PATCHED SOURCES
# A second copy: the read-back copy with its patches in, and then every
# patch in eco/halt/ in name order. Only the release 1.2 levels read it.
$(MECO_SRC)/inputs.sha: $(ECO_SRC)/patched FORCE
	@test -n "$(MECO_PATCHES)" || { echo "meco-src: eco/halt/ holds no patch"; exit 1; }
	$(call content_stamp,$(ECO_SRC)/inputs.sha $(MECO_PATCHES),$(MECO_PATCHES))

$(MECO_SRC)/patched: $(MECO_SRC)/inputs.sha
	@rm -rf $(addprefix $(MECO_SRC)/,$(ECO_TREES)) $@
	@cp -r $(addprefix $(ECO_SRC)/,$(ECO_TREES)) $(MECO_SRC)/
	@for patch in $(MECO_PATCHES); do \
		echo "applying $$patch"; \
		patch -p1 --forward --batch --no-backup-if-mismatch --reject-file=- -d $(MECO_SRC) < $$patch || \
			{ echo "meco-src: $$patch does not apply to $(ECO_SRC)"; exit 1; }; \
	done
	@touch $@

# SYNTHESIS
# The frozen coordinator's script and settings on the patched files, for the
# equivalence and RTL checks of sign-off.
meco_synth_files = $(MECO_SRC)/rtl/common/zfp_pkg.sv \
	$(filter-out %/zfp_pkg.sv,$(sort $(shell ls $(MECO_SRC)/rtl/common/*.sv 2>/dev/null))) \
	$(sort $(shell ls $(MECO_SRC)/rtl/coord/*.sv 2>/dev/null))

$(COORD_MECO_DIR)/synth/inputs.sha: $(MECO_SRC)/patched FORCE
	$(call content_stamp,$(meco_synth_files) $(MECO_SDC) $(wildcard constraints/zfp_coord_budgets.sdc) $(SYNTH_SCRIPT) \
		tools/tools.mk flow/synth.mk,$(SYNTH_LIBS) $(SYNTH_LEFS) $(SYNTH_DONT_USE) $(SYNTH_KEEP_MODULES) \
		$(SYNTH_THREADS) $(SYNTH_SETUP_MARGIN))

$(COORD_MECO_DIR)/synth/zfp_coord.v: $(COORD_MECO_DIR)/synth/inputs.sha
	@echo "synthesis of the patched zfp_coord"
	@rm -rf $(COORD_MECO_DIR)/synth/stages
	@$(call synth_run,zfp_coord,$(COORD_MECO_DIR)/synth,$(MECO_SDC),$(meco_synth_files),)

# DESIGN DESCRIPTIONS
$(MECO_DESIGNS)/zfp_coord_meco.json $(MECO_DESIGNS)/zfp_top_meco.json: $(MECO_DESIGNS)/zfp_%_meco.json: \
		$(MECO_SRC)/patched scripts/eco_design.py
	python3 scripts/eco_design.py $(MECO_SRC)/designs/zfp_$*.json --source $(MECO_SRC) --out $@

# The patched sources in the order of the frozen bench's file list
$(MECO_DESIGNS)/bench_files.f: $(MECO_SRC)/patched
	{ echo $(MECO_SRC)/rtl/common/zfp_pkg.sv; find $(MECO_SRC)/rtl -name '*.sv' ! -name zfp_pkg.sv | sort; \
		echo $(MECO_SRC)/tb/zfp_ref_pkg.sv; echo $(MECO_SRC)/tb/zfp_bench_pkg.sv; echo $(MECO_SRC)/tb/zfp_tb.sv; } > $@

# COORDINATOR: TIMING, VIEWS, GDS AND PICTURE
# As for the coordinator with spares, from the metal stage's database.
$(COORD_MECO_DIR)/outputs.sha: $(COORD_MECO_DIR)/final.def FORCE
	$(call content_stamp,$(COORD_MECO_DIR)/6_final.odb $(COORD_MECO_DIR)/final.def $(COORD_MECO_DIR)/final.spef \
		flow/lib/run_report.tcl flow/lib/run_views.tcl flow/lib/merge_gds.py flow/lib/save_image.tcl \
		$(call spare_scripts,zfp_coord),)

$(COORD_MECO_DIR)/reports/6_slack_SS.rpt: $(COORD_MECO_DIR)/outputs.sha
	$(call spare_step,zfp_coord,$(COORD_MECO_DIR),run_report,6_report_SS,CORNER=SS)

$(COORD_MECO_DIR)/reports/6_slack_FF.rpt: $(COORD_MECO_DIR)/outputs.sha
	$(call spare_step,zfp_coord,$(COORD_MECO_DIR),run_report,6_report_FF,CORNER=FF)

$(COORD_MECO_DIR)/views/SS.done: $(COORD_MECO_DIR)/outputs.sha
	$(call spare_step,zfp_coord,$(COORD_MECO_DIR),run_views,7_views_SS,CORNER=SS SDC_NO_DRIVER=1)
	touch $@

$(COORD_MECO_DIR)/views/TT.done: $(COORD_MECO_DIR)/views/SS.done
	$(call spare_step,zfp_coord,$(COORD_MECO_DIR),run_views,7_views_TT,CORNER=TT SDC_NO_DRIVER=1)
	touch $@

$(COORD_MECO_DIR)/views/FF.done: $(COORD_MECO_DIR)/views/TT.done
	$(call spare_step,zfp_coord,$(COORD_MECO_DIR),run_views,7_views_FF,CORNER=FF SDC_NO_DRIVER=1)
	touch $@

$(COORD_MECO_DIR)/final.gds: $(COORD_MECO_DIR)/outputs.sha
	$(GDS_TOOL) -zz -r flow/lib/merge_gds.py -rd design=zfp_coord -rd def_file=$(COORD_MECO_DIR)/final.def -rd out=$@ \
		-rd tech=$(PNR_LYT) -rd lefs='$(call gds_lefs,zfp_coord)' -rd gds='$(call gds_cells,zfp_coord)' \
		-rd allow_empty='^fake' -rd pin_metal=1 > $(COORD_MECO_DIR)/logs/gds.log 2>&1 || \
		{ tail -20 $(COORD_MECO_DIR)/logs/gds.log; exit 1; }

$(COORD_MECO_DIR)/route.png: $(COORD_MECO_DIR)/outputs.sha
	BLOCK=zfp_coord BUILD_DIR=$(COORD_MECO_DIR) IMAGE_STAGE=final IMAGE_FILE=route.png IMAGE_WIDTH=500 \
		QT_QPA_PLATFORM=offscreen $(IMAGE_TOOL) -no_init -exit flow/lib/save_image.tcl > $(COORD_MECO_DIR)/logs/image.log \
		2>&1 || { tail -20 $(COORD_MECO_DIR)/logs/image.log; exit 1; }

# TOP
# The top's database, DEF, netlist, parasitics and reports are zfp_top_eco's,
# linked into a folder of its own. Its GDS merges that DEF with the lane of
# release 1.1 and the changed coordinator, and its chain file counts the
# coordinator's longer chain 0. The views folder stays empty for the
# hand-off, which writes the top's views there.
meco_top_links   := 6_final.odb final.def final.v final.spef route.png
meco_top_reports := spares.txt spare_nets.txt 5_route_check.rpt 5_route_drc.rpt 6_drc.rpt

meco_top_lefs = $(PNR_LEF_DIR)/asap7_tech_1x_201209.lef \
	$(foreach vt,$(PNR_VTS),$(PNR_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(ECO_DIR)/views/zfp_lane.lef $(COORD_MECO_DIR)/views/zfp_coord.lef
meco_top_cells = $(foreach vt,$(PNR_VTS),$(PNR_GDS_DIR)/asap7sc7p5t_28_$(vt)_220121a.gds) \
	$(ECO_DIR)/final.gds $(COORD_MECO_DIR)/final.gds

.PHONY: meco-top-files
meco-top-files: meco-release-1.1
	@mkdir -p $(TOP_MECO_DIR)/reports $(TOP_MECO_DIR)/views $(TOP_MECO_DIR)/logs
	@for file in $(meco_top_links) $(addprefix reports/,$(meco_top_reports)); do \
		test -e $(ECO_TOP_DIR)/$$file || { echo "meco-top: no $(ECO_TOP_DIR)/$$file"; exit 1; }; \
		ln -sfnr $(ECO_TOP_DIR)/$$file $(TOP_MECO_DIR)/$$file; \
	done

$(TOP_MECO_DIR)/inputs.sha: $(COORD_MECO_DIR)/final.gds $(COORD_MECO_DIR)/views/FF.done meco-release-1.1 FORCE
	$(call content_stamp,$(ECO_TOP_DIR)/final.def $(ECO_DIR)/final.gds $(ECO_DIR)/views/zfp_lane.lef \
		$(COORD_MECO_DIR)/final.gds $(COORD_MECO_DIR)/views/zfp_coord.lef flow/lib/merge_gds.py,)

$(TOP_MECO_DIR)/final.gds: $(TOP_MECO_DIR)/inputs.sha
	@mkdir -p $(TOP_MECO_DIR)/logs
	$(GDS_TOOL) -zz -r flow/lib/merge_gds.py -rd design=zfp_top -rd def_file=$(ECO_TOP_DIR)/final.def -rd out=$@ \
		-rd tech=$(PNR_LYT) -rd lefs='$(meco_top_lefs)' -rd gds='$(meco_top_cells)' -rd allow_empty='^fake' \
		-rd pin_metal=0 > $(TOP_MECO_DIR)/logs/gds.log 2>&1 || { tail -20 $(TOP_MECO_DIR)/logs/gds.log; exit 1; }

$(TOP_MECO_DIR)/chains.sha: $(COORD_MECO_DIR)/final.def meco-release-1.1 FORCE
	$(call content_stamp,$(ECO_TOP_DIR)/scan_chains.txt $(ECO_DIR)/scan_chains.txt $(COORD_MECO_DIR)/scan_chains.txt \
		scripts/segment_chains.py,)

$(TOP_MECO_DIR)/scan_chains.txt: $(TOP_MECO_DIR)/chains.sha
	python3 scripts/segment_chains.py $(ECO_TOP_DIR)/scan_chains.txt --partition zfp_lane=$(ECO_DIR)/scan_chains.txt \
		--partition zfp_coord=$(COORD_MECO_DIR)/scan_chains.txt -o $@

# ASSEMBLY
# One folder a level for the own checks and scan shift, and one sign-off run
# a level for the IR sum. The links are relative, so that they survive a move
# of the checkout or the build folder.
meco-assembly: meco-synth meco-designs meco-coord meco-top
	@mkdir -p $(MECO_ASSEMBLY) $(MECO_RUNS)
	ln -sfnr $(ECO_DIR) $(MECO_ASSEMBLY)/zfp_lane
	ln -sfnr $(COORD_MECO_DIR) $(MECO_ASSEMBLY)/zfp_coord
	ln -sfnr $(TOP_MECO_DIR) $(MECO_ASSEMBLY)/zfp_top
	ln -sfnr $(BUILD)/signoff/zfp_lane_eco $(MECO_RUNS)/zfp_lane
	ln -sfnr $(BUILD)/signoff/zfp_coord_meco $(MECO_RUNS)/zfp_coord
	ln -sfnr $(BUILD)/signoff/zfp_top_meco $(MECO_RUNS)/zfp_top

# SIGN-OFF
# The coordinator before the top, which reads its report. The lane's run of
# release 1.1 is reused, and its verdict is read again with the others.
meco-signoff: meco-assembly
	@failed=""; \
	signoff run signoff/zfp_coord_meco.toml $(SIGNOFF_FLAGS) || failed="$$failed zfp_coord_meco"; \
	signoff run signoff/zfp_top_meco.toml $(SIGNOFF_FLAGS) || failed="$$failed zfp_top_meco"; \
	$(MAKE) --no-print-directory meco-checks || failed="$$failed meco-checks"; \
	$(MAKE) --no-print-directory spare-report-zfp_coord_meco || failed="$$failed spare-report"; \
	python3 scripts/signoff_verdict.py zfp_lane_eco zfp_coord_meco zfp_top_meco || failed="$$failed verdicts"; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# The register block's own bench places an error event and a CONTROL write
# in one cycle, which the top's ports cannot.
.PHONY: meco-unit
meco-unit: $(MECO_SRC)/patched
	sim/run_unit.sh $(MECO_SRC) zfp_coord_registers_tb rtl/common/zfp_pkg.sv rtl/coord/zfp_coord_registers.sv \
		tb/zfp_coord_registers_tb.sv

meco-checks: $(MECO_DESIGNS)/bench_files.f
	@failed=""; \
	$(MAKE) --no-print-directory -f flow/checks.mk own-checks BUILD=$(MECO_ASSEMBLY) FLAT_OUT=$(BUILD)/flat_meco \
		SIGNOFF_RUNS=$(MECO_RUNS) || failed="$$failed own-checks"; \
	for level in zfp_coord_meco zfp_top_meco; do \
		$(MAKE) --no-print-directory scan-shift-$$level || failed="$$failed scan-shift-$$level"; \
	done; \
	SOURCES=$(abspath $(MECO_DESIGNS)/bench_files.f) sim/run_xcheck.sh || failed="$$failed xcheck"; \
	$(MAKE) --no-print-directory meco-unit || failed="$$failed meco-unit"; \
	if [ -n "$$failed" ]; then echo "meco checks failed:$$failed"; exit 1; fi

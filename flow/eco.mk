# ECO OF THE FROZEN LANE
# The frozen lane in build/zfp_lane is only read. Each stage writes into
# ECO_DIR and reruns when the content of its inputs changes.

ECO_DIR     ?= $(BUILD)/zfp_lane_eco
ECO_FROZEN  ?= $(BUILD)/zfp_lane
ECO_SRC     ?= $(BUILD)/eco/src
ECO_TREES   := rtl tb model tests designs
ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))
ECO_SDC     := constraints/zfp_lane.sdc
ECO_ABC     ?= yosys-abc

eco_tree_files := $(sort $(shell find $(ECO_TREES) -type f -not -path '*/__pycache__/*' 2>/dev/null))

.PHONY: eco eco-src eco-synth eco-cones eco-layout eco-final eco-views eco-gds eco-report eco-equiv

eco: eco-final eco-views eco-gds eco-report eco-equiv

eco-src: $(ECO_SRC)/patched
eco-synth: $(ECO_DIR)/synth/zfp_lane.v
eco-cones: $(ECO_DIR)/eco/patch.tcl
eco-layout: $(ECO_DIR)/5_2_route.odb
eco-final: $(ECO_DIR)/final.def $(ECO_DIR)/reports/6_slack_SS.rpt $(ECO_DIR)/reports/6_slack_FF.rpt
eco-views: $(ECO_DIR)/views/FF.done
eco-gds: $(ECO_DIR)/final.gds
eco-report: $(ECO_DIR)/reports/eco.pass
eco-equiv: $(ECO_DIR)/equiv/pass

# PATCHED SOURCES
# A fresh copy of the sources takes every patch in eco/, and any hunk that
# does not apply fails the target.
$(ECO_SRC)/inputs.sha: FORCE
	@test -n "$(ECO_PATCHES)" || { echo "eco-src: eco/ holds no patch (eco/*.patch), so there is no change to apply"; exit 1; }
	$(call content_stamp,$(eco_tree_files) $(ECO_PATCHES),$(ECO_PATCHES))

$(ECO_SRC)/patched: $(ECO_SRC)/inputs.sha
	@rm -rf $(addprefix $(ECO_SRC)/,$(ECO_TREES)) $@
	@cp -r $(ECO_TREES) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
		echo "applying $$patch"; \
		patch -p1 --forward --batch --no-backup-if-mismatch --reject-file=- -d $(ECO_SRC) < $$patch || \
			{ echo "eco-src: $$patch does not apply to the committed sources"; exit 1; }; \
	done
	@touch $@

# SYNTHESIS
# The same script and settings as the frozen lane, on the patched files. The
# list is taken once the patches are in, so a patch may add a file.
eco_synth_files = $(ECO_SRC)/rtl/common/zfp_pkg.sv \
	$(filter-out %/zfp_pkg.sv,$(sort $(shell ls $(ECO_SRC)/rtl/common/*.sv))) \
	$(sort $(shell ls $(ECO_SRC)/rtl/lane/*.sv))

$(ECO_DIR)/synth/inputs.sha: $(ECO_SRC)/patched FORCE
	$(call content_stamp,$(ECO_SRC)/inputs.sha $(ECO_SDC) $(wildcard constraints/zfp_lane_budgets.sdc) $(SYNTH_SCRIPT) \
		tools/tools.mk flow/synth.mk,$(SYNTH_LIBS) $(SYNTH_LEFS) $(SYNTH_DONT_USE) $(SYNTH_KEEP_MODULES) \
		$(SYNTH_THREADS) $(SYNTH_SETUP_MARGIN))

$(ECO_DIR)/synth/zfp_lane.v: $(ECO_DIR)/synth/inputs.sha
	@echo "synthesis of the patched zfp_lane"
	@rm -rf $(ECO_DIR)/synth/stages
	@$(call synth_run,zfp_lane,$(ECO_DIR)/synth,$(ECO_SDC),$(eco_synth_files),)

# CHANGED CONES
# The frozen and the patched netlist are compared register by register, and
# the changed cones are written as a patch for the layout script.
$(ECO_DIR)/eco/inputs.sha: $(ECO_DIR)/synth/zfp_lane.v FORCE
	$(call content_stamp,$(ECO_FROZEN)/synth/zfp_lane.v $(ECO_DIR)/synth/zfp_lane.v $(ECO_FROZEN)/final.v \
		scripts/eco_cones.py,$(SYNTH_LIBS) $(ECO_ABC))

$(ECO_DIR)/eco/patch.tcl: $(ECO_DIR)/eco/inputs.sha
	python3 scripts/eco_cones.py --frozen $(ECO_FROZEN)/synth/zfp_lane.v --patched $(ECO_DIR)/synth/zfp_lane.v \
		--layout $(ECO_FROZEN)/final.v --top zfp_lane $(addprefix --lib ,$(SYNTH_LIBS)) --abc $(ECO_ABC) \
		--patch $@ --report $(ECO_DIR)/eco/cones.rpt

# LAYOUT
# The frozen routed database is read, never written. The ECO layout takes the
# frozen flow's file names, so that its final steps run unchanged.
eco_env = BLOCK=zfp_lane BUILD_DIR=$(ECO_DIR) ECO_FROZEN=$(ECO_FROZEN) ECO_PATCH=$(ECO_DIR)/eco/patch.tcl \
	NETLIST=$(ECO_DIR)/synth/zfp_lane.v SDC=$(ECO_SDC) PNR_HOOKS=$(PNR_HOOKS)
eco_step = mkdir -p $(ECO_DIR)/logs && $(3) $(eco_env) $(4) $(PNR) -threads $(PNR_THREADS) -exit flow/lib/$(1).tcl \
	> $(ECO_DIR)/logs/$(2).log 2>&1 || { tail -20 $(ECO_DIR)/logs/$(2).log; exit 1; }
eco_layout_scripts = $(PNR_LIBS) flow/lib/clock_tree.tcl flow/lib/eco_edit.tcl flow/zfp_lane/setup.tcl \
	flow/zfp_lane/clock.tcl $(PNR_HOOKS)

# The read-back change is routed into a folder of its own. The spare stage
# then adds the spares and puts the new flops on the chains, and the final
# steps read its database.
ECO_READBACK := $(ECO_DIR)/readback

$(ECO_DIR)/layout.sha: $(ECO_DIR)/eco/patch.tcl FORCE
	$(call content_stamp,$(ECO_FROZEN)/6_final.odb $(ECO_FROZEN)/1_floorplan.def $(ECO_FROZEN)/scan_chains.txt \
		$(ECO_DIR)/eco/patch.tcl flow/lib/run_eco.tcl $(eco_layout_scripts) $(ECO_SDC),)

$(ECO_READBACK)/5_2_route.odb: $(ECO_DIR)/layout.sha
	$(call eco_step,run_eco,5_eco,SDC_SCAN_FREE=1,BUILD_DIR=$(ECO_READBACK))

$(ECO_DIR)/spares.sha: $(ECO_READBACK)/5_2_route.odb FORCE
	$(call content_stamp,$(ECO_READBACK)/5_2_route.odb $(ECO_READBACK)/scan_chains.txt flow/lib/run_spares.tcl \
		$(ECO_READBACK)/reports/eco_cells.txt flow/lib/scan.tcl $(eco_layout_scripts) $(ECO_SDC),$(SPARE_FRACTION) \
		$(SPARE_RADIUS_PARTITION) $(SPARE_SETUP_MARGIN))

$(ECO_DIR)/5_2_route.odb: $(ECO_DIR)/spares.sha
	$(call eco_step,run_spares,5_spares,SDC_SCAN_FREE=1,SPARE_START=$(ECO_READBACK)/5_2_route.odb \
		SPARE_CHAINS=$(ECO_READBACK)/scan_chains.txt SPARE_STITCH=1 SPARE_FRACTION=$(SPARE_FRACTION) \
		SPARE_RADIUS=$(SPARE_RADIUS_PARTITION) SPARE_OPEN=$(ECO_READBACK)/reports/eco_cells.txt \
		SPARE_SETUP_MARGIN=$(SPARE_SETUP_MARGIN))

$(ECO_DIR)/final.sha: $(ECO_DIR)/5_2_route.odb FORCE
	$(call content_stamp,$(ECO_DIR)/5_2_route.odb flow/lib/run_final.tcl $(eco_layout_scripts),)

$(ECO_DIR)/final.def: $(ECO_DIR)/final.sha
	$(call eco_step,run_final,6_final)

# TIMING, VIEWS AND GDS
# As for the frozen lane: each corner in a session of its own.
$(ECO_DIR)/final_outputs.sha: $(ECO_DIR)/final.def FORCE
	$(call content_stamp,$(ECO_DIR)/6_final.odb $(ECO_DIR)/final.def $(ECO_DIR)/final.spef flow/lib/run_report.tcl \
		flow/lib/run_views.tcl flow/lib/merge_gds.py $(eco_layout_scripts) $(ECO_SDC),)

$(ECO_DIR)/reports/6_slack_SS.rpt: $(ECO_DIR)/final_outputs.sha
	$(call eco_step,run_report,6_report_SS,CORNER=SS)

$(ECO_DIR)/reports/6_slack_FF.rpt: $(ECO_DIR)/final_outputs.sha
	$(call eco_step,run_report,6_report_FF,CORNER=FF)

$(ECO_DIR)/views/SS.done: $(ECO_DIR)/final_outputs.sha
	$(call eco_step,run_views,7_views_SS,CORNER=SS SDC_NO_DRIVER=1)
	touch $@

$(ECO_DIR)/views/TT.done: $(ECO_DIR)/views/SS.done
	$(call eco_step,run_views,7_views_TT,CORNER=TT SDC_NO_DRIVER=1)
	touch $@

$(ECO_DIR)/views/FF.done: $(ECO_DIR)/views/TT.done
	$(call eco_step,run_views,7_views_FF,CORNER=FF SDC_NO_DRIVER=1)
	touch $@

$(ECO_DIR)/final.gds: $(ECO_DIR)/final_outputs.sha
	$(GDS_TOOL) -zz -r flow/lib/merge_gds.py -rd design=zfp_lane -rd def_file=$(ECO_DIR)/final.def -rd out=$@ \
		-rd tech=$(PNR_LYT) -rd lefs='$(call gds_lefs,zfp_lane)' -rd gds='$(call gds_cells,zfp_lane)' \
		-rd allow_empty='^fake' -rd pin_metal=1 > $(ECO_DIR)/logs/gds.log 2>&1 || { tail -20 $(ECO_DIR)/logs/gds.log; exit 1; }

# REPORT
# Fails unless outline, pins and macros are as frozen. The report stays for
# reading either way.
$(ECO_DIR)/reports/eco.sha: $(ECO_DIR)/reports/6_slack_SS.rpt $(ECO_DIR)/reports/6_slack_FF.rpt FORCE
	$(call content_stamp,$(ECO_FROZEN)/final.def $(ECO_DIR)/final.def $(ECO_DIR)/eco/cones.rpt $(ECO_DIR)/reports/6_slack_SS.rpt \
		$(ECO_DIR)/reports/6_slack_FF.rpt scripts/eco_report.py,)

$(ECO_DIR)/reports/eco.pass: $(ECO_DIR)/reports/eco.sha
	python3 scripts/eco_report.py --frozen $(ECO_FROZEN)/final.def --eco $(ECO_DIR)/final.def \
		--floorplan $(ECO_FROZEN)/1_floorplan.def --block-master fakeregfile_64x64 --cones $(ECO_DIR)/eco/cones.rpt \
		--timing $(ECO_FROZEN)/reports/6_slack_SS.rpt $(ECO_DIR)/reports/6_slack_SS.rpt \
		--timing $(ECO_FROZEN)/reports/6_slack_FF.rpt $(ECO_DIR)/reports/6_slack_FF.rpt \
		--frozen-except $(ECO_DIR)/reports/frozen_except.toml -o $(ECO_DIR)/reports/eco.rpt
	touch $@

# EQUIVALENCE
# The patched netlist against the ECO's final netlist in functional mode:
# scan_en and test_mode are held low, and the scan outputs are left out of
# both sides.
$(ECO_DIR)/equiv/inputs.sha: $(ECO_DIR)/final.def FORCE
	$(call content_stamp,$(ECO_DIR)/synth/zfp_lane.v $(ECO_DIR)/final.v scripts/eco_strip_ports.py $(EQUIV_SCRIPT) \
		tools/tools.mk,$(SYNTH_LIBS) $(SYNTH_CLOCKS) $(SYNTH_RESETS))

$(ECO_DIR)/equiv/pass: $(ECO_DIR)/equiv/inputs.sha
	@mkdir -p $(ECO_DIR)/equiv/golden
	python3 scripts/eco_strip_ports.py $(ECO_DIR)/synth/zfp_lane.v --top zfp_lane --port scan_out \
		-o $(ECO_DIR)/equiv/golden/zfp_lane.v
	@: > $(ECO_DIR)/equiv/golden/zfp_lane.v.boxes
	@: > $(ECO_DIR)/equiv/golden/zfp_lane.v.findings
	$(call equiv_run,zfp_lane,$(ECO_DIR)/equiv/work,$(ECO_DIR)/final.v,$(ECO_DIR)/equiv/golden/zfp_lane.v,$(ECO_DIR)/synth/stages,$(SYNTH_CLOCKS),$(SYNTH_RESETS),scan_en=0 test_mode=0,scan_out)
	touch $@

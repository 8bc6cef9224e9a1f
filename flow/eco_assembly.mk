# ASSEMBLY WITH THE CHANGED LANE
# The lane's ECO and the spare stages change no pin, so the top's layout is
# the frozen one with its own spares added. Its GDS is merged with the
# changed lane and the coordinator with spares, and the own checks run on a
# build folder that holds the three levels of the hand-off set.
ECO_TOP_DIR  ?= $(BUILD)/zfp_top_eco
COORD_ECO_DIR ?= $(BUILD)/zfp_coord_eco
ECO_ASSEMBLY ?= $(BUILD)/eco_assembly
ECO_RUNS     ?= $(BUILD)/signoff_eco
ECO_DESIGNS  ?= $(BUILD)/eco

.PHONY: eco-designs eco-top eco-assembly eco-frozen eco-signoff eco-checks

eco-designs: $(ECO_DESIGNS)/zfp_lane_eco.json $(ECO_DESIGNS)/zfp_top_eco.json
eco-top: $(ECO_TOP_DIR)/final.gds $(ECO_TOP_DIR)/route.png
eco-assembly: eco spares-coord eco-designs eco-top $(ECO_ASSEMBLY)/zfp_top $(ECO_DIR)/route.png

# DESIGN DESCRIPTIONS
# Sign-off reads the patched RTL, model and bench from the copy.
$(ECO_DESIGNS)/zfp_lane_eco.json $(ECO_DESIGNS)/zfp_top_eco.json: $(ECO_DESIGNS)/zfp_%_eco.json: \
		$(ECO_SRC)/patched scripts/eco_design.py
	python3 scripts/eco_design.py $(ECO_SRC)/designs/zfp_$*.json --source $(ECO_SRC) --out $@

# TOP WITH THE CHANGED LANE
eco_top_lefs = $(PNR_LEF_DIR)/asap7_tech_1x_201209.lef $(foreach vt,$(PNR_VTS),$(PNR_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(ECO_DIR)/views/zfp_lane.lef $(COORD_ECO_DIR)/views/zfp_coord.lef
eco_top_cells = $(foreach vt,$(PNR_VTS),$(PNR_GDS_DIR)/asap7sc7p5t_28_$(vt)_220121a.gds) \
	$(ECO_DIR)/final.gds $(COORD_ECO_DIR)/final.gds

$(ECO_TOP_DIR)/inputs.sha: $(ECO_TOP_DIR)/final.def $(ECO_DIR)/final.gds $(ECO_DIR)/views/FF.done \
		$(COORD_ECO_DIR)/final.gds $(COORD_ECO_DIR)/views/FF.done FORCE
	$(call content_stamp,$(ECO_TOP_DIR)/final.def $(ECO_DIR)/final.gds $(ECO_DIR)/views/zfp_lane.lef \
		$(COORD_ECO_DIR)/final.gds $(COORD_ECO_DIR)/views/zfp_coord.lef flow/lib/merge_gds.py,)

$(ECO_TOP_DIR)/final.gds: $(ECO_TOP_DIR)/inputs.sha
	@mkdir -p $(ECO_TOP_DIR)/logs
	$(GDS_TOOL) -zz -r flow/lib/merge_gds.py -rd design=zfp_top -rd def_file=$(ECO_TOP_DIR)/final.def -rd out=$@ \
		-rd tech=$(PNR_LYT) -rd lefs='$(eco_top_lefs)' -rd gds='$(eco_top_cells)' -rd allow_empty='^fake' \
		-rd pin_metal=0 > $(ECO_TOP_DIR)/logs/gds.log 2>&1 || { tail -20 $(ECO_TOP_DIR)/logs/gds.log; exit 1; }

$(ECO_DIR)/route.png: $(ECO_DIR)/final.def flow/lib/save_image.tcl
	BLOCK=zfp_lane BUILD_DIR=$(ECO_DIR) IMAGE_STAGE=final IMAGE_FILE=route.png IMAGE_WIDTH=500 QT_QPA_PLATFORM=offscreen \
		$(IMAGE_TOOL) -no_init -exit flow/lib/save_image.tcl > $(ECO_DIR)/logs/image.log 2>&1 || \
		{ tail -20 $(ECO_DIR)/logs/image.log; exit 1; }

# The own checks read one folder a level, and the IR sum one sign-off run a
# level.
$(ECO_ASSEMBLY)/zfp_top: $(ECO_TOP_DIR)/final.gds
	@mkdir -p $(ECO_ASSEMBLY) $(ECO_RUNS)
	ln -sfn $(abspath $(ECO_DIR)) $(ECO_ASSEMBLY)/zfp_lane
	ln -sfn $(abspath $(COORD_ECO_DIR)) $(ECO_ASSEMBLY)/zfp_coord
	ln -sfn $(abspath $(ECO_TOP_DIR)) $(ECO_ASSEMBLY)/zfp_top
	ln -sfn $(abspath $(BUILD)/signoff/zfp_lane_eco) $(ECO_RUNS)/zfp_lane
	ln -sfn $(abspath $(BUILD)/signoff/zfp_coord_eco) $(ECO_RUNS)/zfp_coord
	ln -sfn $(abspath $(BUILD)/signoff/zfp_top_eco) $(ECO_RUNS)/zfp_top

# The [frozen] table lists the cells that this ECO removed and the flops and
# leaf buffers that it added, so it is generated from the ECO's layout and
# committed with the configuration, as the top's feed points are.
eco-frozen: $(ECO_DIR)/reports/eco.pass
	cp $(ECO_DIR)/reports/frozen_except.toml signoff/zfp_lane_eco_frozen.toml

# SIGN-OFF
# The partitions first, since the top reads their reports; then the own
# checks on the assembly, the spare reports, scan shift with its exit at
# every level, and the four-state run of the patched sources.
eco-signoff: eco-assembly
	@failed=""; \
	cmp -s $(ECO_DIR)/reports/frozen_except.toml signoff/zfp_lane_eco_frozen.toml || \
		{ echo "signoff/zfp_lane_eco_frozen.toml differs from this ECO's layout: make eco-frozen"; failed="$$failed frozen-table"; }; \
	signoff run signoff/zfp_lane_eco.toml $(SIGNOFF_FLAGS) || failed="$$failed zfp_lane_eco"; \
	signoff run signoff/zfp_coord_eco.toml $(SIGNOFF_FLAGS) || failed="$$failed zfp_coord_eco"; \
	signoff run signoff/zfp_top_eco.toml $(SIGNOFF_FLAGS) || failed="$$failed zfp_top_eco"; \
	$(MAKE) --no-print-directory eco-checks || failed="$$failed eco-checks"; \
	$(MAKE) --no-print-directory spare-report || failed="$$failed spare-report"; \
	python3 scripts/signoff_verdict.py zfp_lane_eco zfp_coord_eco zfp_top_eco || failed="$$failed verdicts"; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# The patched sources in the order of the frozen bench's file list
$(ECO_DESIGNS)/bench_files.f: $(ECO_SRC)/patched
	{ echo $(ECO_SRC)/rtl/common/zfp_pkg.sv; find $(ECO_SRC)/rtl -name '*.sv' ! -name zfp_pkg.sv | sort; \
		echo $(ECO_SRC)/tb/zfp_ref_pkg.sv; echo $(ECO_SRC)/tb/zfp_bench_pkg.sv; echo $(ECO_SRC)/tb/zfp_tb.sv; } > $@

eco-checks: $(ECO_DESIGNS)/bench_files.f
	@failed=""; \
	$(MAKE) --no-print-directory -f flow/checks.mk own-checks BUILD=$(ECO_ASSEMBLY) FLAT_OUT=$(BUILD)/flat_eco \
		SIGNOFF_RUNS=$(ECO_RUNS) || failed="$$failed own-checks"; \
	for level in zfp_lane_eco zfp_coord_eco zfp_top_eco; do \
		$(MAKE) --no-print-directory scan-shift-$$level || failed="$$failed scan-shift-$$level"; \
	done; \
	SOURCES=$(abspath $(ECO_DESIGNS)/bench_files.f) sim/run_xcheck.sh || failed="$$failed xcheck"; \
	if [ -n "$$failed" ]; then echo "eco checks failed:$$failed"; exit 1; fi

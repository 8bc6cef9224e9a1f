# METAL-ONLY ECO
# A fix that rewires spares on a routed and filled database, in the metal
# layers alone: no cell is added, removed, moved or resized, and the fill
# stays. The start folder is only read, and the stage writes the final
# database, DEF, netlist and SPEF into a folder of its own.
#   make metal-eco METAL_CHANGE=eco/metal/FIX.tcl [METAL_START=folder] [METAL_OUT=folder] [METAL_BLOCK=zfp_lane]

METAL_BLOCK  ?= zfp_lane
METAL_START  ?= $(ECO_DIR)
METAL_OUT    ?= $(BUILD)/metal_eco
METAL_CHANGE ?=

.PHONY: metal-eco metal-trial

# $(call metal_eco_rules,block,start folder,change file,output folder)
define metal_eco_rules
$(4)/inputs.sha: FORCE
	@test -f $(2)/6_final.odb || { echo "metal ECO: no start database $(2)/6_final.odb"; exit 1; }
	@test -f $(3) || { echo "metal ECO: no change file $(3)"; exit 1; }
	$$(call content_stamp,$(2)/6_final.odb $(2)/scan_chains.txt $(2)/reports/spares.txt $(3) $(PNR_LIBS) \
		flow/lib/eco_edit.tcl flow/lib/metal_edit.tcl flow/lib/run_metal_eco.tcl flow/$(1)/setup.tcl $(PNR_HOOKS) \
		scripts/metal_layers.py,$(1))

$(4)/final.def: $(4)/inputs.sha
	mkdir -p $(4)/logs && BLOCK=$(1) BUILD_DIR=$(4) METAL_START=$(2)/6_final.odb METAL_CHANGE=$(3) \
		METAL_CHAINS=$(2)/scan_chains.txt METAL_SPARES=$(2)/reports/spares.txt PNR_HOOKS=$(PNR_HOOKS) $(PNR) -threads $(PNR_THREADS) -exit flow/lib/run_metal_eco.tcl \
		> $(4)/logs/metal_eco.log 2>&1 || { tail -20 $(4)/logs/metal_eco.log; exit 1; }
	python3 scripts/metal_layers.py $(4)/reports/metal_eco.rpt $(4)/final.def
	@cat $(4)/reports/metal_eco.rpt
endef

# A FIX
ifneq ($(METAL_CHANGE),)
$(eval $(call metal_eco_rules,$(METAL_BLOCK),$(METAL_START),$(METAL_CHANGE),$(METAL_OUT)))
metal-eco: $(METAL_OUT)/final.def
else
metal-eco:
	@echo "metal-eco: give the change file, as METAL_CHANGE=eco/metal/NAME.tcl"; exit 1
endif

# RELEASE 1.2: HALT ON ERROR
# The coordinator with spares takes the change in eco/metal/, and its folder
# holds the final database, DEF, netlist and SPEF as the other levels' do.
COORD_MECO_DIR ?= $(BUILD)/zfp_coord_meco
MECO_CHANGE    ?= eco/metal/halt_on_error.tcl

.PHONY: meco-layout
meco-layout: $(COORD_MECO_DIR)/final.def

ifneq ($(COORD_MECO_DIR),$(METAL_OUT))
$(eval $(call metal_eco_rules,zfp_coord,$(COORD_ECO_DIR),$(MECO_CHANGE),$(COORD_MECO_DIR)))
endif

# New paths at SS and FF: planned on the start database with the edit made
# in memory and wires estimated from the placement, then on the result with
# its extraction. scan_en is free, so that the splices count.
meco_paths_env = BLOCK=zfp_coord BUILD_DIR=$(COORD_MECO_DIR) METAL_CHANGE=$(MECO_CHANGE) SDC=constraints/zfp_coord.sdc \
	SDC_SCAN_FREE=1 PNR_HOOKS=$(PNR_HOOKS)
meco_paths_scripts = flow/lib/run_metal_paths.tcl flow/lib/metal_edit.tcl $(PNR_LIBS) flow/lib/eco_edit.tcl \
	flow/zfp_coord/setup.tcl constraints/zfp_coord.sdc $(PNR_HOOKS)

.PHONY: meco-paths
meco-paths: $(foreach stage,plan final,$(foreach corner,SS FF,$(COORD_MECO_DIR)/reports/metal_paths_$(stage)_$(corner).rpt))

$(COORD_MECO_DIR)/reports/metal_paths_plan_%.rpt: $(COORD_MECO_DIR)/inputs.sha $(meco_paths_scripts)
	mkdir -p $(COORD_MECO_DIR)/logs && $(meco_paths_env) CORNER=$* METAL_PLAN=1 METAL_DB=$(COORD_ECO_DIR)/6_final.odb \
		METAL_CHAINS=$(COORD_ECO_DIR)/scan_chains.txt $(PNR) -threads $(PNR_THREADS) -exit flow/lib/run_metal_paths.tcl \
		> $(COORD_MECO_DIR)/logs/metal_paths_plan_$*.log 2>&1 || { tail -20 $(COORD_MECO_DIR)/logs/metal_paths_plan_$*.log; exit 1; }

$(COORD_MECO_DIR)/reports/metal_paths_final_%.rpt: $(COORD_MECO_DIR)/final.def $(meco_paths_scripts)
	$(meco_paths_env) CORNER=$* METAL_PLAN=0 METAL_DB=$(COORD_MECO_DIR)/6_final.odb METAL_SPEF=$(COORD_MECO_DIR)/final.spef \
		$(PNR) -threads $(PNR_THREADS) -exit flow/lib/run_metal_paths.tcl \
		> $(COORD_MECO_DIR)/logs/metal_paths_final_$*.log 2>&1 || { tail -20 $(COORD_MECO_DIR)/logs/metal_paths_final_$*.log; exit 1; }

# TRIAL
# A spare buffer of the changed lane put into a two-pin net ahead of its
# load, which leaves the function as it is. The sign-off command then compares
# the result with the changed lane, and only the frozen check runs, with
# base_layers kept. The trial is a test of the stage and is never handed off.
METAL_TRIAL_DIR    := $(BUILD)/metal_trial
METAL_TRIAL_CHANGE := eco/metal/trial_spare_buffer.tcl

ifneq ($(METAL_TRIAL_DIR),$(METAL_OUT))
$(eval $(call metal_eco_rules,zfp_lane,$(ECO_DIR),$(METAL_TRIAL_CHANGE),$(METAL_TRIAL_DIR)))
endif

define metal_trial_config
include = ["signoff/zfp_lane_eco.limits.toml", "signoff/zfp_lane_budgets.toml"]
name = "zfp_lane_metal_trial"
design = "$(ECO_DESIGNS)/zfp_lane_eco.json"

[files]
synth = "$(ECO_DIR)/synth/zfp_lane.v"
def = "$(METAL_TRIAL_DIR)/final.def"

[frozen]
start = "$(ECO_DIR)/final.def"
keep = ["base_layers"]
reason = "metal-only trial on the changed lane: one spare buffer is wired into a net, so every cell, the fill among them, keeps its master and place"

[[mode]]
name = "func"
sdc = ["constraints/zfp_lane.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/zfp_lane.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan; the RTL declares the ports only"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macro_models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macro_models/fakeram7_128x64.sv"]
endef
export metal_trial_config

$(METAL_TRIAL_DIR)/frozen.toml: flow/metal_eco.mk
	@mkdir -p $(@D)
	@printf '%s\n' "$$metal_trial_config" > $@

# The run is partial by design, so its exit code says little: the frozen
# check's own status decides.
metal-trial: $(METAL_TRIAL_DIR)/final.def $(METAL_TRIAL_DIR)/frozen.toml
	signoff run $(METAL_TRIAL_DIR)/frozen.toml --only frozen --out $(METAL_TRIAL_DIR)/signoff
	@python3 -c "import json, sys; check = json.load(open(sys.argv[1]))['checks']['frozen']; \
		print('frozen', check['status'], {name: figure['value'] for name, figure in check['figures'].items()}); \
		sys.exit(check['status'] != 'pass')" $(METAL_TRIAL_DIR)/signoff/report.json

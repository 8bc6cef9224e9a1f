# PLACEMENT FLOW
# make -f flow/pnr.mk place-zfp_lane (floorplan-, scan-, place-, abstract- for every level)

include tools/tools.mk

ifndef PNR
$(error PNR is not set: tools/tools.mk names the place-and-route command)
endif

PNR_THREADS  ?= 8
PNR_HOOKS    ?= tools/pnr_hooks.tcl
IMAGE_TOOL   ?= openroad
PNR_PARTITIONS := zfp_lane zfp_coord
PNR_LEVELS     := $(PNR_PARTITIONS) zfp_top
PNR_LIBS       := flow/lib/platform.tcl flow/lib/common.tcl
PNR_LEF_DIR    := $(FLOW_HOME)/platforms/asap7/lef

netlist = $(or $(NETLIST_$(1)),build/$(1)/synth/$(1).v)
constraints = $(or $(SDC_$(1)),constraints/$(1).sdc)
pnr_env = BLOCK=$(1) BUILD_DIR=build/$(1) NETLIST=$(call netlist,$(1)) SDC=$(call constraints,$(1)) \
	PNR_HOOKS=$(PNR_HOOKS)
pnr_step = mkdir -p build/$(1)/logs && $(4) $(call pnr_env,$(1)) $(PNR) -threads $(PNR_THREADS) -exit \
	flow/lib/$(2).tcl > build/$(1)/logs/$(3).log 2>&1 || { tail -20 build/$(1)/logs/$(3).log; exit 1; }

.PHONY: $(foreach level,$(PNR_LEVELS),floorplan-$(level) scan-$(level) place-$(level) check-$(level)) \
	$(addprefix abstract-,$(PNR_PARTITIONS))
.SECONDEXPANSION:
.SECONDARY:
.DELETE_ON_ERROR:

$(addprefix floorplan-,$(PNR_LEVELS)): floorplan-%: build/%/1_floorplan.odb ;
$(addprefix scan-,$(PNR_LEVELS)): scan-%: build/%/2_scan.odb ;
$(addprefix place-,$(PNR_LEVELS)): place-%: build/%/3_place.def build/%/place.png check-% ;
$(addprefix abstract-,$(PNR_PARTITIONS)): abstract-%: build/%/abstract/FF.done ;


# STAGES
build/%/1_floorplan.odb: $$(call netlist,$$*) flow/%/setup.tcl flow/%/floorplan.tcl flow/lib/floorplan.tcl \
		flow/lib/run_floorplan.tcl $(PNR_LIBS) $$(if $$(filter zfp_top,$$*),$(foreach p,$(PNR_PARTITIONS),build/$(p)/abstract/FF.done))
	$(call pnr_step,$*,run_floorplan,1_floorplan)

build/%/2_scan.odb: build/%/1_floorplan.odb flow/lib/scan.tcl flow/lib/run_scan.tcl
	$(call pnr_step,$*,run_scan,2_scan)

build/%/3_place.def: build/%/2_scan.odb $$(call constraints,$$*) flow/lib/run_place.tcl
	$(call pnr_step,$*,run_place,3_place)

build/%/place.png: build/%/3_place.def flow/lib/save_image.tcl
	$(call pnr_env,$*) QT_QPA_PLATFORM=offscreen $(IMAGE_TOOL) -no_init -exit flow/lib/save_image.tcl \
		> build/$*/logs/image.log 2>&1 || { tail -20 build/$*/logs/image.log; exit 1; }

# Each corner's timing view comes from a session of its own.
build/%/abstract/SS.done: build/%/3_place.def flow/lib/run_abstract.tcl
	$(call pnr_step,$*,run_abstract,4_abstract_SS,CORNER=SS)
	touch $@

build/%/abstract/FF.done: build/%/abstract/SS.done
	$(call pnr_step,$*,run_abstract,4_abstract_FF,CORNER=FF)
	touch $@

$(addprefix check-,$(PNR_LEVELS)): check-%: build/%/3_place.def
	python3 scripts/check_floorplan.py --block $* --def build/$*/3_place.def --setup flow/$*/setup.tcl \
		--chains build/$*/scan_chains.txt $(foreach lef,$(wildcard $(PNR_LEF_DIR)/asap7sc7p5t_28_*_1x_220121a.lef) \
		$(PNR_LEF_DIR)/fakeregfile_64x64.lef $(PNR_LEF_DIR)/fakeram7_128x64.lef \
		$(if $(filter zfp_top,$*),$(foreach p,$(PNR_PARTITIONS),build/$(p)/abstract/$(p).lef)),--lef $(lef))

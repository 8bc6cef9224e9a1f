# PLACE AND ROUTE FLOW
# make -f flow/pnr.mk place-zfp_lane (floorplan-, scan-, place-, abstract-, cts-, grt-, route-, final-,
# views-, gds- for every level; views- and abstract- for the partitions only)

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
PNR_GDS_DIR    := $(FLOW_HOME)/platforms/asap7/gds
PNR_LYT        := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
PNR_VTS        := R L SL
GDS_TOOL       ?= klayout

netlist = $(or $(NETLIST_$(1)),build/$(1)/synth/$(1).v)
constraints = $(or $(SDC_$(1)),constraints/$(1).sdc)
pnr_env = BLOCK=$(1) BUILD_DIR=build/$(1) NETLIST=$(call netlist,$(1)) SDC=$(call constraints,$(1)) \
	PNR_HOOKS=$(PNR_HOOKS)
pnr_step = mkdir -p build/$(1)/logs && $(4) $(call pnr_env,$(1)) $(PNR) -threads $(PNR_THREADS) -exit \
	flow/lib/$(2).tcl > build/$(1)/logs/$(3).log 2>&1 || { tail -20 build/$(1)/logs/$(3).log; exit 1; }

.PHONY: $(foreach level,$(PNR_LEVELS),floorplan-$(level) scan-$(level) place-$(level) check-$(level) \
	cts-$(level) grt-$(level) route-$(level) final-$(level) gds-$(level)) \
	$(addprefix abstract-,$(PNR_PARTITIONS)) $(addprefix views-,$(PNR_PARTITIONS))
.SECONDEXPANSION:
.SECONDARY:
.DELETE_ON_ERROR:

$(addprefix floorplan-,$(PNR_LEVELS)): floorplan-%: build/%/1_floorplan.odb ;
$(addprefix scan-,$(PNR_LEVELS)): scan-%: build/%/2_scan.odb ;
$(addprefix place-,$(PNR_LEVELS)): place-%: build/%/3_place.def build/%/place.png check-% ;
$(addprefix abstract-,$(PNR_PARTITIONS)): abstract-%: build/%/abstract/FF.done ;
$(addprefix cts-,$(PNR_LEVELS)): cts-%: build/%/4_cts.odb ;
$(addprefix grt-,$(PNR_LEVELS)): grt-%: build/%/5_1_grt.odb ;
$(addprefix route-,$(PNR_LEVELS)): route-%: build/%/5_2_route.odb ;
$(addprefix final-,$(PNR_LEVELS)): final-%: build/%/final.def build/%/reports/6_slack_SS.rpt build/%/reports/6_slack_FF.rpt \
	build/%/route.png ;
$(addprefix views-,$(PNR_PARTITIONS)): views-%: build/%/views/FF.done ;
$(addprefix gds-,$(PNR_LEVELS)): gds-%: build/%/final.gds ;


# STAGES
build/%/1_floorplan.odb: $$(call netlist,$$*) flow/%/setup.tcl flow/%/floorplan.tcl flow/lib/floorplan.tcl \
		flow/lib/run_floorplan.tcl $(PNR_LIBS) $$(if $$(filter zfp_top,$$*),$(foreach p,$(PNR_PARTITIONS),build/$(p)/views/FF.done))
	$(call pnr_step,$*,run_floorplan,1_floorplan)

build/%/2_scan.odb: build/%/1_floorplan.odb flow/lib/scan.tcl flow/lib/run_scan.tcl
	$(call pnr_step,$*,run_scan,2_scan)

build/%/3_place.def: build/%/2_scan.odb $$(call constraints,$$*) $$(wildcard constraints/$$*_budgets.sdc) flow/lib/run_place.tcl
	$(call pnr_step,$*,run_place,3_place)

build/%/place.png: build/%/3_place.def flow/lib/save_image.tcl
	$(call pnr_env,$*) QT_QPA_PLATFORM=offscreen $(IMAGE_TOOL) -no_init -exit flow/lib/save_image.tcl \
		> build/$*/logs/image.log 2>&1 || { tail -20 build/$*/logs/image.log; exit 1; }

# Each corner's timing view comes from a session of its own.
build/%/abstract/SS.done: build/%/3_place.def flow/lib/run_abstract.tcl
	$(call pnr_step,$*,run_abstract,4_abstract_SS,CORNER=SS SDC_NO_DRIVER=1)
	touch $@

build/%/abstract/FF.done: build/%/abstract/SS.done
	$(call pnr_step,$*,run_abstract,4_abstract_FF,CORNER=FF SDC_NO_DRIVER=1)
	touch $@

# The layout after placement is timed with scan_en left free, so that hold is
# also repaired on the shift paths.
build/%/4_cts.odb: build/%/3_place.def flow/%/clock.tcl flow/lib/clock_tree.tcl flow/lib/run_cts.tcl \
		$$(if $$(filter zfp_top,$$*),$(foreach p,$(PNR_PARTITIONS),build/$(p)/views/FF.done))
	$(call pnr_step,$*,run_cts,4_cts,SDC_SCAN_FREE=1)

build/%/5_1_grt.odb: build/%/4_cts.odb flow/lib/run_grt.tcl
	$(call pnr_step,$*,run_grt,5_1_grt,SDC_SCAN_FREE=1)

build/%/5_2_route.odb: build/%/5_1_grt.odb flow/lib/run_route.tcl
	$(call pnr_step,$*,run_route,5_2_route,SDC_SCAN_FREE=1)

build/%/final.def: build/%/5_2_route.odb flow/lib/run_final.tcl
	$(call pnr_step,$*,run_final,6_final)

build/%/reports/6_slack_SS.rpt: build/%/final.def flow/lib/run_report.tcl
	$(call pnr_step,$*,run_report,6_report_SS,CORNER=SS)

build/%/reports/6_slack_FF.rpt: build/%/final.def flow/lib/run_report.tcl
	$(call pnr_step,$*,run_report,6_report_FF,CORNER=FF)

build/%/route.png: build/%/final.def flow/lib/save_image.tcl
	$(call pnr_env,$*) IMAGE_STAGE=final IMAGE_FILE=route.png QT_QPA_PLATFORM=offscreen $(IMAGE_TOOL) -no_init \
		-exit flow/lib/save_image.tcl > build/$*/logs/route_image.log 2>&1 || { tail -20 build/$*/logs/route_image.log; exit 1; }

# Each corner's view comes from a session of its own, one after the other.
build/%/views/SS.done: build/%/final.def flow/lib/run_views.tcl
	$(call pnr_step,$*,run_views,7_views_SS,CORNER=SS SDC_NO_DRIVER=1)
	touch $@

build/%/views/TT.done: build/%/views/SS.done
	$(call pnr_step,$*,run_views,7_views_TT,CORNER=TT SDC_NO_DRIVER=1)
	touch $@

build/%/views/FF.done: build/%/views/TT.done
	$(call pnr_step,$*,run_views,7_views_FF,CORNER=FF SDC_NO_DRIVER=1)
	touch $@

# The fake macros have no layout and stay empty cells. A partition's pins are
# also drawn as metal for the wires of the top.
gds_lefs = $(PNR_LEF_DIR)/asap7_tech_1x_201209.lef $(foreach vt,$(PNR_VTS),$(PNR_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(if $(filter zfp_top,$(1)),$(foreach p,$(PNR_PARTITIONS),build/$(p)/views/$(p).lef),\
	$(PNR_LEF_DIR)/fakeregfile_64x64.lef $(PNR_LEF_DIR)/fakeram7_128x64.lef)
gds_cells = $(foreach vt,$(PNR_VTS),$(PNR_GDS_DIR)/asap7sc7p5t_28_$(vt)_220121a.gds) \
	$(if $(filter zfp_top,$(1)),$(foreach p,$(PNR_PARTITIONS),build/$(p)/final.gds))

build/%/final.gds: build/%/final.def flow/lib/merge_gds.py $$(if $$(filter zfp_top,$$*),$(foreach p,$(PNR_PARTITIONS),build/$(p)/final.gds))
	$(GDS_TOOL) -zz -r flow/lib/merge_gds.py -rd design=$* -rd def_file=$< -rd out=$@ -rd tech=$(PNR_LYT) \
		-rd lefs='$(call gds_lefs,$*)' -rd gds='$(call gds_cells,$*)' -rd allow_empty='^fake' \
		-rd pin_metal=$(if $(filter zfp_top,$*),0,1) > build/$*/logs/gds.log 2>&1 || { tail -20 build/$*/logs/gds.log; exit 1; }

$(addprefix check-,$(PNR_LEVELS)): check-%: build/%/3_place.def
	python3 scripts/check_floorplan.py --block $* --def build/$*/3_place.def --setup flow/$*/setup.tcl \
		--chains build/$*/scan_chains.txt $(foreach lef,$(wildcard $(PNR_LEF_DIR)/asap7sc7p5t_28_*_1x_220121a.lef) \
		$(PNR_LEF_DIR)/fakeregfile_64x64.lef $(PNR_LEF_DIR)/fakeram7_128x64.lef \
		$(if $(filter zfp_top,$*),$(foreach p,$(PNR_PARTITIONS),build/$(p)/views/$(p).lef)),--lef $(lef))

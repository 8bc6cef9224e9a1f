# SETTINGS
BUILD         ?= build
SYNTH_THREADS ?= 4
SYNTH_BLOCKS  := zfp_lane zfp_coord zfp_top

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
ASAP7_LIB    := $(PLATFORM_DIR)/lib/NLDM
ASAP7_LEF    := $(PLATFORM_DIR)/lef

# Slow corner, RVT first so that registers stay RVT, macros last
asap7_ss = $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib \
	$(ASAP7_LIB)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz
SYNTH_MACRO_LIBS := $(ASAP7_LIB)/fakeregfile_64x64.lib $(ASAP7_LIB)/fakeram7_128x64.lib
SYNTH_LIBS := $(call asap7_ss,RVT) $(call asap7_ss,LVT) $(call asap7_ss,SLVT) $(SYNTH_MACRO_LIBS)
SYNTH_LEFS := $(ASAP7_LEF)/asap7_tech_1x_201209.lef \
	$(ASAP7_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
	$(ASAP7_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
	$(ASAP7_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(ASAP7_LEF)/fakeregfile_64x64.lef \
	$(ASAP7_LEF)/fakeram7_128x64.lef

# The platform's bars, DFFHQx4, which has no scan twin, and flops other
# than RVT
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* \
	DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL

# Setup margin on clk for synthesis alone, in ps: what the first placements
# lost to scan flops and wires against the synthesis estimate
SYNTH_SETUP_MARGIN := 100

# Each reset synchronizer is built as its own module, so that the test-mode
# bypass stays one gate that case analysis on test_mode can block.
SYNTH_KEEP_MODULES := zfp_reset_sync

# BLOCKS
SYNTH_FILES_zfp_lane  = $(RTL_COMMON) $(RTL_LANE)
SYNTH_FILES_zfp_coord = $(RTL_COMMON) $(RTL_COORD)
SYNTH_FILES_zfp_top   = $(RTL_FILES)
SYNTH_BOXES_zfp_top   = zfp_lane zfp_coord
SYNTH_CLOCKS          = clk ring_clk
SYNTH_RESETS          = rst_n=0 ring_rst_n=0

synth_dir = $(BUILD)/$(1)/synth

# CONTENT STAMPS
# A stamp is rewritten only when the hash of its inputs and settings changes,
# so a stage reruns on new content and not on new dates.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# SYNTHESIS
.PHONY: synth $(addprefix synth-,$(SYNTH_BLOCKS))
synth: $(addprefix synth-,$(SYNTH_BLOCKS))

define synth_rules
synth-$(1): $(BUILD)/$(1)/synth/$(1).v $(BUILD)/$(1)/synth/ref.v $(BUILD)/$(1)/synth/cells.txt
	@cat $(BUILD)/$(1)/synth/cells.txt
	@grep -h 'FLOW-040' $(BUILD)/$(1)/synth/synth.log || true

$(BUILD)/$(1)/synth/inputs.sha: FORCE
	$$(call content_stamp,$(SYNTH_FILES_$(1)) constraints/$(1).sdc $(wildcard constraints/$(1)_budgets.sdc) $(SYNTH_SCRIPT) tools/tools.mk \
		flow/synth.mk,$(SYNTH_BOXES_$(1)) $(SYNTH_LIBS) $(SYNTH_LEFS) $(SYNTH_DONT_USE) \
		$(SYNTH_KEEP_MODULES) $(SYNTH_THREADS) $(SYNTH_SETUP_MARGIN))

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/synth/inputs.sha
	@echo "synthesis of $(1)"
	@rm -rf $(BUILD)/$(1)/synth/stages
	@$$(call synth_run,$(1),$(BUILD)/$(1)/synth,constraints/$(1).sdc,$(SYNTH_FILES_$(1)),$(SYNTH_BOXES_$(1)))

$(BUILD)/$(1)/synth/ref.v: $(BUILD)/$(1)/synth/inputs.sha
	@echo "reference of $(1)"
	@$$(call synth_reference,$(1),$$@,$(SYNTH_FILES_$(1)),$(SYNTH_BOXES_$(1)),$(BUILD)/$(1)/synth/ref.log,)

$(BUILD)/$(1)/synth/ref_noscan.v: $(BUILD)/$(1)/synth/inputs.sha
	@echo "reference of $(1) without scan outputs"
	@$$(call synth_reference,$(1),$$@,$(SYNTH_FILES_$(1)),$(SYNTH_BOXES_$(1)),$(BUILD)/$(1)/synth/ref_noscan.log,scan_out)

$(BUILD)/$(1)/synth/cells.txt: $(BUILD)/$(1)/synth/$(1).v flow/cell_counts.py
	@python3 flow/cell_counts.py $$< $(1) > $$@
endef
$(foreach block,$(SYNTH_BLOCKS),$(eval $(call synth_rules,$(block))))

# EQUIVALENCE
# The synthesized netlist by default. For a netlist with stitched scan chains,
# give EQUIV_NETLIST_<block> and EQUIV_SCAN=1: scan_en is then held at 0 and
# the scan outputs are left out of both sides.
EQUIV_NETLIST_zfp_lane  ?= $(BUILD)/zfp_lane/synth/zfp_lane.v
EQUIV_NETLIST_zfp_coord ?= $(BUILD)/zfp_coord/synth/zfp_coord.v
EQUIV_SCAN ?= 0
EQUIV_REF  := $(if $(filter 1,$(EQUIV_SCAN)),ref_noscan.v,ref.v)
EQUIV_DIR  := equiv$(if $(filter 1,$(EQUIV_SCAN)),_scan)

.PHONY: equiv-zfp_lane equiv-zfp_coord
define equiv_rules
equiv-$(1): $(BUILD)/$(1)/synth/$(1).v $(BUILD)/$(1)/synth/$(EQUIV_REF)
	@echo "equivalence of $$(EQUIV_NETLIST_$(1)) with the RTL of $(1)"
	@$$(call equiv_run,$(1),$(BUILD)/$(1)/$(EQUIV_DIR),$$(EQUIV_NETLIST_$(1)),$(BUILD)/$(1)/synth/$(EQUIV_REF),$(BUILD)/$(1)/synth/stages,$(SYNTH_CLOCKS),$(SYNTH_RESETS),$(if $(filter 1,$(EQUIV_SCAN)),scan_en=0),$(if $(filter 1,$(EQUIV_SCAN)),scan_out))
endef
$(foreach block,zfp_lane zfp_coord,$(eval $(call equiv_rules,$(block))))

.PRECIOUS: $(foreach block,$(SYNTH_BLOCKS),$(addprefix $(BUILD)/$(block)/synth/,inputs.sha $(block).v ref.v ref_noscan.v cells.txt))

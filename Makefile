include tools/tools.mk
include flow/rtl_files.mk
include flow/synth.mk
include flow/pnr.mk
include flow/scan_shift.mk
include flow/checks.mk
include flow/eco.mk
include flow/eco_assembly.mk
include flow/spares.mk
include flow/spare_pictures.mk
include flow/metal_eco.mk
include flow/meco.mk
include flow/handoff.mk
include flow/lp.mk
include flow/compact.mk
include flow/fast.mk

BLOCKS := zfp_lane zfp_coord zfp_top

.DEFAULT_GOAL := place
shift_targets := $(addprefix shift-,$(BLOCKS))
.PHONY: $(shift_targets) layout signoff place bench slot xcheck test-model vectors early check-floorplan ci \
	$(addprefix early-,$(BLOCKS)) $(addprefix signoff-,$(BLOCKS))

# LAYOUT
# The top is placed with the partitions' abstracts, so they come first.
place: place-zfp_lane place-zfp_coord abstract-zfp_lane abstract-zfp_coord place-zfp_top

check-floorplan: $(addprefix check-,$(BLOCKS))

# Placed timing in shift mode, before the clock tree
$(addprefix shift-,$(BLOCKS)): shift-%: build/%/3_place.def flow/lib/run_mode_report.tcl
	$(call pnr_step,$*,run_mode_report,3_shift,SIGNOFF_MODE=shift)
	@grep SLACK build/$*/reports/3_slack_shift.rpt

# SIMULATION
bench:
	sim/run_bench.sh

slot:
	sim/run_slot.sh

xcheck:
	sim/run_xcheck.sh

# REFERENCE MODEL
test-model:
	python3 -m pytest -q tests

vectors:
	python3 model/make_vectors.py

# SIGN-OFF
# Early checks read the placed DEF of the partitions and the top.
$(addprefix early-,$(BLOCKS)): early-%: build/%/3_place.def
	signoff run signoff/$*.toml --early build/$*/3_place.def

early: $(addprefix early-,$(BLOCKS))

# The top's supply feed points follow its M9 straps, so they are generated
# from the routed DEF and committed with the configuration.
signoff/zfp_top_bumps.toml: build/zfp_top/final.def scripts/bump_sources.py
	python3 scripts/bump_sources.py $< --out $@

$(addprefix signoff-,$(BLOCKS)): signoff-%:
	signoff run signoff/$*.toml

# SIGNOFF_FLAGS=--record writes the runs' figures to runs/signoff.csv, for a
# new configuration or after an intended change of its figures.
SIGNOFF_FLAGS ?=

# Every level from the netlists to GDS and the lane's ECO, then the sign-off
# command at each level, frozen, changed, after the metal-only change of
# release 1.2, at the low-power levels of release 1.3, at release 1.4's
# compact top and at release 1.5's speed grade, and the project's own checks
# on the six assemblies. A failing level does not stop the others. The
# sign-off command exits 0 for an OPEN verdict, so the target reads every
# configuration's verdict from its report and fails at the end unless each
# one is PASS and every own check passed.
layout: place final-zfp_lane final-zfp_coord views-zfp_lane views-zfp_coord gds-zfp_lane gds-zfp_coord \
	final-zfp_top gds-zfp_top

signoff: layout signoff/zfp_top_bumps.toml
	@failed=""; \
	$(MAKE) eco-assembly || failed="$$failed eco"; \
	for block in $(BLOCKS); do signoff run signoff/$$block.toml $(SIGNOFF_FLAGS) || failed="$$failed $$block"; done; \
	$(MAKE) own-checks scan-shift-frozen xcheck slot || failed="$$failed own-checks"; \
	$(MAKE) eco-signoff || failed="$$failed eco-signoff"; \
	$(MAKE) meco-signoff || failed="$$failed meco-signoff"; \
	$(MAKE) lp-signoff || failed="$$failed lp-signoff"; \
	$(MAKE) compact-signoff || failed="$$failed compact-signoff"; \
	$(MAKE) fast-signoff || failed="$$failed fast-signoff"; \
	python3 scripts/signoff_verdict.py $(BLOCKS) zfp_lane_eco zfp_coord_eco zfp_top_eco zfp_coord_meco zfp_top_meco \
		$(LP_LEVELS) zfp_top_compact $(FAST_LEVELS) || failed="$$failed verdicts"; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

ci:
	bash .ci/run

# CHECKSUMS
# The layout outputs of every level of releases 1.0 to 1.4, and the
# partitions' views, which no later release may change: make
# level-checksums > FILE, then diff two such files.
CHECKSUM_LEVELS := zfp_lane zfp_coord zfp_top zfp_lane_eco zfp_coord_eco zfp_top_eco zfp_coord_meco zfp_top_meco \
	zfp_lane_lp zfp_coord_lp zfp_top_lp zfp_top_compact
CHECKSUM_FILES  := final.def final.v final.spef scan_chains.txt reports/spares.txt

.PHONY: level-checksums
level-checksums:
	@for level in $(CHECKSUM_LEVELS); do \
		for file in $(CHECKSUM_FILES); do \
			test -e $(BUILD)/$$level/$$file && (cd $(BUILD) && sha256sum $$level/$$file); \
		done; \
		case $$level in zfp_top*) continue;; esac; \
		for file in $$(cd $(BUILD) && ls $$level/views/*.lib $$level/views/*.lef 2>/dev/null); do \
			(cd $(BUILD) && sha256sum $$file); \
		done; \
	done

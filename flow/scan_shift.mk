# SCAN SHIFT
# Shifts a pattern through both chains of each level's last netlist (the
# routed one where it exists, else the placed one) and compares every macro
# word with what was loaded before the shift. SCAN_SHIFT_ARGS=--exit also ends
# the shift with the reset sequence of a scan dump and compares every word again.
# Each level first counts its flops on no chain against the kit's exceptions
# and the spare list in reports/spares.txt beside the netlist.
SCAN_SHIFT_LEVELS := zfp_lane zfp_coord zfp_top
SCAN_SHIFT_ECO_LEVELS := $(addsuffix _eco,$(SCAN_SHIFT_LEVELS))
SCAN_SHIFT_ARGS ?=
SCAN_SHIFT_WORK ?= build/scan
SCAN_SHIFT_ECO_BUILD ?= $(or $(ECO_ASSEMBLY),build/eco_assembly)
SCAN_SHIFT_MECO_LEVELS := zfp_coord_meco zfp_top_meco
SCAN_SHIFT_MECO_BUILD ?= $(or $(MECO_ASSEMBLY),build/meco_assembly)

.PHONY: scan-shift scan-shift-frozen scan-shift-eco scan-shift-meco \
	$(addprefix scan-shift-,$(SCAN_SHIFT_LEVELS) $(SCAN_SHIFT_ECO_LEVELS) $(SCAN_SHIFT_MECO_LEVELS))

scan-shift: scan-shift-frozen scan-shift-eco scan-shift-meco scan-shift-lp

# FROZEN LEVELS
scan-shift-frozen: $(addprefix scan-shift-,$(SCAN_SHIFT_LEVELS))

$(addprefix scan-shift-,$(SCAN_SHIFT_LEVELS)): scan-shift-%:
	python3 scripts/scan_shift.py $* --netlist $(firstword $(wildcard build/$*/final.v) build/$*/3_place.v) \
		--work $(SCAN_SHIFT_WORK)/$* $(SCAN_SHIFT_ARGS)

# HAND-OFF SET
# Each level is read through the assembly folder, so the top takes the
# partitions' netlists and chains of the hand-off set. The lanes hold their
# stores through the exit from shift, so these runs always end with it.
scan-shift-eco: $(addprefix scan-shift-,$(SCAN_SHIFT_ECO_LEVELS))

$(addprefix scan-shift-,$(SCAN_SHIFT_ECO_LEVELS)): scan-shift-%_eco:
	python3 scripts/scan_shift.py $* --build $(SCAN_SHIFT_ECO_BUILD) --netlist $(SCAN_SHIFT_ECO_BUILD)/$*/final.v \
		--exit --work $(SCAN_SHIFT_WORK)/$*_eco $(SCAN_SHIFT_ARGS)

# RELEASE 1.2
# The coordinator after the metal-only change, and the top read through the
# release 1.2 assembly, so that its coordinator segments are the changed
# coordinator's chains.
scan-shift-meco: $(addprefix scan-shift-,$(SCAN_SHIFT_MECO_LEVELS))

$(addprefix scan-shift-,$(SCAN_SHIFT_MECO_LEVELS)): scan-shift-%_meco:
	python3 scripts/scan_shift.py $* --build $(SCAN_SHIFT_MECO_BUILD) --netlist $(SCAN_SHIFT_MECO_BUILD)/$*/final.v \
		--exit --work $(SCAN_SHIFT_WORK)/$*_meco $(SCAN_SHIFT_ARGS)

# RELEASE 1.3
# The low-power partitions and the top read through the release 1.3 assembly
SCAN_SHIFT_LP_LEVELS := zfp_lane_lp zfp_coord_lp zfp_top_lp
SCAN_SHIFT_LP_BUILD ?= $(or $(LP_ASSEMBLY),build/lp_assembly)

.PHONY: scan-shift-lp $(addprefix scan-shift-,$(SCAN_SHIFT_LP_LEVELS))
scan-shift-lp: $(addprefix scan-shift-,$(SCAN_SHIFT_LP_LEVELS))

$(addprefix scan-shift-,$(SCAN_SHIFT_LP_LEVELS)): scan-shift-%_lp:
	python3 scripts/scan_shift.py $* --build $(SCAN_SHIFT_LP_BUILD) --netlist $(SCAN_SHIFT_LP_BUILD)/$*/final.v \
		--exit --work $(SCAN_SHIFT_WORK)/$*_lp $(SCAN_SHIFT_ARGS)

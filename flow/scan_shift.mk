# SCAN SHIFT
# Shifts a pattern through both chains of each level's last netlist (the
# routed one where it exists, else the placed one) and compares every macro
# word with what was loaded before the shift. SCAN_SHIFT_ARGS=--exit also ends
# the shift with the reset sequence of a scan dump and compares every word again.
SCAN_SHIFT_LEVELS := zfp_lane zfp_coord zfp_top
SCAN_SHIFT_ARGS ?=

.PHONY: scan-shift $(addprefix scan-shift-,$(SCAN_SHIFT_LEVELS))

scan-shift: $(addprefix scan-shift-,$(SCAN_SHIFT_LEVELS))

$(addprefix scan-shift-,$(SCAN_SHIFT_LEVELS)): scan-shift-%:
	python3 scripts/scan_shift.py $* --netlist $(firstword $(wildcard build/$*/final.v) build/$*/3_place.v) $(SCAN_SHIFT_ARGS)

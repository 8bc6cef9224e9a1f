# OWN SIGN-OFF CHECKS
# make -f flow/checks.mk own-checks BUILD=build (check-slvt, check-channels, clock-figures,
# neighbor-ports, flat-timing, ir-sum)

ifndef PNR
include tools/tools.mk
endif

BUILD         ?= build
FLAT_OUT      ?= build/flat
SIGNOFF_RUNS  ?= build/signoff
CHECK_THREADS ?= 8
FLAT_TIMING_ARGS ?=
# Folder of the partitions' committed budgets
FLAT_COMMITTED ?= constraints
CLOCK_FIGURES_ARGS ?=
# The timer for the flat sessions reads OpenROAD's Tcl, as the router does.
CHECK_TIMER   ?= $(PNR)

.PHONY: own-checks check-slvt check-channels clock-figures neighbor-ports flat-timing ir-sum budgets

# Every check runs, and the target fails if any of them did.
own-checks:
	@failed=; \
	for check in check-slvt check-channels clock-figures neighbor-ports flat-timing ir-sum; do \
		$(MAKE) --no-print-directory -f flow/checks.mk $$check BUILD=$(BUILD) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi

check-slvt:
	python3 scripts/check_slvt.py $(BUILD)

check-channels:
	python3 scripts/check_channels.py $(BUILD)

clock-figures:
	python3 scripts/clock_figures.py $(BUILD) --out $(FLAT_OUT) --timer '$(CHECK_TIMER)' --threads $(CHECK_THREADS) \
		$(CLOCK_FIGURES_ARGS)

# Reads the clock figures' arrivals, so it runs after them
neighbor-ports:
	python3 scripts/neighbor_ports.py $(BUILD) --out $(FLAT_OUT) --timer '$(CHECK_TIMER)' --threads $(CHECK_THREADS)

# Budgets are judged against the committed ones, as make budgets would
# write them. FLAT_TIMING_ARGS=--hold-committed fails a budget that the
# layout no longer holds.
flat-timing:
	python3 scripts/flat_timing.py $(BUILD) --out $(FLAT_OUT) --timer '$(CHECK_TIMER)' --threads $(CHECK_THREADS) \
		--committed $(FLAT_COMMITTED) $(FLAT_TIMING_ARGS)

# Writes the partitions' port budgets from the last flat timing into
# constraints/ and signoff/, to be committed; BUDGET_SOURCE names the run.
# Budgets already committed stay where the flat paths still hold them.
BUDGET_SOURCE ?= the last build
budgets:
	python3 scripts/flat_timing.py --reuse --out $(FLAT_OUT) --budgets-sdc constraints --budgets-toml signoff \
		--committed constraints --source '$(BUDGET_SOURCE)'

ir-sum:
	python3 scripts/ir_sum.py $(SIGNOFF_RUNS)

# TOOLS
PNR          ?= laypnr
SIM          ?= poppy
SYNTH        ?= gatesyn
SYNTH_SCRIPT ?= tools/synth.tcl
EQCHECK      ?= eqcheck
EQCHECK_WALL ?= 3600
EQCHECK_GOLDEN_X ?= free
EQUIV_SCRIPT := tools/eqcheck.sh

# SYNTHESIS
# $(call synth_run,top,out,sdc,files,black boxes)
synth_run = SYNTH_TOP='$(1)' SYNTH_OUT='$(2)' SYNTH_SDC='$(3)' SYNTH_FILES='$(4)' \
	SYNTH_BLACKBOXES='$(5)' SYNTH_KEEP_MODULES='$(SYNTH_KEEP_MODULES)' \
	SYNTH_LIBS='$(SYNTH_LIBS)' SYNTH_LEFS='$(SYNTH_LEFS)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	SYNTH_THREADS='$(SYNTH_THREADS)' SYNTH_SETUP_MARGIN='$(SYNTH_SETUP_MARGIN)' $(SYNTH) $(SYNTH_SCRIPT) > $(2)/synth.log 2>&1 \
	|| { tail -20 $(2)/synth.log; exit 1; }

# Reference of the RTL for the equivalence check, without the ports listed in
# $(6)
# $(call synth_reference,top,out file,files,black boxes,log,removed ports)
synth_reference = $(SYNTH) ref --top $(1) $(addprefix --lib ,$(SYNTH_LIBS)) \
	$(addprefix --blackbox ,$(4)) $(addprefix --remove-port ,$(6)) \
	--findings $(2).findings -o $(2) $(3) > $(5) 2>&1 || { tail -20 $(5); exit 1; }

# EQUIVALENCE
# $(call equiv_run,top,work folder,netlist,reference,stages,clocks,resets,held inputs,removed ports)
equiv_run = EQCHECK='$(EQCHECK)' EQCHECK_WALL='$(EQCHECK_WALL)' EQCHECK_GOLDEN_X='$(EQCHECK_GOLDEN_X)' EQCHECK_LIBS='$(SYNTH_LIBS)' \
	EQCHECK_THREADS='$(SYNTH_THREADS)' $(EQUIV_SCRIPT) '$(1)' '$(2)' '$(3)' '$(4)' '$(5)' \
	'$(6)' '$(7)' '$(8)' '$(9)'

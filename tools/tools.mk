# Tool commands for the Makefile

THREADS ?= 8

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
EQUIV_TOOL := eqcheck
SIM_TOOL := poppy

# synthesis: $(call run_synth,LOG)
run_synth = $(SYNTH_TOOL) tools/synth.tcl > $(1) 2>&1

# layout stage: $(call run_layout,SCRIPT,LOG)
run_layout = $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit -log $(2) $(1) > /dev/null 2>&1

# reference for the equivalence check: $(call write_reference,OUT,FILES)
write_reference = $(SYNTH_TOOL) ref --top $(TOP) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) \
	--remove-port scan_out -o $(1) $(2)

# equivalence: $(call run_equiv,FOLDER,JOB,LOG), run inside FOLDER
run_equiv = cd $(1) && $(EQUIV_TOOL) --config $(2) > $(3) 2>&1

# Simulator command lines of the lockstep check

# Two threads a run, in build and simulation alike, so that four runs side by
# side take eight.
LOCKSTEP_SIM_THREADS := 2

# parse check: $(call lockstep_lint,TOP), with the files appended by the caller
lockstep_lint = $(SIM_TOOL) sim --lint-only --build-threads $(LOCKSTEP_SIM_THREADS) -nospecify -DFUNCTIONAL -DUNIT_DELAY= \
	--top $(1) -v $(CELL_MODELS)/primitives.v -v $(CELL_MODELS)/sky130_fd_sc_hd.v $(SIM_MODELS)

# $(call run_lockstep_sim,TOP,FILES,INCLUDE,PLUSARGS,LOG)
# The kit's functional cell models run without delays (CELL_MODELS from
# checks.mk), and the simulator exits non-zero on $error.
run_lockstep_sim = $(SIM_TOOL) sim --threads $(LOCKSTEP_SIM_THREADS) --build-threads $(LOCKSTEP_SIM_THREADS) --seed 1 \
	-nospecify -DFUNCTIONAL -DUNIT_DELAY= --timescale $(LOCKSTEP_TIMESCALE) --top $(1) $(addprefix -I ,$(3)) \
	-v $(CELL_MODELS)/primitives.v -v $(CELL_MODELS)/sky130_fd_sc_hd.v $(2) $(4) > $(5) 2>&1

# the simulator's error lines in a log: $(call lockstep_errors,LOG)
lockstep_errors = grep -h "^ERROR: " $(1)

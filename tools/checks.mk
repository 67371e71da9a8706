# Simulator and layout tool command lines of the project's own checks

CHECK_THREADS := 2
CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# four-state simulation: $(call run_check_sim,TOP,FILES,PLUSARGS_FILE,LOG)
# The kit's functional cell models run without delays, and the simulator exits
# non-zero on $error.
run_check_sim = $(SIM_TOOL) sim --threads $(CHECK_THREADS) --seed 1 -nospecify -DFUNCTIONAL -DUNIT_DELAY= \
	--top $(1) -v $(CELL_MODELS)/primitives.v -v $(CELL_MODELS)/sky130_fd_sc_hd.v $(2) \
	$(if $(3),-f $(3)) > $(4) 2>&1

# the same with the bench's BENCH_LANES, which the shipped 42 leaves undefined:
# $(call run_check_sim_lanes,TOP,LANES,FILES,PLUSARGS_FILE,LOG), LANES a shell word
run_check_sim_lanes = $(SIM_TOOL) sim --threads $(CHECK_THREADS) --seed 1 -nospecify -DFUNCTIONAL -DUNIT_DELAY= \
	--top $(1) $$([ "$(2)" = 42 ] || echo -DBENCH_LANES=$(2)) -v $(CELL_MODELS)/primitives.v -v $(CELL_MODELS)/sky130_fd_sc_hd.v $(3) \
	$(if $(4),-f $(4)) > $(5) 2>&1

# layout script: $(call run_check_layout,SCRIPT,LOG)
run_check_layout = $(LAYOUT_TOOL) -threads $(CHECK_THREADS) -no_splash -exit -log $(2) $(1) > /dev/null 2>&1

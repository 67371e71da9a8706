# Simulator command line of the lane testbench

# One thread a run, so that the four runs of bench-lanes take four together.
LANES_SIM_THREADS := 1

# $(call run_lanes_sim,LANES,FILES,PLUSARGS,LOG)
# The kit's functional cell models run without delays (CELL_MODELS from
# checks.mk), and the simulator exits non-zero on $error.
run_lanes_sim = $(SIM_TOOL) sim --threads $(LANES_SIM_THREADS) --seed 1 -nospecify -DFUNCTIONAL -DUNIT_DELAY= \
	--top lanes_tb -G LANES=$(1) -v $(CELL_MODELS)/primitives.v -v $(CELL_MODELS)/sky130_fd_sc_hd.v \
	$(2) $(3) > $(4) 2>&1

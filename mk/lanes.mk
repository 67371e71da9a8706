# Antenna search at other lane counts

include tools/lanes.mk

LANES_RUNS ?= 21 40
LANES_NAMES := toggle dwell
LANES_CASES := tests/cases/lanes
LANES_OUT := build/lanes
LANES_JOBS ?= 4
LANES_FILES = $(SIM_MODELS) $(RTL) tb/axi_lite_master.sv tb/sample_source.sv tb/lanes_tb.sv

# The dwell runs take about two minutes. A simulator that stops making
# progress is ended well after that and counts as a failure.
LANES_TIME_LIMIT := 900

LANES_LOGS = $(foreach lanes,$(LANES_RUNS),$(foreach run,$(LANES_NAMES),$(LANES_OUT)/$(run)_$(lanes).log))

.PHONY: bench-lanes bench-lanes-catches lanes-cases

# $(call lanes_run,RUN,LANES,CASES,PLUSARGS,LOG)
# The exit status goes on the log's last line, so that a crash or a
# time-out shows there.
lanes_run = timeout $(LANES_TIME_LIMIT) $(call run_lanes_sim,$(2),$(LANES_FILES),+run=$(1) +cases=$(3) $(4),$(5)); \
	echo "exit $$?" >> $(5)

# Each run passes with BENCH PASS and a clean exit.
bench-lanes:
	@rm -rf $(LANES_OUT) && mkdir -p $(LANES_OUT)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(LANES_JOBS) $(LANES_LOGS); \
	status=0; passed=0; \
	for log in $(LANES_LOGS); do \
		grep -h "^RUN .* checks\|^FIGURE\|^CHECK .*FAIL" $$log; \
		if grep -q "^BENCH PASS" $$log && tail -n 1 $$log | grep -qx "exit 0"; then \
			passed=$$((passed + 1)); \
		else \
			echo "$$log: no pass, $$(tail -n 1 $$log)"; status=1; \
		fi; \
	done; \
	echo "bench-lanes: $$passed of $(words $(LANES_LOGS)) runs passed in $$(($$(date +%s) - start)) s"; \
	exit $$status

$(LANES_OUT)/%.log: FORCE
	@$(call lanes_run,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(LANES_CASES),,$@)

# Every check must fail on a copy of the cases with a fault in it.
LANES_FAULTS := missing lanes threshold engine antenna metric position count due nomatch early unknown cycles \
	watchdog dwell
LANES_FAULT_OUT := build/lanes_faults

bench-lanes-catches:
	@rm -rf $(LANES_FAULT_OUT)
	@for fault in $(LANES_FAULTS); do \
		python3 tests/cases/corrupt_lanes.py $$fault $(LANES_CASES) $(LANES_FAULT_OUT)/$$fault || exit 1; \
	done
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(LANES_JOBS) $(foreach fault,$(LANES_FAULTS),$(LANES_FAULT_OUT)/$(fault).log)
	@status=0; \
	for fault in $(LANES_FAULTS); do \
		log=$(LANES_FAULT_OUT)/$$fault.log; missed=; \
		for name in $$(cat $(LANES_FAULT_OUT)/$$fault/must_fail); do \
			grep -q "^CHECK $$name: FAIL" $$log || missed="$$missed $$name"; \
		done; \
		grep -q "^BENCH FAIL" $$log || missed="$$missed verdict"; \
		failed=$$(grep -c "^CHECK .*: FAIL" $$log); \
		if [ -z "$$missed" ]; then echo "$$fault: caught, $$failed checks failed"; \
		else echo "$$fault: NOT caught by$$missed"; status=1; fi; \
	done; \
	exit $$status

$(LANES_FAULT_OUT)/%.log: FORCE
	@read run lanes plusargs < $(LANES_FAULT_OUT)/$*/run; \
		$(call lanes_run,$$run,$$lanes,$(LANES_FAULT_OUT)/$*/cases,$$plusargs,$@)

# The cases come from the model's generator.
lanes-cases:
	python3 -m model.gen_lanes --out $(LANES_CASES)

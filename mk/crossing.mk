# Crossing and reset testbench

CROSSING := build/crossing
CROSSING_BENCH := tb/sample_source.sv tests/benches/crossing_tb.sv
CROSSING_RUNS := core_reset_pulse freq_strobes response_hold
CROSSING_RTL ?= $(RTL)
CROSSING_OUT ?= $(CROSSING)/bench

# Release 1.1, whose RTL must fail the first two runs, is release 1.3's RTL
# (mk/lead.mk) with the fix of release 1.2 taken out again. The copy differs
# from release 1.1 (commit 19033b5) only in corr_array's unused search_en
# input, which is gone from the module and its instance.
CROSSING_FIX ?= eco/axi_core.patch
CROSSING_RELEASE_OUT := $(CROSSING)/release
CROSSING_RELEASE_RTL = $(RTL:%=$(CROSSING_RELEASE_OUT)/src/%)

# Each run takes a few seconds. A simulator that stops making progress is
# ended well after that and counts as a failure.
CROSSING_TIME_LIMIT := 300

.PHONY: bench-crossing bench-crossing-fails

# $(call crossing_run,RTL_FILES,FOLDER,RUN)
# The exit status goes on the log's last line, so that a crash or a time-out
# shows there.
crossing_run = mkdir -p $(2) && echo +test=$(3) > $(2)/$(3).f; \
	timeout $(CROSSING_TIME_LIMIT) $(call run_check_sim,crossing_tb,$(SIM_MODELS) $(1) $(CROSSING_BENCH),$(2)/$(3).f,$(2)/$(3).log); \
	echo "exit $$?" >> $(2)/$(3).log

# A run passes with BENCH PASS as its only verdict and a clean exit.
bench-crossing: $(CROSSING_RTL) $(CROSSING_BENCH)
	@rm -rf $(CROSSING_OUT)
	@status=0; \
	for run in $(CROSSING_RUNS); do \
		$(call crossing_run,$(CROSSING_RTL),$(CROSSING_OUT),$$run); \
		log=$(CROSSING_OUT)/$$run.log; \
		grep -h "^CHECK .*: FAIL" $$log | head -n 8; \
		if grep -qx "BENCH PASS" $$log && ! grep -q "^BENCH FAIL" $$log && tail -n 1 $$log | grep -qx "exit 0"; then \
			result=pass; \
		else \
			result=FAIL; status=1; \
		fi; \
		echo "bench-crossing $$run: $$result, $$(grep -h "^RUN .* checks" $$log || echo no summary), $$(tail -n 1 $$log)"; \
	done; \
	exit $$status

# Release 1.1 must fail core_reset_pulse on a read that hangs and
# freq_strobes on a partial write accepted at the update's edge, each with a
# verdict of its own and not a crash or a time-out, after the calibration
# checks of its run have passed. response_hold passes on it.
bench-crossing-fails: $(RTL) $(RELEASE15_FIX) $(LEAD_FIX) $(CROSSING_FIX) $(CROSSING_BENCH)
	@rm -rf $(CROSSING_RELEASE_OUT)
	@$(call release13_rtl,$(CROSSING_RELEASE_OUT)/src)
	patch -R -p1 --fuzz=0 --no-backup-if-mismatch -d $(CROSSING_RELEASE_OUT)/src < $(CROSSING_FIX)
	@status=0; \
	for run in $(CROSSING_RUNS); do \
		$(call crossing_run,$(CROSSING_RELEASE_RTL),$(CROSSING_RELEASE_OUT),$$run); \
	done; \
	for run in $(CROSSING_RUNS); do \
		log=$(CROSSING_RELEASE_OUT)/$$run.log; \
		missing=; \
		tail -n 1 $$log | grep -qx "exit 0" || missing="$$missing clean-exit"; \
		grep -q "^CHECK \(watchdog\|test_name\)" $$log && missing="$$missing no-watchdog"; \
		case $$run in \
		core_reset_pulse) \
			grep -qx "BENCH FAIL" $$log || missing="$$missing verdict"; \
			grep -q "^CHECK softbit_fill: PASS" $$log || missing="$$missing softbit_fill"; \
			grep -q "^CHECK softbit_word: PASS" $$log || missing="$$missing softbit_word"; \
			grep -q "^CHECK pulse_.*_read: FAIL" $$log || missing="$$missing pulse_read"; \
			grep -h "^CHECK pulse_.*: FAIL" $$log | head -n 6;; \
		freq_strobes) \
			grep -qx "BENCH FAIL" $$log || missing="$$missing verdict"; \
			for name in freq_parity0_peak freq_parity0_steered freq_parity0_update_edge freq_parity1_peak \
				freq_parity1_steered freq_parity1_update_edge freq_parities; do \
				grep -q "^CHECK $$name: PASS" $$log || missing="$$missing $$name"; \
			done; \
			grep -q "^CHECK freq_parity[01]_0\(001\|011\|111\)_at.*: FAIL" $$log || missing="$$missing partial_write"; \
			grep -q "^CHECK freq_same_cycle_parities: FAIL" $$log || missing="$$missing freq_same_cycle_parities"; \
			grep -h "^CHECK freq_.*: FAIL" $$log | head -n 6;; \
		*) \
			grep -qx "BENCH PASS" $$log && ! grep -q "^BENCH FAIL" $$log || missing="$$missing pass";; \
		esac; \
		if [ -n "$$missing" ]; then \
			status=1; echo "bench-crossing-fails $$run: NOT as expected on release 1.1, missing$$missing"; \
		else \
			echo "bench-crossing-fails $$run: as expected on release 1.1, $$(grep -h "^RUN .* checks" $$log)"; \
		fi; \
	done; \
	exit $$status

# Phase of the SRAM macro clocks

CLOCK_PHASE := $(CHECKS)/clock_phase
CLOCK_PHASE_FAULT := $(CHECKS)/clock_phase_fault
CLOCK_PHASE_BENCH := tb/axi_lite_master.sv tb/sample_source.sv tests/xcheck/clock_phase_check.sv \
	tests/benches/clock_phase_tb.sv
CLOCK_PHASE_RTL ?= $(RTL)

# The run takes about 10 s with its build.
CLOCK_PHASE_TIME_LIMIT := 300

.PHONY: clock-phase clock-phase-fault

# $(call clock_phase_run,FILES,FOLDER)
# The exit status goes on the log's last line, so that a crash or a time-out
# shows there.
clock_phase_run = mkdir -p $(2) && echo +test=ssb > $(2)/ssb.f; \
	timeout $(CLOCK_PHASE_TIME_LIMIT) $(call run_check_sim,clock_phase_tb,$(SIM_MODELS) $(1) $(CLOCK_PHASE_BENCH),$(2)/ssb.f,$(2)/ssb.log); \
	echo "exit $$?" >> $(2)/ssb.log

# $(call clock_phase_lines,FOLDER)
clock_phase_lines = grep -h "^clock-phase\|^CHECK .*: FAIL\|^RUN .* checks" $(1)/ssb.log; \
	grep -h "clock-phase: .* macro clock rose at" $(1)/ssb.log | head -n 4; \
	echo "$$(grep -h "^BENCH \(PASS\|FAIL\)" $(1)/ssb.log || echo no verdict), $$(tail -n 1 $(1)/ssb.log)"

clock-phase: $(CLOCK_PHASE_RTL) $(CLOCK_PHASE_BENCH)
	@rm -rf $(CLOCK_PHASE)
	@$(call clock_phase_run,$(CLOCK_PHASE_RTL),$(CLOCK_PHASE))
	@$(call clock_phase_lines,$(CLOCK_PHASE))
	@log=$(CLOCK_PHASE)/ssb.log; \
	grep -qx "BENCH PASS" $$log && ! grep -q "^BENCH FAIL" $$log && tail -n 1 $$log | grep -qx "exit 0"

# A copy of the RTL whose gate in front of FFT buffer 0 takes core_clk
# inverted must fail on that buffer's clock alone, in the wrapper and at the
# macro, with the run's own verdict rather than a crash or a time-out.
CLOCK_PHASE_FAULT_PATCH := tests/cases/clock_phase_fault.patch
CLOCK_PHASE_FAULT_CLOCKS := clock_phase_tb.dut.u_fft.u_buf0 clock_phase_tb.dut.u_fft.u_buf0.u_sram

clock-phase-fault: $(CLOCK_PHASE_RTL) $(CLOCK_PHASE_BENCH) $(CLOCK_PHASE_FAULT_PATCH)
	@rm -rf $(CLOCK_PHASE_FAULT) && mkdir -p $(CLOCK_PHASE_FAULT)/rtl
	@cp $(CLOCK_PHASE_RTL) $(CLOCK_PHASE_FAULT)/rtl/
	patch -p1 --fuzz=0 -d $(CLOCK_PHASE_FAULT) < $(CLOCK_PHASE_FAULT_PATCH)
	@$(call clock_phase_run,$(patsubst rtl/%,$(CLOCK_PHASE_FAULT)/rtl/%,$(CLOCK_PHASE_RTL)),$(CLOCK_PHASE_FAULT))
	@$(call clock_phase_lines,$(CLOCK_PHASE_FAULT))
	@log=$(CLOCK_PHASE_FAULT)/ssb.log; \
	missed=; \
	grep -qx "BENCH FAIL" $$log || missed="$$missed verdict"; \
	tail -n 1 $$log | grep -qx "exit 1" || missed="$$missed exit"; \
	grep -q "^CHECK watchdog" $$log && missed="$$missed no-watchdog"; \
	grep -q "^CHECK clocks_watched: pass" $$log || missed="$$missed clocks_watched"; \
	grep -q "^CHECK softbits_held: pass" $$log || missed="$$missed softbits_held"; \
	for clock in $(CLOCK_PHASE_FAULT_CLOCKS); do \
		grep -qF "clock-phase: $$clock macro clock rose at" $$log || missed="$$missed $$clock"; \
	done; \
	others=$$(sed -n 's/.*clock-phase: \([^ ]*\) macro clock rose at.*/\1/p' $$log | sort -u \
		| grep -vxF "$$(printf '%s\n' $(CLOCK_PHASE_FAULT_CLOCKS))"); \
	[ -z "$$others" ] || missed="$$missed only-buffer-0($$others)"; \
	if [ -n "$$missed" ]; then echo "clock-phase-fault: the inverted gate clock was NOT caught as expected, missing$$missed"; exit 1; fi; \
	echo "clock-phase-fault: caught, FFT buffer 0's macro clock rises off the rising edge of core_clk"

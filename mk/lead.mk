# LEAD write and cfg reset testbench

LEAD_BUILD := build/lead
LEAD_BENCH := tb/sample_source.sv tests/benches/lead_tb.sv
LEAD_RUNS := lead_raise lead_lower lead_event_cycle lead_boundary lead_step lead_core_reset lead_cfg_reset \
	lock_first cfg_reset_run
LEAD_RTL ?= $(RTL)
LEAD_OUT ?= $(LEAD_BUILD)/bench

# Release 1.3's RTL
# rtl/ holds release 1.6's SSB engine change and release 1.4's fix, so
# release 1.3 is a copy of rtl/ with both patches reversed, the later first.
# Each must reverse exactly, with no fuzz and no guess that it is already
# out, or the copy would not be release 1.3.
RELEASE15_FIX := tests/cases/ssb_start_fix.patch
LEAD_FIX := eco/tdd_lead.patch
LEAD_RELEASE := $(LEAD_BUILD)/release13
LEAD_RELEASE_RTL = $(RTL:%=$(LEAD_RELEASE)/src/%)

# $(call release13_rtl,FOLDER)
release13_rtl = rm -rf $(1) && mkdir -p $(1) && cp --parents $(RTL) $(1)/ && \
	{ patch -R --forward -p1 --fuzz=0 --no-backup-if-mismatch -d $(1) < $(RELEASE15_FIX) > /dev/null || \
		{ echo "release 1.5: $(RELEASE15_FIX) does not reverse exactly on rtl/"; exit 1; }; } && \
	{ patch -R --forward -p1 --fuzz=0 --no-backup-if-mismatch -d $(1) < $(LEAD_FIX) || \
		{ echo "release 1.3: $(LEAD_FIX) does not reverse exactly on rtl/"; exit 1; }; }

# Each run takes a few seconds. A simulator that stops making progress is
# ended well after that and counts as a failure.
LEAD_TIME_LIMIT := 300

.PHONY: bench-lead bench-lead-fails

# $(call lead_run,RTL_FILES,FOLDER,RUN)
# The exit status goes on the log's last line, so that a crash or a time-out
# shows there.
lead_run = mkdir -p $(2) && echo +test=$(3) > $(2)/$(3).f; \
	timeout $(LEAD_TIME_LIMIT) $(call run_check_sim,lead_tb,$(SIM_MODELS) $(1) $(LEAD_BENCH),$(2)/$(3).f,$(2)/$(3).log); \
	echo "exit $$?" >> $(2)/$(3).log

# $(call lead_bench,RTL_FILES,FOLDER,TARGET)
# A run passes with BENCH PASS as its only verdict and a clean exit.
lead_bench = rm -rf $(2); \
	status=0; \
	for run in $(LEAD_RUNS); do \
		$(call lead_run,$(1),$(2),$$run); \
		log=$(2)/$$run.log; \
		grep -h "^CHECK .*: FAIL" $$log | head -n 8; \
		if grep -qx "BENCH PASS" $$log && ! grep -q "^BENCH FAIL" $$log && tail -n 1 $$log | grep -qx "exit 0"; then \
			result=pass; \
		else \
			result=FAIL; status=1; \
		fi; \
		echo "$(3) $$run: $$result, $$(grep -h "^RUN .* checks" $$log || echo no summary), $$(tail -n 1 $$log)"; \
	done; \
	exit $$status

bench-lead: $(LEAD_RTL) $(LEAD_BENCH)
	@$(call lead_bench,$(LEAD_RTL),$(LEAD_OUT),bench-lead)

# The checks that release 1.3's switch must fail. It compares the lead with
# the distance to the boundary before and after each count update, so a lead
# raised past the count never fires for that boundary (lost event), and a
# lead lowered after its event fires again at the new position (doubled
# event, shown by the table flip).
# lead_raise: every write that raises the lead past the count.
LEAD_RAISE_CAUGHT := $(foreach out,0 5,$(foreach case,d2000 d1000 d100 d10 d3 d2 d1 wrap,raise_passed_out$(out)_$(case)))
# lead_lower: every write that lowers the lead after the event.
LEAD_LOWER_CAUGHT := $(foreach out,0 5,$(foreach case,d2000 d1000 d100 d10 d3 d2 d1 d0 wrap,lower_fired_out$(out)_$(case)))
# lead_event_cycle: a raise that the switch sees before it compares the old
# position's crossing (accepted up to one edge after the count reaches it)
# is lost, and a lower that it sees after that fires twice.
LEAD_CYCLE_CAUGHT := $(foreach out,0 5,$(foreach at,-4 -3 -2 -1 0 1,cycle_raise_out$(out)_at$(at)) \
	$(foreach at,2 3 4,cycle_lower_out$(out)_at$(at)))
# lead_boundary: the raise from 0 at every d and from 2 at d of 3 to 1 are
# lost, and the lower from 40 to 0 fires again at the boundary. The lower
# from 2 to 0 passes, since its second event, if any, comes two cycles after
# the first and sets the same value.
LEAD_BOUNDARY_CAUGHT := $(foreach out,0 5,$(foreach d,3 2 1 0,boundary_raise0_out$(out)_d$(d)) \
	$(foreach d,3 2 1,boundary_raise2_out$(out)_d$(d)) $(foreach d,3 2 1 0,boundary_lower40_out$(out)_d$(d)))
# lead_step: the switch compares each count update two edges after it, so a
# raise accepted after the compare of the update that reached the new
# position is lost (3 edges after a step of 2 onto it, 2 and 4 edges after
# a step of 0 that holds it), and a lower accepted after the old event's
# compare fires again.
LEAD_STEP_CAUGHT := $(foreach out,0 5,step2_raise1_out$(out)_at3 $(foreach at,3 5 7,step2_lower1_out$(out)_at$(at)) \
	$(foreach at,3 5 7,step2_lower2_out$(out)_at$(at)) $(foreach at,2 4,step0_raise0_out$(out)_at$(at)) \
	$(foreach at,2 4 6 8,step0_lower0_out$(out)_at$(at)))

# The reset runs pass on release 1.3 as on 1.4, so they are seen to fail on
# a copy of rtl/ whose register file drops a LEAD write accepted while
# CORE_IN_RESET reads 1, or as the first write after a cfg reset: in every
# case on the read-back of LEAD_i and on the output's events after the lock.
LEAD_RESET_FAULT := tests/cases/lead_reset_fault.patch
LEAD_FAULT := $(LEAD_BUILD)/reset_fault
LEAD_FAULT_RTL = $(RTL:%=$(LEAD_FAULT)/src/%)
LEAD_FAULT_RUNS := lead_core_reset lead_cfg_reset
LEAD_CORE_RESET_CAUGHT := $(foreach kind,raise lower,$(foreach out,0 5,$(foreach edge,e0 e1,\
	core_$(kind)_out$(out)_$(edge) core_$(kind)_out$(out)_$(edge)_registers)))
LEAD_CFG_RESET_CAUGHT := $(foreach kind,raise lower,$(foreach out,0 5,cfg_$(kind)_out$(out) cfg_$(kind)_out$(out)_registers))

# Release 1.3 must fail the five runs above and the fault copy the reset
# runs on exactly those checks, each with a verdict of its own and not a
# crash or a time-out, with every calibration check of the run passing. Every
# other run covers behaviour that release 1.4 keeps, and must pass.
bench-lead-fails: $(RTL) $(RELEASE15_FIX) $(LEAD_FIX) $(LEAD_RESET_FAULT) $(LEAD_BENCH)
	@$(call release13_rtl,$(LEAD_RELEASE)/src)
	@rm -rf $(LEAD_FAULT) && mkdir -p $(LEAD_FAULT)/src && cp --parents $(RTL) $(LEAD_FAULT)/src/
	@patch -p1 --forward --fuzz=0 --no-backup-if-mismatch -d $(LEAD_FAULT)/src < $(LEAD_RESET_FAULT)
	@rm -rf $(LEAD_RELEASE)/bench
	@for run in $(LEAD_RUNS); do \
		$(call lead_run,$(LEAD_RELEASE_RTL),$(LEAD_RELEASE)/bench,$$run); \
	done
	@for run in $(LEAD_FAULT_RUNS); do \
		$(call lead_run,$(LEAD_FAULT_RTL),$(LEAD_FAULT)/bench,$$run); \
	done
	@status=0; \
	for log in $(LEAD_RUNS:%=$(LEAD_RELEASE)/bench/%.log) $(LEAD_FAULT_RUNS:%=$(LEAD_FAULT)/bench/%.log); do \
		run=$$(basename $$log .log); \
		case $$log in $(LEAD_FAULT)/*) copy="the reset fault";; *) copy="release 1.3";; esac; \
		missing=; \
		tail -n 1 $$log | grep -qx "exit 0" || missing="$$missing clean-exit"; \
		grep -q "^CHECK \(watchdog\|test_name\)" $$log && missing="$$missing no-watchdog"; \
		case "$$copy:$$run" in \
		"release 1.3:lead_raise") caught="$(LEAD_RAISE_CAUGHT)";; \
		"release 1.3:lead_lower") caught="$(LEAD_LOWER_CAUGHT)";; \
		"release 1.3:lead_event_cycle") caught="$(LEAD_CYCLE_CAUGHT)";; \
		"release 1.3:lead_boundary") caught="$(LEAD_BOUNDARY_CAUGHT)";; \
		"release 1.3:lead_step") caught="$(LEAD_STEP_CAUGHT)";; \
		"the reset fault:lead_core_reset") caught="$(LEAD_CORE_RESET_CAUGHT)";; \
		"the reset fault:lead_cfg_reset") caught="$(LEAD_CFG_RESET_CAUGHT)";; \
		*) caught=;; \
		esac; \
		case $$run in \
		cfg_reset_run) ;; \
		*) grep -q "^CHECK .*_calibration: PASS" $$log || missing="$$missing calibration";; \
		esac; \
		if [ -n "$$caught" ]; then \
			grep -qx "BENCH FAIL" $$log || missing="$$missing verdict"; \
		else \
			grep -qx "BENCH PASS" $$log && ! grep -q "^BENCH FAIL" $$log || missing="$$missing pass"; \
		fi; \
		for name in $$caught; do \
			grep -q "^CHECK $$name: FAIL" $$log || missing="$$missing $$name"; \
		done; \
		for name in $$(sed -n 's/^CHECK \([^:]*\): FAIL.*/\1/p' $$log); do \
			case " $$caught " in *" $$name "*) ;; *) missing="$$missing unexpected-$$name";; esac; \
		done; \
		if [ -n "$$missing" ]; then \
			status=1; echo "bench-lead-fails $$run: NOT as expected on $$copy, missing$$missing"; \
		else \
			echo "bench-lead-fails $$run: as expected on $$copy, $$(grep -h "^RUN .* checks" $$log)"; \
		fi; \
	done; \
	exit $$status

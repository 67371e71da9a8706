# LEAD write and cfg reset testbench

LEAD_BUILD := build/lead
LEAD_BENCH := tb/sample_source.sv tests/benches/lead_tb.sv
LEAD_RUNS := lead_raise lead_lower lead_event_cycle lead_boundary lock_first cfg_reset_run
LEAD_RTL ?= $(RTL)
LEAD_OUT ?= $(LEAD_BUILD)/bench

# Release 1.3's RTL
# rtl/ holds release 1.4's fix, so release 1.3 is a copy of rtl/ with the
# patch reversed. The patch must reverse exactly, with no fuzz and no guess
# that it is already out, or the copy would not be release 1.3.
LEAD_FIX := eco/tdd_lead.patch
LEAD_RELEASE := $(LEAD_BUILD)/release13
LEAD_RELEASE_RTL = $(RTL:%=$(LEAD_RELEASE)/src/%)

# $(call release13_rtl,FOLDER)
release13_rtl = rm -rf $(1) && mkdir -p $(1) && cp --parents $(RTL) $(1)/ && \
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

# Release 1.3 must fail the four lead runs on exactly those checks, each with
# a verdict of its own and not a crash or a time-out, with every calibration
# check of the run passing. lock_first and
# cfg_reset_run cover behaviour that release 1.4 keeps and must pass.
bench-lead-fails: $(RTL) $(LEAD_FIX) $(LEAD_BENCH)
	@$(call release13_rtl,$(LEAD_RELEASE)/src)
	@rm -rf $(LEAD_RELEASE)/bench
	@for run in $(LEAD_RUNS); do \
		$(call lead_run,$(LEAD_RELEASE_RTL),$(LEAD_RELEASE)/bench,$$run); \
	done
	@status=0; \
	for run in $(LEAD_RUNS); do \
		log=$(LEAD_RELEASE)/bench/$$run.log; \
		missing=; \
		tail -n 1 $$log | grep -qx "exit 0" || missing="$$missing clean-exit"; \
		grep -q "^CHECK \(watchdog\|test_name\)" $$log && missing="$$missing no-watchdog"; \
		case $$run in \
		lead_raise) caught="$(LEAD_RAISE_CAUGHT)";; \
		lead_lower) caught="$(LEAD_LOWER_CAUGHT)";; \
		lead_event_cycle) caught="$(LEAD_CYCLE_CAUGHT)";; \
		lead_boundary) caught="$(LEAD_BOUNDARY_CAUGHT)";; \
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
			status=1; echo "bench-lead-fails $$run: NOT as expected on release 1.3, missing$$missing"; \
		else \
			echo "bench-lead-fails $$run: as expected on release 1.3, $$(grep -h "^RUN .* checks" $$log)"; \
		fi; \
	done; \
	exit $$status

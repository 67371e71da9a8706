# Lockstep of the present RTL against release 1.0

include tools/lockstep.mk

LOCKSTEP_BASE ?= 7258639
LOCKSTEP_CURRENT_RTL ?= rtl
LOCKSTEP_OUT ?= build/lockstep
LOCKSTEP_JOBS ?= 4
LOCKSTEP_SHIM := tests/lockstep/$(TOP).sv

# The runs take 3 to 75 s, four side by side. A simulator that stops making
# progress is ended well after that and counts as a failure.
LOCKSTEP_TIME_LIMIT := 600

# $(call bench_field,KEY): a field of the bench in design.json, lists joined by spaces
bench_field = $(shell python3 -c 'import json, sys; value = json.load(open("design.json"))["bench"][sys.argv[1]]; \
	print(value if isinstance(value, str) else " ".join(value))' $(1))

LOCKSTEP_BENCH_TOP = $(call bench_field,top)
LOCKSTEP_BENCH = $(call bench_field,files)
LOCKSTEP_INCLUDE = $(call bench_field,inc)
LOCKSTEP_TIMESCALE = $(call bench_field,timescale)
LOCKSTEP_TESTS = $(patsubst +test=%,%,$(call bench_field,plusargs))
LOCKSTEP_LOGS = $(LOCKSTEP_TESTS:%=$(LOCKSTEP_OUT)/%.log)

LOCKSTEP_CURRENT_FILES = $(patsubst rtl/%,$(LOCKSTEP_CURRENT_RTL)/%,$(RTL))
LOCKSTEP_FILES = $(SIM_MODELS) $(wildcard $(LOCKSTEP_OUT)/release/*.v) $(wildcard $(LOCKSTEP_OUT)/current/*.v) \
	$(LOCKSTEP_SHIM) $(LOCKSTEP_BENCH)

# Runs that differ from release 1.0 on purpose (design review, R6-6). The
# held CORE_IN_RESET answers one more cfg cycle as in reset, so there a write
# ends with SLVERR and a STATUS read shows CORE_IN_RESET, where release 1.0
# gives OKAY and 0. An entry gives the run, its number of mismatches and the
# only ones allowed, as output=value/value of release 1.0.
# The cases run ends with five SSB restart cases, on which the engine of
# release 1.6 restarts its run and release 1.0, which has no restart, decodes
# another peak; the testbench judges those cases against the model. Its entry
# gives the number of mismatches and, as from=CHECK, the testbench check that
# opens the first restart case: every mismatch must come after that check's
# line in the log, so the rest of the run stays equal to release 1.0.
LOCKSTEP_EXPECTED := reset_core:32:s_axi_bresp=2/0,s_axi_rdata=8/0 reset_phase:34:s_axi_bresp=2/0,s_axi_rdata=8/0 \
	cases:150216:from=early_140_case

# The shim prints the first 20 mismatches of a run. The count in the entry
# stands for those it leaves out.
LOCKSTEP_REPORTED := 20

.PHONY: lockstep lockstep-fault

# A run passes with BENCH PASS, LOCKSTEP PASS, no mismatch and a clean exit.
# A run of LOCKSTEP_EXPECTED passes with BENCH PASS, exactly its mismatches,
# each of an allowed kind and each kind seen, and an exit of 1 that the
# shim's own errors explain, with no other error.
lockstep:
	@rm -rf $(LOCKSTEP_OUT) && mkdir -p $(LOCKSTEP_OUT)/release-source
	@git show $(LOCKSTEP_BASE):design.json \
		| python3 -c 'import json, sys; print("\n".join(json.load(sys.stdin)["files"]))' > $(LOCKSTEP_OUT)/release-files.txt
	@for file in $$(cat $(LOCKSTEP_OUT)/release-files.txt); do \
		git show $(LOCKSTEP_BASE):$$file > $(LOCKSTEP_OUT)/release-source/$$(basename $$file) || exit 1; \
	done
	@python3 scripts/lockstep_rtl.py --prefix base_ --out $(LOCKSTEP_OUT)/release \
		--lint '$(call lockstep_lint,base_$(TOP))' \
		$$(sed 's|.*/|$(LOCKSTEP_OUT)/release-source/|' $(LOCKSTEP_OUT)/release-files.txt)
	@python3 scripts/lockstep_rtl.py --suffix _current --only $(TOP) --out $(LOCKSTEP_OUT)/current \
		--lint '$(call lockstep_lint,$(TOP)_current)' $(LOCKSTEP_CURRENT_FILES)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(LOCKSTEP_JOBS) $(LOCKSTEP_LOGS); \
	status=0; passed=0; differing=0; \
	for test in $(LOCKSTEP_TESTS); do \
		log=$(LOCKSTEP_OUT)/$$test.log; \
		bench=$$(grep -h "^BENCH \(PASS\|FAIL\)" $$log); \
		verdict=$$(grep -h "^LOCKSTEP \(PASS\|FAIL\)" $$log); \
		counts=$$(sed -n 's/^LOCKSTEP \([0-9]* comparisons\) of [0-9]* outputs, \([0-9]* mismatches\).*/\1, \2/p' $$log); \
		ending=$$(tail -n 1 $$log); \
		expected=$$(printf '%s\n' $(LOCKSTEP_EXPECTED) | sed -n "s/^$$test://p"); \
		result=FAIL; note=; \
		if [ -z "$$expected" ]; then \
			[ "$$bench" = "BENCH PASS" ] && [ "$$verdict" = "LOCKSTEP PASS" ] && ! grep -q "LOCKSTEP MISMATCH" $$log \
				&& echo "$$ending" | grep -q "^exit 0 " && result=pass; \
		else \
			want=$${expected%%:*}; allowed=$$(echo "$${expected#*:}" | tr ',' '\n'); \
			found=$$(sed -n 's/^LOCKSTEP [0-9]* comparisons of [0-9]* outputs, \([0-9]*\) mismatches.*/\1/p' $$log); \
			kinds=$$(sed -n 's/.*LOCKSTEP MISMATCH at .*: \([a-z_]*\) is \([^,]*\), release 1.0 gives \(.*\)$$/\1=\2\/\3/p' $$log); \
			printed=$$(echo "$$kinds" | grep -c .); \
			[ "$${found:-0}" -lt $(LOCKSTEP_REPORTED) ] && reported=$${found:-0} || reported=$(LOCKSTEP_REPORTED); \
			[ "$$found" = "$$want" ] || note="$$note count"; \
			[ "$$printed" -eq "$$reported" ] || note="$$note printed"; \
			case "$$allowed" in \
			from=*) \
				marker=$${allowed#from=}; \
				opened=$$(grep -n -m 1 "^CHECK $$marker: " $$log | cut -d: -f1); \
				first=$$(grep -n -m 1 "LOCKSTEP MISMATCH" $$log | cut -d: -f1); \
				[ -n "$$opened" ] || note="$$note $$marker-missing"; \
				[ -n "$$opened" ] && [ -n "$$first" ] && [ "$$first" -le "$$opened" ] && note="$$note before-$$marker"; \
				allowed="mismatches after CHECK $$marker";; \
			*) \
				echo "$$kinds" | grep -vxF "$$allowed" | grep -q . && note="$$note unexpected"; \
				for kind in $$allowed; do echo "$$kinds" | grep -qxF "$$kind" || note="$$note $$kind-missing"; done;; \
			esac; \
			$(call lockstep_errors,$$log) | grep -v "LOCKSTEP MISMATCH\|lockstep failed: " | grep -q . && note="$$note other-error"; \
			[ "$$bench" = "BENCH PASS" ] || note="$$note bench"; \
			[ "$$verdict" = "LOCKSTEP FAIL" ] || note="$$note verdict"; \
			echo "$$ending" | grep -q "^exit 1 after [0-9.]* s$$" || note="$$note exit"; \
			if [ -z "$$note" ]; then \
				result="pass with its expected differences ($$(echo $$allowed))"; differing=$$((differing + 1)); \
			else \
				note=" (not as expected:$$note; expected $$want mismatches, only $$(echo $$allowed))"; \
			fi; \
		fi; \
		[ "$$result" = FAIL ] && status=1 || passed=$$((passed + 1)); \
		echo "lockstep $$test: $$result, $${bench:-no bench verdict}, $${verdict:-no lockstep verdict}, $${counts:-no count}, $$ending$$note"; \
		grep -m 1 -o "LOCKSTEP MISMATCH.*" $$log; \
	done; \
	echo "lockstep: $$passed of $(words $(LOCKSTEP_TESTS)) runs passed against $(LOCKSTEP_BASE), $$differing with their expected differences, in $$(($$(date +%s) - start)) s"; \
	exit $$status

# The exit status and the wall time go on the log's last line, so that a
# crash or a time-out shows there.
$(LOCKSTEP_OUT)/%.log: FORCE
	@start=$$(date +%s%N); \
	timeout $(LOCKSTEP_TIME_LIMIT) $(call run_lockstep_sim,$(LOCKSTEP_BENCH_TOP),$(LOCKSTEP_FILES),$(LOCKSTEP_INCLUDE),+test=$*,$@); \
	code=$$?; elapsed=$$((($$(date +%s%N) - start) / 100000000)); \
	echo "exit $$code after $$((elapsed / 10)).$$((elapsed % 10)) s$$([ $$code -eq 124 ] && echo ', timed out')" >> $@

# A copy of the present RTL with one bit of a status register inverted must
# fail on a mismatch, and every run must still reach its verdict.
LOCKSTEP_FAULT_OUT := build/lockstep_fault
LOCKSTEP_FAULT_PATCH := tests/cases/lockstep_fault.patch

lockstep-fault:
	@rm -rf $(LOCKSTEP_FAULT_OUT) && mkdir -p $(LOCKSTEP_FAULT_OUT)/rtl
	@cp $(LOCKSTEP_CURRENT_FILES) $(LOCKSTEP_FAULT_OUT)/rtl/
	patch -p1 -d $(LOCKSTEP_FAULT_OUT) < $(LOCKSTEP_FAULT_PATCH)
	@if $(MAKE) --no-print-directory lockstep LOCKSTEP_OUT=$(LOCKSTEP_FAULT_OUT)/runs \
		LOCKSTEP_CURRENT_RTL=$(LOCKSTEP_FAULT_OUT)/rtl > $(LOCKSTEP_FAULT_OUT)/summary.txt 2>&1; then \
		cat $(LOCKSTEP_FAULT_OUT)/summary.txt; echo "lockstep-fault: the lockstep passed the planted fault"; exit 1; fi
	@grep "^lockstep\|LOCKSTEP MISMATCH" $(LOCKSTEP_FAULT_OUT)/summary.txt
	@status=0; \
	for test in $(LOCKSTEP_TESTS); do \
		grep -q "^LOCKSTEP \(PASS\|FAIL\)" $(LOCKSTEP_FAULT_OUT)/runs/$$test.log || \
			{ echo "lockstep-fault: $$test did not reach its verdict"; status=1; }; \
	done; \
	caught=$$(grep -c "^lockstep [a-z_0-9]*: FAIL, .* [1-9][0-9]* mismatches" $(LOCKSTEP_FAULT_OUT)/summary.txt); \
	[ $$caught -gt 0 ] || { echo "lockstep-fault: no run failed on a mismatch"; status=1; }; \
	if [ $$status -eq 0 ]; then \
		echo "lockstep-fault: the planted fault failed $$caught of $(words $(LOCKSTEP_TESTS)) runs on a mismatch"; \
	else \
		tail -n 5 $(LOCKSTEP_FAULT_OUT)/summary.txt; \
	fi; \
	exit $$status

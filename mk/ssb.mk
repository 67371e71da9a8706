# SSB ring start testbench

SSB_BUILD := build/ssb
SSB_BENCH := tb/axi_lite_master.sv tb/sample_source.sv tests/benches/ssb_start_tb.sv
SSB_CASES := tests/cases/ssb_start
SSB_CASE_NAMES := side_lobe prefix_a prefix_b odd_start late_side_lobe
SSB_CASE_FILES := $(foreach case,$(SSB_CASE_NAMES),$(foreach file,case.txt window.hex bits.hex,$(SSB_CASES)/$(case)/$(file)))
SSB_RTL ?= $(RTL)
SSB_OUT ?= $(SSB_BUILD)/bench

# A netlist holds LANES = 42 only, so a run on one gives SSB_LANES=42.
SSB_LANES ?= 42 21

# late_side_lobe runs at LANES = 42 alone. It is there for the restart at a
# ring start with bit 19 set, and at LANES = 21 the search finds only the
# donor's peak, so no restart happens and the run repeats side_lobe_21.
SSB_ONLY_42 := late_side_lobe
ssb_runs = $(foreach lanes,$(1),$(patsubst %,%_$(lanes),$(if $(filter 42,$(lanes)),$(SSB_CASE_NAMES),$(filter-out $(SSB_ONLY_42),$(SSB_CASE_NAMES)))))
SSB_RUNS = $(call ssb_runs,$(SSB_LANES))

# Runs at the edges of the engine's restart rule, each at the lane counts
# where the rule acts, with the model's results for that count
SSB_EDGE_RUNS := early_140_42 early_140_21 early_141_42 early_141_21 behind_7db_42 behind_7db_21 \
	behind_10db_42 behind_filter_42 chain_42 chain_21
ssb_edge_files = $(foreach run,$(SSB_EDGE_RUNS),$(foreach lanes,$(lastword $(subst _, ,$(run))),\
	$(foreach folder,$(SSB_CASES)/$(run:%_$(lanes)=%),$(folder)/case.txt $(folder)/window.hex $(folder)/bits.hex \
	$(folder)/expected_$(lanes).txt $(folder)/softbits_$(lanes).hex)))
SSB_CASE_FILES += $(sort $(ssb_edge_files))
SSB_RUNS += $(foreach lanes,$(SSB_LANES),$(filter %_$(lanes),$(SSB_EDGE_RUNS)))

# Release 1.5 has no restart. Its run stays on the early cell in early_140
# and chain and on the donor in behind_10db, so the cell, ring start,
# position, ignored count and soft bits of every burst are wrong there, and
# its i_SSB is right only by chance. It passes the other edge runs.
SSB_MISSED := cell ssb_start ssb_pos peak_count soft_bits soft_words
SSB_MISSED_CAUGHT := $(foreach burst,0 1,$(SSB_MISSED:%=b$(burst)_%))
SSB_MISSED_ALLOWED := b0_issb b1_issb

# A run takes a few seconds on the RTL and under a minute on a routed
# netlist, except late_side_lobe, whose 5.3 million core cycles take about
# 35 s on the RTL and 5 minutes on a routed netlist. A simulator that stops
# making progress is ended well after that and counts as a failure.
SSB_TIME_LIMIT ?= 900

.PHONY: bench-ssb bench-ssb-fails ssb-cases

# $(call ssb_run,RTL_FILES,FOLDER,RUN)
# RUN is CASE_LANES, as a shell word. The exit status goes on the log's last
# line, so that a crash or a time-out shows there, and the wall time on the
# line before.
ssb_run = name=$(3); lanes=$${name\#\#*_}; mkdir -p $(2) && echo "+case=$${name%_*} +cases=$(SSB_CASES)" > $(2)/$$name.f; \
	begin=$$(date +%s); \
	timeout $(SSB_TIME_LIMIT) $(call run_check_sim_lanes,ssb_start_tb,$$lanes,$(SIM_MODELS) $(1) $(SSB_BENCH),$(2)/$$name.f,$(2)/$$name.log); \
	code=$$?; echo "time $$(($$(date +%s) - begin)) s" >> $(2)/$$name.log; echo "exit $$code" >> $(2)/$$name.log

# A run passes with BENCH PASS as its only verdict and a clean exit.
bench-ssb: $(SSB_RTL) $(SSB_BENCH) $(SSB_CASE_FILES)
	@rm -rf $(SSB_OUT)
	@status=0; \
	for run in $(SSB_RUNS); do \
		$(call ssb_run,$(SSB_RTL),$(SSB_OUT),$$run); \
		log=$(SSB_OUT)/$$run.log; \
		grep -h "^CHECK .*: FAIL" $$log | head -n 8; \
		if grep -qx "BENCH PASS" $$log && ! grep -q "^BENCH FAIL" $$log && tail -n 1 $$log | grep -qx "exit 0"; then \
			result=pass; \
		else \
			result=FAIL; status=1; \
		fi; \
		echo "bench-ssb $$run: $$result, $$(grep -h "^RUN .* checks" $$log || echo no summary), $$(tail -n 2 $$log | paste -sd ' ')"; \
	done; \
	exit $$status

# Release 1.5's RTL
# Release 1.5 is rebuilt as a copy of rtl/ with the fix of the ring start
# (SSB_FIX) reversed, exactly and with no fuzz, so the target needs rtl/ to
# hold that fix.
SSB_FIX ?= tests/cases/ssb_start_fix.patch
SSB_RELEASE := $(SSB_BUILD)/release15
SSB_RELEASE_RTL = $(RTL:%=$(SSB_RELEASE)/src/%)

# The checks that release 1.5 must fail. At LANES = 42 the engine of every
# burst of side_lobe, prefix_a and prefix_b starts on a peak before the
# donor's PSS and decodes another cell from a ring start 90 or 256 samples
# early. i_SSB under the wrong cell is a matter of chance, so those checks
# may fail as well. odd_start's ring start is one sample early, as the
# specification allows for an odd start, and its i_SSB and soft bits are
# wrong at both lane counts.
SSB_EARLY_CAUGHT := $(foreach burst,0 1 2,b$(burst)_cell b$(burst)_ssb_start b$(burst)_soft_bits)
SSB_EARLY_ALLOWED := $(foreach burst,0 1 2,b$(burst)_issb)
SSB_ODD_CAUGHT := b0_issb b0_soft_bits

# Release 1.5 has no restart, so late_side_lobe at LANES = 42 fails as
# side_lobe does, on its one burst (N_ID 696, SSB_START 524,454 for 524,544).
SSB_LATE_CAUGHT := b0_cell b0_ssb_start b0_soft_bits
SSB_LATE_ALLOWED := b0_issb
SSB_RELEASE_RUNS = $(call ssb_runs,42 21)

bench-ssb-fails: $(RTL) $(SSB_BENCH) $(SSB_CASE_FILES)
	@[ -f $(SSB_FIX) ] || { echo "bench-ssb-fails: no $(SSB_FIX), so release 1.5 cannot be rebuilt"; exit 1; }
	@rm -rf $(SSB_RELEASE) && mkdir -p $(SSB_RELEASE)/src && cp --parents $(RTL) $(SSB_RELEASE)/src/
	@patch -R --forward -p1 --fuzz=0 --no-backup-if-mismatch -d $(SSB_RELEASE)/src < $(SSB_FIX) > $(SSB_RELEASE)/patch.log || \
		{ cat $(SSB_RELEASE)/patch.log; echo "bench-ssb-fails: $(SSB_FIX) does not reverse exactly on rtl/"; exit 1; }
	@for run in $(SSB_RELEASE_RUNS) $(SSB_EDGE_RUNS); do \
		$(call ssb_run,$(SSB_RELEASE_RTL),$(SSB_RELEASE)/bench,$$run); \
	done
	@status=0; \
	for run in $(SSB_RELEASE_RUNS) $(SSB_EDGE_RUNS); do \
		log=$(SSB_RELEASE)/bench/$$run.log; \
		missing=; \
		tail -n 1 $$log | grep -qx "exit 0" || missing="$$missing clean-exit"; \
		grep -q "^CHECK \(watchdog\|case_files: FAIL\)" $$log && missing="$$missing whole-run"; \
		case $$run in \
		side_lobe_42|prefix_a_42|prefix_b_42) caught="$(SSB_EARLY_CAUGHT)"; allowed="$(SSB_EARLY_ALLOWED)";; \
		odd_start_42|odd_start_21) caught="$(SSB_ODD_CAUGHT)"; allowed=;; \
		late_side_lobe_42) caught="$(SSB_LATE_CAUGHT)"; allowed="$(SSB_LATE_ALLOWED)";; \
		early_140_42|early_140_21|behind_10db_42) caught="$(SSB_MISSED_CAUGHT)"; allowed="$(SSB_MISSED_ALLOWED)";; \
		chain_42|chain_21) caught="$(filter b0_%,$(SSB_MISSED_CAUGHT))"; allowed=b0_issb;; \
		*) caught=; allowed=;; \
		esac; \
		if [ -n "$$caught" ]; then \
			grep -qx "BENCH FAIL" $$log && ! grep -q "^BENCH PASS" $$log || missing="$$missing verdict"; \
		else \
			grep -qx "BENCH PASS" $$log && ! grep -q "^BENCH FAIL" $$log || missing="$$missing pass"; \
		fi; \
		for name in $$caught; do \
			grep -q "^CHECK $$name: FAIL" $$log || missing="$$missing $$name"; \
		done; \
		for name in $$(sed -n 's/^CHECK \([^:]*\): FAIL.*/\1/p' $$log); do \
			case " $$caught $$allowed " in *" $$name "*) ;; *) missing="$$missing unexpected-$$name";; esac; \
		done; \
		if [ -n "$$missing" ]; then \
			status=1; echo "bench-ssb-fails $$run: NOT as expected on release 1.5, missing$$missing"; \
		else \
			echo "bench-ssb-fails $$run: as expected on release 1.5, $$(grep -h "^RUN .* checks" $$log), failed: $$(sed -n 's/^CHECK \([^:]*\): FAIL.*/\1/p' $$log | paste -sd ' ' | grep . || echo none)"; \
		fi; \
	done; \
	exit $$status

# The cases come from the model's transmitter.
ssb-cases:
	python3 -m model.gen_ssb_start --out $(SSB_CASES)
	python3 -m model.gen_ssb_edges --out $(SSB_CASES)

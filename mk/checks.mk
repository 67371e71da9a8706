# Scan shift, four-state reset and clock target checks

include tools/checks.mk

CHECKS := build/checks
SIM_MODELS := $(wildcard tb/models/*.v)

.PHONY: scan-check scan-check-fault xcheck xcheck-fault clock-check clock-check-fault

# scan shift
SCAN_NETLIST ?= $(BUILD)/placed.v
SCAN_CHAINS ?= $(BUILD)/scan_chains.txt
# the layout's spare list, for a netlist with spares
SCAN_SPARES ?=
SCAN_FAULT_CHAIN := 5

# $(call scan_shift,NETLIST,FOLDER)
scan_shift = mkdir -p $(2) && python3 scripts/scan_lengths.py $(SCAN_CHAINS) $(1) $(2)/lengths.f $(SCAN_SPARES) && \
	$(call run_check_sim,scan_shift_tb,$(SIM_MODELS) $(1) tb/scan_shift_tb.sv,$(2)/lengths.f,$(2)/shift.log)

scan-check: $(SCAN_NETLIST) tb/scan_shift_tb.sv scripts/scan_lengths.py
	@$(call scan_shift,$(SCAN_NETLIST),$(CHECKS)/scan) || status=1; \
		grep -h "^chain\|^SCAN\|rror" $(CHECKS)/scan/shift.log; \
		[ -z "$$status" ] && grep -q "^SCAN PASS" $(CHECKS)/scan/shift.log

# The same netlist with one chain a flop short must fail on that chain.
scan-check-fault: $(SCAN_NETLIST) tb/scan_shift_tb.sv scripts/scan_lengths.py tests/cases/break_scan_chain.py
	@mkdir -p $(CHECKS)/scan_fault
	python3 tests/cases/break_scan_chain.py $(SCAN_NETLIST) $(SCAN_FAULT_CHAIN) $(CHECKS)/scan_fault/placed.v
	@if $(call scan_shift,$(CHECKS)/scan_fault/placed.v,$(CHECKS)/scan_fault); then \
		echo "scan-check-fault: the shift passed a broken chain"; exit 1; fi
	@grep -h "^chain *$(SCAN_FAULT_CHAIN):\|^SCAN" $(CHECKS)/scan_fault/shift.log
	@grep -q "^chain *$(SCAN_FAULT_CHAIN):.*FAIL" $(CHECKS)/scan_fault/shift.log

# four-state reset
# $(call reset_x,FILES,LOG)
reset_x = $(call run_check_sim,reset_x_tb,$(SIM_MODELS) $(1) tb/reset_x_tb.sv,,$(2))

# The synthesized netlist by default; make signoff adds the routed one
# (XCHECK_ROUTED), which reads as it stands and is never rebuilt from here.
XCHECK_ROUTED ?=
xcheck: $(RTL) $(SYNTH_NETLIST) tb/reset_x_tb.sv
	@mkdir -p $(CHECKS)/xcheck
	@$(call reset_x,$(RTL),$(CHECKS)/xcheck/rtl.log) || status=1; \
		$(call reset_x,$(SYNTH_NETLIST),$(CHECKS)/xcheck/netlist.log) || status=1; \
		runs="rtl netlist"; \
		if [ -n "$(XCHECK_ROUTED)" ]; then \
			runs="$$runs routed"; \
			[ -f "$(XCHECK_ROUTED)" ] || { echo "xcheck: no routed netlist $(XCHECK_ROUTED)"; status=1; }; \
			$(call reset_x,$(XCHECK_ROUTED),$(CHECKS)/xcheck/routed.log) || status=1; \
		fi; \
		for run in $$runs; do echo "xcheck $$run: $$(grep -h "^XCHECK\|^unknown\|rror" $(CHECKS)/xcheck/$$run.log)"; done; \
		[ -z "$$status" ] && for run in $$runs; do grep -q "^XCHECK PASS" $(CHECKS)/xcheck/$$run.log || exit 1; done

# The copy of the RTL without the reset of s_axi_bvalid must fail.
XFAULT := $(CHECKS)/xcheck_fault
xcheck-fault: $(RTL) tb/reset_x_tb.sv tests/cases/remove_reset.py
	python3 tests/cases/remove_reset.py rtl $(XFAULT)/rtl axi_regs.v s_axi_bvalid
	@if $(call reset_x,$(patsubst rtl/%,$(XFAULT)/rtl/%,$(RTL)),$(XFAULT)/rtl.log); then \
		echo "xcheck-fault: the check passed the RTL without the reset of s_axi_bvalid"; exit 1; fi
	@grep -h "^XCHECK\|^unknown" $(XFAULT)/rtl.log
	@grep -q "^XCHECK FAIL" $(XFAULT)/rtl.log

# clock targets
# Utilization is judged on the database of the placement start, the tree
# targets on each database after the clock tree, at ss and ff. Hold buffers
# do not depend on the corner and are counted once.
CLOCK_START_DB ?= $(BUILD)/scan.odb
# The targets hold after routing. The database right after the tree is timed
# with placement wires only (run 34's tree read 3.388 ns there and 3.423 ns
# routed), so it is read by hand (CLOCK_DBS=$(BUILD)/cts.odb) and not judged
# here.
CLOCK_DBS ?= $(BUILD)/routed.odb
# Latencies are read on the parasitics that sign-off extracts, from the views.
CLOCK_SPEF_DIR ?= $(BUILD)/clock_spef
CLOCK_SPEFS := $(CLOCK_SPEF_DIR)/routed_ss.spef $(CLOCK_SPEF_DIR)/routed_ff.spef
$(CLOCK_SPEF_DIR)/routed_%.spef: $(BUILD)/views/$(TOP)_%.spef
	@mkdir -p $(@D)
	cp $< $@
CLOCK_TARGET_NAMES := utilization aspect hold_buffer_share core_clk_insertion unscheduled_skew \
	offset_sram offset_fe_out offset_cfg

# $(call clock_runs,FOLDER,ENVIRONMENT)
clock_runs = mkdir -p $(1) && rm -f $(1)/*.log && status=0; \
	CLOCK_DB=$(CLOCK_START_DB) CLOCK_TARGETS=floorplan $(2) \
		$(call run_check_layout,scripts/clock_targets.tcl,$(1)/start.log) || status=1; \
	for db in $(CLOCK_DBS); do \
		for corner in ss ff; do \
			run=$$(basename $$db .odb)_$$corner; \
			spef=$(CLOCK_SPEF_DIR)/$$run.spef; [ -f "$$spef" ] || spef=; \
			targets=tree; [ $$corner = ss ] && targets="tree hold"; \
			CLOCK_DB=$$db CLOCK_CORNER=$$corner CLOCK_TARGETS="$$targets" CLOCK_SPEF=$$spef $(2) \
				$(call run_check_layout,scripts/clock_targets.tcl,$(1)/$$run.log) || status=1; \
		done; \
	done; \
	grep -h "^clock-check:\|^Error\|ERROR" $(1)/start.log $(foreach db,$(CLOCK_DBS),$(1)/$(basename $(notdir $(db)))_ss.log $(1)/$(basename $(notdir $(db)))_ff.log) \
		> $(1)/summary.txt; \
	cat $(1)/summary.txt

clock-check: $(CLOCK_START_DB) $(CLOCK_DBS) $(CLOCK_SPEFS) scripts/clock_targets.tcl doc/skew_schedule.rst
	@$(call clock_runs,$(CHECKS)/clock,); \
		exit $$status

# Every limit below its measured value: each target must report a failure.
clock-check-fault: $(CLOCK_START_DB) $(CLOCK_DBS) $(CLOCK_SPEFS) scripts/clock_targets.tcl doc/skew_schedule.rst
	@$(call clock_runs,$(CHECKS)/clock_fault,CLOCK_LIMITS="insertion=-1 skew=-1 offset_tolerance=-1 hold_share=-1 utilization_tolerance=-1 aspect=-1"); \
		if [ $$status -eq 0 ]; then echo "clock-check-fault: the check passed with every limit below its value"; exit 1; fi; \
		if grep -q " PASS" $(CHECKS)/clock_fault/summary.txt; then echo "clock-check-fault: a target passed"; exit 1; fi; \
		for name in $(CLOCK_TARGET_NAMES); do \
			grep -q "^clock-check: $$name .* FAIL" $(CHECKS)/clock_fault/summary.txt || \
				{ echo "clock-check-fault: $$name never failed"; exit 1; }; \
		done; \
		echo "clock-check-fault: every target failed"

# core_clk insertion by part of the tree, for the worst pin and each
# schedule group, on the database and parasitics that the clock check reads.
# A database without wires is timed on its placement (CLOCK_INSERTION_SPEF=).
CLOCK_INSERTION_DB ?= $(BUILD)/routed.odb
CLOCK_INSERTION_SPEF ?= $(CLOCK_SPEF_DIR)/routed_ss.spef
CLOCK_INSERTION_CORNER ?= ss
.PHONY: clock-insertion
clock-insertion: $(CLOCK_INSERTION_DB) scripts/clock_insertion.tcl
	@mkdir -p $(CHECKS)
	@CLOCK_DB=$(CLOCK_INSERTION_DB) CLOCK_SPEF=$(CLOCK_INSERTION_SPEF) CLOCK_CORNER=$(CLOCK_INSERTION_CORNER) \
		$(call run_check_layout,scripts/clock_insertion.tcl,$(CHECKS)/clock_insertion.log) || status=1; \
		grep -h "^clock-insertion:\|^Error\|ERROR" $(CHECKS)/clock_insertion.log; \
		exit $${status:-0}

# power by unit and kind
POWER_INSTANCES ?= build/signoff/cerise_sync/power/instances.tsv

.PHONY: power-breakdown power-breakdown-fault
power-breakdown: $(POWER_INSTANCES) scripts/power_breakdown.py
	python3 scripts/power_breakdown.py $(POWER_INSTANCES)

# A report with an unreadable power field must stop the script.
power-breakdown-fault: scripts/power_breakdown.py tests/cases/power_unreadable.tsv
	@if python3 scripts/power_breakdown.py tests/cases/power_unreadable.tsv; then \
		echo "power-breakdown-fault: the script read an unreadable report"; exit 1; fi

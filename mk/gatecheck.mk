# Clock gate pins after reset

GATE_X := $(CHECKS)/gate_x
GATE_X_FAULT := $(CHECKS)/gate_x_fault
GATE_X_BENCH := tb/reset_x_tb.sv tests/xcheck/gate_x_probe.sv
GATE_X_RTL ?= $(RTL)
GATE_X_NETLISTS ?= $(SYNTH_NETLIST)
GATE_X_TIME_LIMIT := 600

# The RTL must reach the count of the synthesized netlist, which keeps every
# instantiated gate.
GATE_X_REFERENCE ?= $(SYNTH_NETLIST)

.PHONY: gate-xcheck gate-xcheck-fault

# gate cells of a netlist, with and without the scan pin
gate_count = $$(grep -cE '^ *sky130_fd_sc_hd__s?dlclkp_[0-9]+ ' $(1))

# log name of a netlist
gate_x_name = $(subst /,_,$(basename $(1)))

# $(call gate_x_run,FILES,COUNT,FOLDER,NAME)
# The exit status goes on the log's last line, so that a crash or a time-out
# shows there.
gate_x_run = echo "+gates=$(2)" > $(3)/$(4).f; \
	timeout $(GATE_X_TIME_LIMIT) $(call run_check_sim,reset_x_tb,$(SIM_MODELS) $(1) $(GATE_X_BENCH),$(3)/$(4).f,$(3)/$(4).log); \
	echo "exit $$?" >> $(3)/$(4).log

# $(call gate_x_lines,FOLDER,NAME)
gate_x_lines = echo "gate-xcheck $(2): $$(grep -h '^gates watched' $(1)/$(2).log), $$(grep -h '^XCHECK\|^GATECHECK' $(1)/$(2).log | tr '\n' ' ')$$(tail -n 1 $(1)/$(2).log)"; \
	grep -h "^unknown gate\|rror\|RROR" $(1)/$(2).log

# A netlist is read as it stands and never rebuilt here, so that a routed
# netlist can be checked without starting the layout stages.
gate-xcheck: $(GATE_X_RTL) $(GATE_X_REFERENCE) $(GATE_X_BENCH)
	@rm -rf $(GATE_X) && mkdir -p $(GATE_X)
	@for netlist in $(GATE_X_REFERENCE) $(GATE_X_NETLISTS); do \
		[ -f $$netlist ] || { echo "gate-xcheck: no netlist $$netlist"; exit 1; }; \
	done
	@$(call gate_x_run,$(GATE_X_RTL),$(call gate_count,$(GATE_X_REFERENCE)),$(GATE_X),rtl)
	@$(foreach netlist,$(GATE_X_NETLISTS),$(call gate_x_run,$(netlist),$(call gate_count,$(netlist)),$(GATE_X),$(call gate_x_name,$(netlist)));)
	@status=0; \
	for run in rtl $(foreach netlist,$(GATE_X_NETLISTS),$(call gate_x_name,$(netlist))); do \
		$(call gate_x_lines,$(GATE_X),$$run); \
		grep -q "^GATECHECK PASS" $(GATE_X)/$$run.log && tail -n 1 $(GATE_X)/$$run.log | grep -qx "exit 0" || status=1; \
	done; \
	exit $$status

# A copy of the RTL whose SSS search gate is not woken by reset must fail on
# that gate, with every gate watched and with a verdict rather than a crash.
GATE_X_FAULT_PATCH := tests/cases/gate_enable_fault.patch
GATE_X_FAULT_GATE := reset_x_tb.dut.u_sss.u_clock_gate.u_gate.u_icg

gate-xcheck-fault: $(GATE_X_RTL) $(GATE_X_REFERENCE) $(GATE_X_BENCH) $(GATE_X_FAULT_PATCH)
	@rm -rf $(GATE_X_FAULT) && mkdir -p $(GATE_X_FAULT)/rtl
	@cp $(GATE_X_RTL) $(GATE_X_FAULT)/rtl/
	patch -p1 -d $(GATE_X_FAULT) < $(GATE_X_FAULT_PATCH)
	@$(call gate_x_run,$(patsubst rtl/%,$(GATE_X_FAULT)/rtl/%,$(GATE_X_RTL)),$(call gate_count,$(GATE_X_REFERENCE)),$(GATE_X_FAULT),rtl)
	@$(call gate_x_lines,$(GATE_X_FAULT),rtl); \
	log=$(GATE_X_FAULT)/rtl.log; \
	expected=$(call gate_count,$(GATE_X_REFERENCE)); \
	missed=; \
	grep -q "^GATECHECK FAIL" $$log || missed="$$missed verdict"; \
	tail -n 1 $$log | grep -qx "exit 1" || missed="$$missed exit"; \
	grep -qF "unknown gate $(GATE_X_FAULT_GATE) at " $$log || missed="$$missed gate"; \
	[ "$$expected" -gt 0 ] && grep -q "^gates watched: $$expected, expected $$expected," $$log || missed="$$missed count"; \
	if [ -n "$$missed" ]; then echo "gate-xcheck-fault: the broken enable was NOT caught by$$missed"; exit 1; fi; \
	echo "gate-xcheck-fault: caught, $(GATE_X_FAULT_GATE) unknown after reset"

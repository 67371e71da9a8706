# Metal-only ECO on the routed layout of release 1.3
#
# The RTL fix is METAL_PATCH, which rtl/ now holds. The stage changes only
# wiring on met1 to met4 of the finished layout that the flow builds in
# $(BUILD), which stays as it is. That layout is release 1.3's only when the
# flow ran on release 1.3's RTL (a checkout of release 1.3 or 1.4).
#
#   make metal-signoff      layout, GDS, views and sign-off of the ECO
#   make metal-checks       the project's own checks of the ECO's layout

ifeq ($(BUILD),build/flow)

METAL := build/metal
METAL_PATCH := eco/tdd_lead.patch
METAL_SRC := $(METAL)/src
METAL_FLOW := $(METAL)/flow
METAL_RTL := $(RTL:%=$(METAL_SRC)/%)
METAL_DESIGN := $(METAL_SRC)/design.json
METAL_SYNTH := $(METAL_FLOW)/synth/$(TOP).v
METAL_CONFIG := signoff/$(TOP)-metal.toml
METAL_CHECKS := $(METAL)/checks
METAL_LIBERTY := $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)

# Spare cells that the mapping uses, by kind, set from doc/eco.rst before the
# run: an inverter and a buffer beside the armed register, and an inverter, a
# multiplexer and a buffer beside the symbol registers.
METAL_SPARES_GOAL := buf_4:2 inv_2:2 mux2_1:1

.PHONY: metal-rtl metal-synth metal-layout metal-views metal-views-update metal-picture metal-signoff metal-built metal-checks \
	metal-scan-check metal-xcheck metal-gate-xcheck metal-clock-check metal-check-views metal-bench-crossing \
	metal-bench-lead metal-clock-phase metal-spare-check metal-wires-check metal-taps-fault metal-spare-check-fault metal-equiv

$(METAL)/sums/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# patched copy of the RTL, and its design file for sign-off
# The stage holds releases 1.3 and 1.4, so the copy is built as before from
# release 1.3's RTL (rtl/ with the patch reversed) with the patch applied
# again. That is rtl/ itself while both apply exactly, and the build stops
# when they do not.
$(METAL)/sums/src.sum: design.json $(RTL) $(METAL_PATCH) scripts/eco_design.py
metal-rtl: $(METAL_DESIGN)
$(METAL_DESIGN): $(METAL)/sums/src.sum
	$(call release13_rtl,$(METAL_SRC))
	patch --forward -p1 --fuzz=0 --no-backup-if-mismatch -d $(METAL_SRC) < $(METAL_PATCH)
	python3 scripts/eco_design.py design.json $(METAL_SRC) > $@
$(METAL_RTL): $(METAL_DESIGN)

# The patched RTL's synthesis is what sign-off's equivalence compares with.
metal-synth: $(METAL_SYNTH)
$(METAL_SYNTH): $(METAL_DESIGN)
	$(MAKE) synth BUILD=$(METAL_FLOW) RTL="$(METAL_RTL)"

# The nets that the spare logic reads, found and proved on release 1.3's
# routed netlist
$(METAL)/sums/taps.sum: $(BUILD)/final.v scripts/metal_taps.py scripts/eco_cones.py $(SRAM_LIBS)
$(METAL_FLOW)/taps.tcl: $(METAL)/sums/taps.sum
	@mkdir -p $(METAL_FLOW)/logs
	python3 scripts/metal_taps.py $(BUILD)/final.v --liberty $(METAL_LIBERTY) \
		--tcl $@ --report $(METAL_FLOW)/taps.txt > $(METAL_FLOW)/logs/taps.log 2>&1 \
		|| { tail -n 5 $(METAL_FLOW)/logs/taps.log; rm -f $@; exit 1; }
	head -n 1 $(METAL_FLOW)/taps.txt

# groups for the shared signals, which leave the plan's reach to the rest
METAL_ARMED := u_tdd.armed$$_DFF_P_
METAL_SYMBOLS := u_tracker.symbol[0]$$_DFFE_PP_,u_tdd.next_symbol[0]$$_DFF_P_
$(METAL)/sums/groups.sum: $(BUILD)/final.def scripts/metal_groups.py scripts/spare_check.py $(SRAM_LEFS)
$(METAL_FLOW)/groups.tcl: $(METAL)/sums/groups.sum
	@mkdir -p $(METAL_FLOW)/logs
	python3 scripts/metal_groups.py $(BUILD)/final.def --role armed '$(METAL_ARMED)' --role symbol '$(METAL_SYMBOLS)' \
		--reach $(SPARE_REACH) --unit-reach $(SPARE_UNIT_REACH) --macro-lef $(SRAM_LEFS) --tcl $@ \
		> $(METAL_FLOW)/logs/groups.log 2>&1 || { cat $(METAL_FLOW)/logs/groups.log; rm -f $@; exit 1; }
	cat $(METAL_FLOW)/logs/groups.log

# A copy of the netlist with two inputs of output 5's compare gate swapped
# must stop the taps, and a spare goal one buffer short must fail the spare
# check.
METAL_FAULT_NET := _28993_
metal-taps-fault: $(BUILD)/final.v scripts/metal_taps.py tests/cases/metal_taps_fault.py
	@mkdir -p $(METAL)/fault
	python3 tests/cases/metal_taps_fault.py $(BUILD)/final.v $(METAL_FAULT_NET) $(METAL)/fault/final.v
	@if python3 scripts/metal_taps.py $(METAL)/fault/final.v --liberty $(METAL_LIBERTY) --tcl $(METAL)/fault/taps.tcl \
		--report $(METAL)/fault/taps.txt > $(METAL)/fault/taps.log 2>&1; then \
		echo "metal-taps-fault: the taps passed a netlist whose compare gate has swapped inputs"; exit 1; fi
	@tail -n 1 $(METAL)/fault/taps.log
	@grep -q "output 5: no net of the old event logic is the lead compare" $(METAL)/fault/taps.log

metal-spare-check-fault: metal-built
	@mkdir -p $(METAL_CHECKS)/spares_fault
	@if $(call spare_check,$(METAL_FLOW)/final.def,$(METAL_FLOW)/spares.txt --used $(METAL_FLOW)/spares_used.txt \
		--used-goal buf_4:1 inv_2:2 mux2_1:1,$(METAL_CHECKS)/spares_fault/check.log); then \
		echo "metal-spare-check-fault: the check passed a goal one buffer short"; exit 1; fi
	@tail -n 1 $(METAL_CHECKS)/spares_fault/check.log
	@grep -q "^spare-check: FAIL .*used goal" $(METAL_CHECKS)/spares_fault/check.log

# connections, routing of the changed nets with every other wire held, and
# the spliced layout
METAL_ENV = KIT_COPY=$(KIT_COPY) SDC_FUNC=$(SDC_FUNC) FLOW_OUT=$(METAL_FLOW)
$(METAL)/sums/layout.sum: $(BUILD)/final.def $(METAL_FLOW)/taps.tcl $(METAL_FLOW)/groups.tcl flow/metal_eco.tcl flow/metal_route.tcl \
	flow/metal_finish.tcl scripts/metal_splice.py scripts/metal_check.tcl flow/settings.tcl $(SRAM_LIBS) $(SRAM_LEFS)
metal-layout: $(METAL_FLOW)/final.odb
$(METAL_FLOW)/final.odb: $(METAL)/sums/layout.sum
	@mkdir -p $(METAL_FLOW)/logs
	$(METAL_ENV) METAL_START_DEF=$(BUILD)/final.def METAL_TAPS=$(METAL_FLOW)/taps.tcl METAL_GROUPS=$(METAL_FLOW)/groups.tcl \
		METAL_OUT=$(METAL_FLOW) \
		$(call run_layout,flow/metal_eco.tcl,$(METAL_FLOW)/logs/metal_eco.log) \
		|| { grep -h "ERROR\|Error" $(METAL_FLOW)/logs/metal_eco.log; exit 1; }
	@grep -h "^metal" $(METAL_FLOW)/logs/metal_eco.log | grep -v "left unread"
	$(METAL_ENV) METAL_PATCHED_DEF=$(METAL_FLOW)/patched.def METAL_NETS=$(METAL_FLOW)/changed_nets.txt \
		METAL_SCRATCH_DEF=$(METAL_FLOW)/scratch.def \
		$(call run_layout,flow/metal_route.tcl,$(METAL_FLOW)/logs/metal_route.log) \
		|| { grep -h "^metal_route\|ERROR\|Error" $(METAL_FLOW)/logs/metal_route.log; exit 1; }
	@grep -h "^metal_route" $(METAL_FLOW)/logs/metal_route.log
	python3 scripts/metal_splice.py $(METAL_FLOW)/patched.def $(METAL_FLOW)/scratch.def \
		$(METAL_FLOW)/changed_nets.txt $(METAL_FLOW)/final.def
	$(METAL_ENV) METAL_DEF=$(METAL_FLOW)/final.def METAL_NETS=$(METAL_FLOW)/changed_nets.txt \
		$(call run_layout,scripts/metal_check.tcl,$(METAL_FLOW)/logs/metal_check.log) \
		|| { grep -h "^metal_check\|ERROR\|Error" $(METAL_FLOW)/logs/metal_check.log; exit 1; }
	@grep -h "^metal_check" $(METAL_FLOW)/logs/metal_check.log
	cp $(BUILD)/scan_chains.txt $(BUILD)/spares.txt $(METAL_FLOW)/
	$(METAL_ENV) $(call run_layout,flow/metal_finish.tcl,$(METAL_FLOW)/logs/metal_finish.log) \
		|| { grep -h "ERROR\|Error" $(METAL_FLOW)/logs/metal_finish.log; exit 1; }
	@grep -h "^worst slack" $(METAL_FLOW)/logs/metal_finish.log
$(METAL_FLOW)/final.def $(METAL_FLOW)/final.v: $(METAL_FLOW)/final.odb

# GDS and hand-off views of the ECO's layout, by the flow's own rules
METAL_MAKE = $(MAKE) BUILD=$(METAL_FLOW) -o $(METAL_FLOW)/final.odb -o $(METAL_FLOW)/final.def -o $(METAL_FLOW)/final.v -o $(METAL_SYNTH)
metal-views: $(METAL_FLOW)/final.odb
	$(METAL_MAKE) gds views

# Copies the ECO's LEF and Liberty into views/metal/ after a new ECO layout.
# picture of the ECO around its changes, for runs/
metal-picture: metal-built scripts/metal_picture.py
	$${PYTHON_EXE:-python3} scripts/metal_picture.py $(METAL_FLOW)/final.def $(METAL_FLOW)/changed_nets.txt \
		$(METAL_FLOW)/rewired_cells.txt runs/metal_eco.png 900 $(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEFS)

metal-views-update: metal-views
	@mkdir -p views/metal
	cp $(METAL_FLOW)/views/$(TOP).lef $(METAL_FLOW)/views/$(TOP)_ss.lib $(METAL_FLOW)/views/$(TOP)_tt.lib \
		$(METAL_FLOW)/views/$(TOP)_ff.lib views/metal/

# SIGNOFF_FLAGS as for the flow's sign-off
metal-signoff: $(METAL_FLOW)/final.odb $(METAL_SYNTH)
	$(MAKE) metal-views
	@mkdir -p build/signoff
	status=0; \
	$(call signoff_watched,$(METAL_CONFIG),$(TOP)-metal,$(METAL_SIGNOFF_CORES)) || status=1; \
	tail -n 3 build/signoff/$(TOP)-metal.log; \
	$(call signoff_peak,$(TOP)-metal) || status=1; \
	exit $$status

# the project's own checks on the ECO's layout
# They read the ECO's layout as it stands and never start the ECO stage.
metal-built:
	@[ -f $(METAL_FLOW)/final.odb ] && [ -f $(METAL_FLOW)/final.v ] && [ -d $(METAL_FLOW)/views ] || \
		{ echo "metal: no ECO layout with views in $(METAL_FLOW); run make metal-views first"; exit 1; }

metal-scan-check: metal-built
	$(METAL_MAKE) scan-check SCAN_NETLIST=$(METAL_FLOW)/final.v SCAN_CHAINS=$(METAL_FLOW)/scan_chains.txt \
		SCAN_SPARES=$(METAL_FLOW)/spares.txt CHECKS=$(METAL_CHECKS)

metal-xcheck: metal-built
	$(METAL_MAKE) xcheck RTL="$(METAL_RTL)" SYNTH_NETLIST=$(METAL_SYNTH) XCHECK_ROUTED=$(METAL_FLOW)/final.v CHECKS=$(METAL_CHECKS)

metal-gate-xcheck: metal-built
	$(METAL_MAKE) gate-xcheck GATE_X_RTL="$(METAL_RTL)" GATE_X_REFERENCE=$(METAL_SYNTH) \
		GATE_X_NETLISTS="$(METAL_SYNTH) $(METAL_FLOW)/final.v" CHECKS=$(METAL_CHECKS)

# Utilization is release 1.3's, at the start of its placement.
metal-clock-check: metal-built
	cp $(METAL_FLOW)/final.odb $(METAL_FLOW)/routed.odb
	$(METAL_MAKE) -o $(METAL_FLOW)/routed.odb clock-check CLOCK_START_DB=$(BUILD)/scan.odb CHECKS=$(METAL_CHECKS)

metal-check-views: metal-built
	$(METAL_MAKE) check-views

# The equivalence tool's own proof of the patched RTL's synthesis against
# the patched RTL. Sign-off's equiv proves the ECO's netlist equal to that
# synthesis, so the two proofs cover the points that sign-off's rtl check
# leaves to random cycles. On a routed netlist the tool ended with no answer
# (runs/metal_eco.rst).
METAL_EQUIV = $(realpath $(METAL))/equiv
metal-equiv: $(METAL_SYNTH) $(METAL_DESIGN)
	@rm -rf $(METAL_EQUIV) && mkdir -p $(METAL_EQUIV)/inputs
	$(call write_reference,$(METAL_EQUIV)/inputs/reference.v,$(METAL_RTL))
	tclsh scripts/remove_ports.tcl $(METAL_SYNTH) $(METAL_EQUIV)/inputs/netlist.v scan_out
	tclsh scripts/equiv_job.tcl $(TOP) "$(SYNTH_LIBS)" > $(METAL_EQUIV)/job.yaml
	$(call run_equiv,$(METAL_EQUIV),job.yaml,equiv.log)

# the crossing and clock-phase benches on the patched RTL, and the crossing
# bench on the ECO's routed netlist
metal-bench-crossing: metal-built $(METAL_DESIGN)
	$(MAKE) bench-crossing CROSSING_RTL="$(METAL_RTL)" CROSSING_OUT=$(METAL_CHECKS)/crossing
	$(MAKE) bench-crossing CROSSING_RTL=$(METAL_FLOW)/final.v CROSSING_OUT=$(METAL_CHECKS)/crossing_netlist

metal-clock-phase: $(METAL_DESIGN)
	$(MAKE) clock-phase CLOCK_PHASE_RTL="$(METAL_RTL)" CHECKS=$(METAL_CHECKS)

# the LEAD-write bench on the patched RTL and on the ECO's routed netlist
metal-bench-lead: metal-built $(METAL_DESIGN)
	$(MAKE) bench-lead LEAD_RTL="$(METAL_RTL)" LEAD_OUT=$(METAL_CHECKS)/lead
	$(MAKE) bench-lead LEAD_RTL=$(METAL_FLOW)/final.v LEAD_OUT=$(METAL_CHECKS)/lead_netlist

# Spares in use drive logic by design. The reach of the spares left is
# measured and judged as for release 1.3, and the spares in use must be the
# mapping's.
metal-spare-check: metal-built
	@mkdir -p $(METAL_CHECKS)/spares
	@$(call spare_check,$(METAL_FLOW)/final.def,$(METAL_FLOW)/spares.txt --used $(METAL_FLOW)/spares_used.txt \
		--used-goal $(METAL_SPARES_GOAL),$(METAL_CHECKS)/spares/check.log); status=$$?; \
		cat $(METAL_CHECKS)/spares/check.log; exit $$status

# every wire but those of the changed nets as in release 1.3's DEF
metal-wires-check: metal-built
	python3 scripts/metal_wires_check.py $(BUILD)/final.def $(METAL_FLOW)/final.def $(METAL_FLOW)/changed_nets.txt

metal-checks:
	status=0; \
	$(MAKE) metal-bench-lead || status=1; \
	$(MAKE) metal-equiv || status=1; \
	$(MAKE) metal-bench-crossing || status=1; \
	$(MAKE) metal-clock-phase || status=1; \
	$(MAKE) metal-scan-check || status=1; \
	$(MAKE) metal-xcheck || status=1; \
	$(MAKE) metal-gate-xcheck || status=1; \
	$(MAKE) metal-spare-check || status=1; \
	$(MAKE) metal-wires-check || status=1; \
	$(MAKE) metal-clock-check || status=1; \
	$(MAKE) metal-check-views || status=1; \
	exit $$status

endif

# Functional ECO on the routed layout of a release
#
# The RTL fix stands as a patch of rtl/, named by ECO_PATCH. make applies it
# to a copy, synthesizes the copy, and the ECO stage builds the changed
# registers' cones into the routed database that the flow builds from the
# tree, which stays as it is. Release 1.2 was built so from release 1.1 with
# eco/axi_core.patch, which rtl/ has held since release 1.3.
#
#   make eco-signoff ECO_PATCH=eco/NAME.patch

# The layout of the ECO reuses the flow's own rules with BUILD in the ECO's
# folder, where these rules stay out.
ifeq ($(BUILD),build/flow)

ECO := build/eco
ECO_PATCH ?=
ECO_SRC := $(ECO)/src
ECO_FLOW := $(ECO)/flow
ECO_RTL := $(RTL:%=$(ECO_SRC)/%)
ECO_DESIGN := $(ECO_SRC)/design.json
ECO_SYNTH := $(ECO_FLOW)/synth/$(TOP).v
ECO_CONFIG := signoff/$(TOP)-eco.toml
ECO_LIBERTY := $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)
ECO_CHECKS := $(ECO)/checks

.PHONY: eco-built eco-bench-crossing eco-bench-crossing-netlist eco-rtl eco-synth eco-layout eco-views eco-views-update eco-signoff eco-checks eco-scan-check eco-xcheck eco-gate-xcheck eco-clock-check eco-check-views

$(ECO)/sums/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# patched copy of the RTL, and its design file for sign-off
$(ECO)/sums/src.sum: design.json $(RTL) $(ECO_PATCH) scripts/eco_design.py
eco-rtl: $(ECO_DESIGN)
$(ECO_DESIGN): $(ECO)/sums/src.sum
	@[ -n "$(ECO_PATCH)" ] || { echo "eco: no RTL patch; name it with ECO_PATCH="; exit 1; }
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp --parents $(RTL) $(ECO_SRC)/
	patch -p1 -d $(ECO_SRC) < $(ECO_PATCH)
	python3 scripts/eco_design.py design.json $(ECO_SRC) > $@
$(ECO_RTL): $(ECO_DESIGN)

# Synthesis decides by content whether to run, so that the netlist keeps its
# date when the copy is written again unchanged.
eco-synth: $(ECO_SYNTH)
$(ECO_SYNTH): $(ECO_DESIGN)
	$(MAKE) synth BUILD=$(ECO_FLOW) RTL="$(ECO_RTL)"

# The cones come from both syntheses, and the stage starts from release 1.1's
# finished database and chain list.
$(ECO)/sums/layout.sum: $(BUILD)/final.odb $(BUILD)/scan_chains.txt $(SYNTH_NETLIST) $(ECO_SYNTH) \
	scripts/eco_cones.py flow/eco_patch.tcl flow/settings.tcl $(SRAM_LIBS) $(SRAM_LEFS)
eco-layout: $(ECO_FLOW)/final.odb
$(ECO_FLOW)/final.odb: $(ECO)/sums/layout.sum
	@mkdir -p $(ECO_FLOW)/logs
	python3 scripts/eco_cones.py $(SYNTH_NETLIST) $(ECO_SYNTH) --liberty $(ECO_LIBERTY) \
		--tcl $(ECO_FLOW)/cones.tcl --report $(ECO_FLOW)/cones.txt > $(ECO_FLOW)/logs/eco_cones.log 2>&1 \
		|| { tail -n 5 $(ECO_FLOW)/logs/eco_cones.log; exit 1; }
	head -n 3 $(ECO_FLOW)/cones.txt
	ECO_START_DB=$(BUILD)/final.odb ECO_START_CHAINS=$(BUILD)/scan_chains.txt ECO_CONES=$(ECO_FLOW)/cones.tcl FLOW_OUT=$(ECO_FLOW) \
		$(call run_layout,flow/eco_patch.tcl,$(ECO_FLOW)/logs/eco_patch.log) \
		|| { grep -h "Error\|ERROR" $(ECO_FLOW)/logs/eco_patch.log; exit 1; }
	@grep -h "^eco" $(ECO_FLOW)/logs/eco_patch.log
$(ECO_FLOW)/final.def $(ECO_FLOW)/final.v: $(ECO_FLOW)/final.odb

# GDS and hand-off views of the ECO's layout, by the same rules as the flow's
ECO_MAKE = $(MAKE) BUILD=$(ECO_FLOW) -o $(ECO_FLOW)/final.odb -o $(ECO_FLOW)/final.def -o $(ECO_FLOW)/final.v -o $(ECO_SYNTH)
eco-views: $(ECO_FLOW)/final.odb
	$(ECO_MAKE) gds views

# Copies the ECO's LEF and Liberty into views/eco/ after a new ECO layout.
eco-views-update: eco-views
	@mkdir -p views/eco
	cp $(ECO_FLOW)/views/$(TOP).lef $(ECO_FLOW)/views/$(TOP)_ss.lib $(ECO_FLOW)/views/$(TOP)_tt.lib \
		$(ECO_FLOW)/views/$(TOP)_ff.lib views/eco/

# the project's own checks on the ECO's layout
# They read the ECO's layout as it stands and never start the ECO stage.
eco-built:
	@[ -f $(ECO_FLOW)/final.odb ] && [ -f $(ECO_FLOW)/final.v ] && [ -d $(ECO_FLOW)/views ] || \
		{ echo "eco: no ECO layout with views in $(ECO_FLOW); run make eco-views first"; exit 1; }

eco-scan-check: eco-built
	$(ECO_MAKE) scan-check SCAN_NETLIST=$(ECO_FLOW)/final.v SCAN_CHAINS=$(ECO_FLOW)/scan_chains.txt CHECKS=$(ECO_CHECKS)

eco-xcheck: eco-built
	$(ECO_MAKE) xcheck RTL="$(ECO_RTL)" SYNTH_NETLIST=$(ECO_FLOW)/final.v CHECKS=$(ECO_CHECKS)

eco-gate-xcheck: eco-built
	$(ECO_MAKE) gate-xcheck GATE_X_RTL="$(ECO_RTL)" GATE_X_REFERENCE=$(ECO_SYNTH) \
		GATE_X_NETLISTS="$(ECO_SYNTH) $(ECO_FLOW)/final.v" CHECKS=$(ECO_CHECKS)

# Utilization is release 1.1's, at the start of its placement.
eco-clock-check: eco-built
	$(ECO_MAKE) clock-check CLOCK_START_DB=$(BUILD)/scan.odb CHECKS=$(ECO_CHECKS)

# the crossing testbench on the patched RTL
eco-bench-crossing: $(ECO_DESIGN)
	$(MAKE) bench-crossing CROSSING_RTL="$(ECO_RTL)" CROSSING_OUT=$(ECO)/crossing

# and on the ECO's routed netlist, which sign-off's gate-level runs leave out
eco-bench-crossing-netlist: eco-built
	$(ECO_MAKE) bench-crossing CROSSING_RTL=$(ECO_FLOW)/final.v CROSSING_OUT=$(ECO)/crossing_netlist

eco-check-views: eco-built
	$(ECO_MAKE) check-views

eco-checks:
	status=0; \
	$(MAKE) eco-bench-crossing || status=1; \
	$(MAKE) eco-bench-crossing-netlist || status=1; \
	$(MAKE) eco-scan-check || status=1; \
	$(MAKE) eco-xcheck || status=1; \
	$(MAKE) eco-gate-xcheck || status=1; \
	$(MAKE) eco-clock-check || status=1; \
	$(MAKE) eco-check-views || status=1; \
	exit $$status

# SIGNOFF_FLAGS as for the flow's sign-off
eco-signoff: $(ECO_FLOW)/final.odb
	$(MAKE) eco-views
	@mkdir -p build/signoff
	status=0; \
	$(call signoff_watched,$(ECO_CONFIG),$(TOP)-eco,$(SIGNOFF_CORES)) || status=1; \
	tail -n 3 build/signoff/$(TOP)-eco.log; \
	$(call signoff_peak,$(TOP)-eco) || status=1; \
	exit $$status

endif

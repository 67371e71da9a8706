# Cerise-SYNC implementation

TOP := cerise_sync
BUILD ?= build/flow
KIT_COPY := build/kit
SIGNOFF_CONFIG := signoff/$(TOP).toml

PLATFORM := $(FLOW_HOME)/platforms/sky130hd
CELL_LIBS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LIBS := $(foreach sram,$(SRAMS),$(KIT_COPY)/$(sram).lib)
SRAM_LEFS := $(foreach sram,$(SRAMS),$(KIT_COPY)/$(sram).lef)

# RTL files come from design.json once it exists.
RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || ls rtl/*.v)

include tools/tools.mk
include mk/checks.mk
include mk/spares.mk
include mk/lanes.mk
include mk/lockstep.mk
include mk/xprop.mk
include mk/registers.mk
include mk/crossing.mk
include mk/gatecheck.mk
include mk/phase.mk
include mk/lead.mk
include mk/ssb.mk

export TOP THREADS FLOW_HOME PDK_ROOT
export FLOW_OUT := $(BUILD)
export KIT_COPY
export SDC_FUNC := constraints/func.sdc
export SDC_SHIFT := constraints/shift.sdc
export SYNTH_OUT := $(BUILD)/synth
export SYNTH_NETLIST := $(BUILD)/synth/$(TOP).v
export SYNTH_SDC := $(SDC_FUNC)
export SYNTH_LIBS := $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)
export SYNTH_LEFS := $(PLATFORM)/lef/sky130_fd_sc_hd.tlef $(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEFS)
export DONT_USE_CELLS := sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*
export RTL_FILES := $(RTL)
export ECO_SPEF_DIR ?= $(BUILD)/eco_spef
ECO_SPEF := $(ECO_SPEF_DIR)/ss_route_detail.spef $(ECO_SPEF_DIR)/ff_route_detail.spef

# the spare groups' mix, as the layout places them
SPARE_MIX := $(shell sed -n 's/^set spare_mix {\(.*\)}$$/\1/p' flow/settings.tcl)
SPARE_UNIT_REACH := 105

SETTINGS := flow/settings.tcl flow/spares.tcl $(SDC_FUNC) $(SRAM_LIBS) $(SRAM_LEFS)

.PHONY: all synth floorplan scan place_global scan_stitch place cts route_global route_detail eco finish gds ci-flow early equiv check-floorplan \
	check-floorplan-catches pin-ranges pin-ranges-catches pins-routed pins-routed-catches kit picture picture-routed picture-spares signoff views views-update check-views compare-model clean FORCE
.DELETE_ON_ERROR:

all: place

# Run-time copies of the SRAM views: Liberty with a slew limit of
# $(SRAM_INPUT_SLEW) ns on every input but the clocks in place of the 0.04 ns
# that no cell meets, and LEF with an antenna gate area on every input.
kit: $(SRAM_LIBS) $(SRAM_LEFS)

# The kit characterizes the inputs up to 0.04 ns. Repair holds them to what a
# buffer beside the pin gives at ss, so that the tables are extrapolated as
# little as the cells allow.
export SRAM_INPUT_SLEW := 0.15
$(KIT_COPY)/%.lib: $(SRAM_KIT)/lib/%_TT_1p8V_25C.lib Makefile
	@mkdir -p $(@D)
	awk -v limit=$(SRAM_INPUT_SLEW) '/^ *(bus|pin)\(/ { group = $$0 } \
		/max_transition *: *0.04;/ { next } \
		{ print } \
		/direction *: *input;/ && group !~ /clk/ { print "        max_transition : " limit ";" }' $< > $@

$(KIT_COPY)/%.lef: $(SRAM_KIT)/lef/%.lef
	@mkdir -p $(@D)
	awk '{ print } /DIRECTION INPUT ;/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@

# Stage inputs by content: a sum file changes only when what it covers does,
# so a stage reruns on a changed input and never on a touched one.
$(BUILD)/sums/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/sums/synth.sum: $(RTL) tools/synth.tcl $(SDC_FUNC) $(SRAM_LIBS) $(SRAM_LEFS)
$(BUILD)/sums/floorplan.sum: $(SYNTH_NETLIST) flow/floorplan.tcl flow/pins.tsv $(SETTINGS)
$(BUILD)/sums/scan.sum: $(BUILD)/floorplan.odb flow/scan_insert.tcl $(SETTINGS)
$(BUILD)/sums/global.sum: $(BUILD)/scan.odb flow/place_global.tcl $(SETTINGS)
$(BUILD)/sums/stitch.sum: $(BUILD)/global.odb flow/scan_stitch.tcl $(SETTINGS)
$(BUILD)/sums/detail.sum: $(BUILD)/placed.odb flow/place_detail.tcl $(SETTINGS)
$(BUILD)/sums/cts.sum: $(BUILD)/detailed.odb flow/cts.tcl $(SETTINGS)
$(BUILD)/sums/route_global.sum: $(BUILD)/cts.odb flow/route_global.tcl $(SETTINGS)
$(BUILD)/sums/route_detail.sum: $(BUILD)/route_global.odb flow/route_detail.tcl $(SETTINGS)
$(BUILD)/sums/eco.sum: $(BUILD)/route_detail.odb flow/eco.tcl $(SETTINGS) $(ECO_SPEF)
$(BUILD)/sums/finish.sum: $(BUILD)/eco.odb flow/finish.tcl $(SETTINGS)
$(BUILD)/sums/gds.sum: $(BUILD)/final.def scripts/merge_gds.py $(SRAM_LEFS)

# stages
synth: $(SYNTH_NETLIST)
$(SYNTH_NETLIST): $(BUILD)/sums/synth.sum
	@mkdir -p $(SYNTH_OUT) $(BUILD)/logs
	$(call run_synth,$(BUILD)/logs/synth.log)

floorplan: $(BUILD)/floorplan.odb
$(BUILD)/floorplan.odb: $(BUILD)/sums/floorplan.sum
	@mkdir -p $(BUILD)/logs
	$(call run_layout,flow/floorplan.tcl,$(BUILD)/logs/floorplan.log)

scan: $(BUILD)/scan.odb
$(BUILD)/scan.odb: $(BUILD)/sums/scan.sum
	$(call run_layout,flow/scan_insert.tcl,$(BUILD)/logs/scan_insert.log)

place_global: $(BUILD)/global.odb
$(BUILD)/global.odb: $(BUILD)/sums/global.sum
	$(call run_layout,flow/place_global.tcl,$(BUILD)/logs/place_global.log)

scan_stitch: $(BUILD)/placed.odb
$(BUILD)/placed.odb: $(BUILD)/sums/stitch.sum
	$(call run_layout,flow/scan_stitch.tcl,$(BUILD)/logs/scan_stitch.log)
$(BUILD)/placed.def $(BUILD)/placed.v: $(BUILD)/placed.odb

place: $(BUILD)/detailed.odb
$(BUILD)/detailed.odb: $(BUILD)/sums/detail.sum
	$(call run_layout,flow/place_detail.tcl,$(BUILD)/logs/place_detail.log)

# One tree for each pair of gate-copy size (clock_gate_fanouts) and leaf
# size (clock_cluster_sizes), one after the other; the stage keeps the one
# whose latest core_clk register is the earliest at ss, the first of equals.
CTS_GATE_FANOUTS = $(shell sed -n 's/^set clock_gate_fanouts {\(.*\)}$$/\1/p' flow/settings.tcl)
CTS_CLUSTER_SIZES = $(shell sed -n 's/^set clock_cluster_sizes {\(.*\)}$$/\1/p' flow/settings.tcl)
CTS_BUILDS = $(foreach gate,$(CTS_GATE_FANOUTS),$(foreach leaf,$(CTS_CLUSTER_SIZES),$(gate)_$(leaf)))
cts: $(BUILD)/cts.odb
$(BUILD)/cts.odb: $(BUILD)/sums/cts.sum
	@[ -n "$(CTS_GATE_FANOUTS)" ] && [ -n "$(CTS_CLUSTER_SIZES)" ] || { echo "cts: no clock_gate_fanouts or clock_cluster_sizes in flow/settings.tcl"; exit 1; }
	for build in $(CTS_BUILDS); do \
		CTS_GATE_FANOUT=$${build%_*} CTS_CLUSTER_SIZE=$${build#*_} $(call run_layout,flow/cts.tcl,$(BUILD)/logs/cts_$$build.log) || exit 1; \
	done
	@best=; for build in $(CTS_BUILDS); do \
		latest=$$(sed -n 's/^cts: core_clk latest register at ss \([0-9.]*\) ns.*/\1/p' $(BUILD)/logs/cts_$$build.log); \
		[ -n "$$latest" ] || { echo "cts: no latest latency in cts_$$build.log"; exit 1; }; \
		echo "cts: copies and leaves $$build, latest core_clk register at $$latest ns"; \
		if [ -z "$$best" ] || awk "BEGIN { exit !($$latest < $$best_latest) }"; then best=$$build; best_latest=$$latest; fi; \
	done; \
	echo "cts: kept copies and leaves $$best"; \
	cp $(BUILD)/logs/cts_$$best.log $(BUILD)/logs/cts.log; \
	cp $(BUILD)/cts_$$best.def $(BUILD)/cts.def; \
	cp $(BUILD)/cts_$$best.odb $@

route_global: $(BUILD)/route_global.odb
$(BUILD)/route_global.odb: $(BUILD)/sums/route_global.sum
	$(call run_layout,flow/route_global.tcl,$(BUILD)/logs/route_global.log)

route_detail: $(BUILD)/route_detail.odb
$(BUILD)/route_detail.odb: $(BUILD)/sums/route_detail.sum
	$(call run_layout,flow/route_detail.tcl,$(BUILD)/logs/route_detail.log)

# Repairs on the routed layout, on its parasitics as sign-off extracts them
# (ECO_SPEF_DIR, one SPEF for each corner, of the layout that this stage reads).
$(BUILD)/route_detail.def: $(BUILD)/route_detail.odb
$(ECO_SPEF_DIR)/%_route_detail.spef: $(BUILD)/route_detail.def scripts/extract_spef.tcl
	@mkdir -p $(@D)
	SPEF_DEF=$(BUILD)/route_detail.def SPEF_OUT=$@ VIEW_CORNER=$* \
		openroad -threads $(THREADS) -no_splash -exit scripts/extract_spef.tcl > $(BUILD)/logs/eco_spef_$*.log 2>&1

eco: $(BUILD)/eco.odb
$(BUILD)/eco.odb: $(BUILD)/sums/eco.sum
	$(call run_layout,flow/eco.tcl,$(BUILD)/logs/eco.log)

finish: $(BUILD)/final.odb
$(BUILD)/final.odb: $(BUILD)/sums/finish.sum
	$(call run_layout,flow/finish.tcl,$(BUILD)/logs/finish.log)
$(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final.spef: $(BUILD)/final.odb

# the finished database under the name that the clock-target check reads
$(BUILD)/routed.odb: $(BUILD)/final.odb
	cp $< $@

gds: $(BUILD)/$(TOP).gds
$(BUILD)/$(TOP).gds: $(BUILD)/sums/gds.sum
	klayout -zz -r scripts/merge_gds.py -rd tech=$(PLATFORM)/sky130hd.lyt \
		-rd lefs="$(abspath $(PLATFORM)/lef/sky130_fd_sc_hd.tlef $(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEFS))" \
		-rd routed_def=$(BUILD)/final.def -rd top=$(TOP) -rd out=$@ \
		-rd gds="$(PLATFORM)/gds/sky130_fd_sc_hd.gds $(foreach sram,$(SRAMS),$(SRAM_KIT)/gds/$(sram).gds)" \
		> $(BUILD)/logs/gds.log 2>&1

# checks of the placed design
early: $(BUILD)/placed.def
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(BUILD)/placed.def

EQUIV_DIR = $(realpath $(dir $(BUILD)))/$(notdir $(BUILD))/equiv
equiv: $(BUILD)/placed.v
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/inputs
	$(call write_reference,$(EQUIV_DIR)/inputs/reference.v,$(RTL))
	tclsh scripts/remove_ports.tcl $(BUILD)/placed.v $(EQUIV_DIR)/inputs/netlist.v scan_out
	tclsh scripts/equiv_job.tcl $(TOP) "$(SYNTH_LIBS)" > $(EQUIV_DIR)/job.yaml
	$(call run_equiv,$(EQUIV_DIR),job.yaml,equiv.log)

# The present RTL synthesized at LANES = 42 against the RTL frozen with the
# outline, taken from git history.
FROZEN_COMMIT := f2665d3
FROZEN_BUILD ?= build/equiv-frozen
# A patch of the frozen RTL, such as the SRAMs' port 1 clock tie, applied
# before the proof (make equiv-frozen FROZEN_PATCH=tests/cases/port1_clock.patch).
FROZEN_PATCH ?=
FROZEN_DIR = $(realpath $(dir $(FROZEN_BUILD)))/$(notdir $(FROZEN_BUILD))/equiv
FROZEN_RTL = $(FROZEN_BUILD)/frozen
.PHONY: equiv-frozen
equiv-frozen:
	$(MAKE) synth BUILD=$(FROZEN_BUILD) SYNTH_PARAMETERS=LANES=42
	@rm -rf $(FROZEN_DIR) $(FROZEN_RTL) && mkdir -p $(FROZEN_DIR)/inputs $(FROZEN_RTL)
	git archive $(FROZEN_COMMIT) design.json rtl | tar -x -C $(FROZEN_RTL)
	$(if $(FROZEN_PATCH),patch -p1 -d $(FROZEN_RTL) < $(FROZEN_PATCH))
	files=$$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + name for name in json.load(open(sys.argv[1] + "/design.json"))["files"]))' $(FROZEN_RTL)) && \
		$(call write_reference,$(FROZEN_DIR)/inputs/reference.v,$$files)
	tclsh scripts/remove_ports.tcl $(FROZEN_BUILD)/synth/$(TOP).v $(FROZEN_DIR)/inputs/netlist.v scan_out
	tclsh scripts/equiv_job.tcl $(TOP) "$(SYNTH_LIBS)" > $(FROZEN_DIR)/job.yaml
	$(call run_equiv,$(FROZEN_DIR),job.yaml,equiv.log)

check-floorplan: $(BUILD)/placed.odb
	CHECK_DB=$(BUILD)/placed.odb $(call run_layout,scripts/check_floorplan.tcl,$(BUILD)/logs/check_floorplan.log) \
		|| { cat $(BUILD)/logs/check_floorplan.log | grep -i "check:" ; exit 1; }
	@grep "check:" $(BUILD)/logs/check_floorplan.log

# The check must reject a floorplan that breaks its targets.
check-floorplan-catches: $(BUILD)/placed.odb
	@if CHECK_DB=$(BUILD)/placed.odb CHECK_CASE=tests/cases/bad_floorplan.tcl \
		$(call run_layout,scripts/check_floorplan.tcl,$(BUILD)/logs/check_floorplan_bad.log); then \
		echo "check-floorplan passed a bad floorplan"; exit 1; fi
	@grep "check: FAIL" $(BUILD)/logs/check_floorplan_bad.log
	@if CHECK_DB=$(BUILD)/placed.odb CHECK_CASE=tests/cases/moved_pin.tcl \
		$(call run_layout,scripts/check_floorplan.tcl,$(BUILD)/logs/check_floorplan_moved_pin.log); then \
		echo "check-floorplan passed a moved pin"; exit 1; fi
	@grep "check: FAIL pin_table" $(BUILD)/logs/check_floorplan_moved_pin.log

# The pin table against the specification's pin ranges, and a table with a
# pin outside them.
pin-ranges: flow/pins.tsv doc/specification.rst scripts/pin_positions.py
	python3 scripts/pin_positions.py ranges flow/pins.tsv doc/specification.rst

pin-ranges-catches: tests/cases/pins_out_of_range.tsv doc/specification.rst scripts/pin_positions.py
	@mkdir -p $(BUILD)/logs
	@if python3 scripts/pin_positions.py ranges $< doc/specification.rst > $(BUILD)/logs/pin_ranges_bad.log; then \
		echo "pin-ranges passed a pin outside its range"; exit 1; fi
	@grep "FAIL fe_ctrl\[7\]" $(BUILD)/logs/pin_ranges_bad.log

# The routed layout's pins against the table: every column but the status,
# which the floorplan sets to fixed.
PINS_ROUTED := $(BUILD)/logs/pins_routed.tsv
pin_columns = grep -v '^\#' $(1) | cut -f 1-11 | sort
.PHONY: pins-routed pins-routed-catches
pins-routed: $(BUILD)/final.def flow/pins.tsv scripts/pin_positions.py
	@python3 scripts/pin_positions.py write $(BUILD)/final.def $(PINS_ROUTED) "the routed DEF" > /dev/null
	@$(call pin_columns,flow/pins.tsv) > $(PINS_ROUTED).table
	@$(call pin_columns,$(PINS_ROUTED)) > $(PINS_ROUTED).layout
	@diff $(PINS_ROUTED).table $(PINS_ROUTED).layout > $(BUILD)/logs/pins_routed.diff || \
		{ echo "pins-routed: FAIL, pins differ from flow/pins.tsv:"; head -n 8 $(BUILD)/logs/pins_routed.diff; exit 1; }
	@echo "pins-routed: PASS, $$($(call pin_columns,$(PINS_ROUTED)) | wc -l) pins of $(BUILD)/final.def as flow/pins.tsv gives them"

# the same comparison against a table with one pin out of place
pins-routed-catches: $(BUILD)/final.def tests/cases/pins_out_of_range.tsv scripts/pin_positions.py
	@python3 scripts/pin_positions.py write $(BUILD)/final.def $(PINS_ROUTED) "the routed DEF" > /dev/null
	@$(call pin_columns,tests/cases/pins_out_of_range.tsv) > $(PINS_ROUTED).table
	@$(call pin_columns,$(PINS_ROUTED)) > $(PINS_ROUTED).layout
	@if diff $(PINS_ROUTED).table $(PINS_ROUTED).layout > /dev/null; then \
		echo "pins-routed-catches: a moved pin passed"; exit 1; fi
	@echo "pins-routed-catches: the comparison failed on a table with fe_ctrl[7] moved"

ci-flow: $(BUILD)/placed.def
	$(MAKE) early
	$(MAKE) equiv
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-catches
	$(MAKE) pin-ranges pin-ranges-catches

# hand-off views
# Each family is written in a session of its own, and each Liberty model with
# its corner alone. The committed LEF and Liberty under views/ carry the same
# first line as the built ones, so that sign-off can compare them.
VIEWS := $(BUILD)/views
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift
VIEW_LEF := $(VIEWS)/$(TOP).lef
VIEW_NETLISTS := $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP)_pg.v
VIEW_SPEFS := $(VIEW_CORNERS:%=$(VIEWS)/$(TOP)_%.spef)
VIEW_LIBS := $(VIEW_CORNERS:%=$(VIEWS)/$(TOP)_%.lib)
VIEW_SDCS := $(VIEW_MODES:%=$(VIEWS)/$(TOP)_%.sdc)
VIEW_HEADER := Generated by make views from the routed layout of $(TOP)
SDC_HELPER := /opt/signoff/sdc.tcl

# The writer's own first comment line gives way to the project's.
# $(call view_header,FILE,COMMENT)
view_header = sed -i -e '1i $(2)' -e '1{/^\(\#\|\/\*\)/d}' $(1)

views: $(BUILD)/$(TOP).gds $(VIEW_LEF) $(VIEW_NETLISTS) $(VIEW_SPEFS) $(VIEW_LIBS) $(VIEW_SDCS)

VIEW_INPUTS := $(BUILD)/final.odb flow/views.tcl flow/settings.tcl $(SRAM_LEFS)
$(BUILD)/sums/views_lef.sum $(BUILD)/sums/views_netlist.sum: $(VIEW_INPUTS)
$(VIEW_CORNERS:%=$(BUILD)/sums/views_spef_%.sum): $(BUILD)/final.def scripts/extract_spef.tcl flow/settings.tcl $(SRAM_LEFS)
$(VIEW_CORNERS:%=$(BUILD)/sums/views_lib_%.sum): $(BUILD)/sums/views_lib_%.sum: \
	$(VIEWS)/$(TOP)_%.spef $(VIEWS)/func_model.sdc $(SDC_HELPER) $(VIEW_INPUTS) $(SRAM_LIBS)
$(VIEW_MODES:%=$(BUILD)/sums/views_sdc_%.sum): $(BUILD)/sums/views_sdc_%.sum: \
	constraints/%.sdc $(SDC_HELPER) $(VIEW_SPEFS) $(VIEW_INPUTS) $(SRAM_LIBS)

# The abstract writer starts its blockages 1 um below the die, so they are
# trimmed to the outline.
$(VIEW_LEF): $(BUILD)/sums/views_lef.sum
	@mkdir -p $(@D)
	VIEW=lef $(call run_layout,flow/views.tcl,$(BUILD)/logs/views_lef.log)
	sed -i 's/^\( *RECT *0\) -1 /\1 0 /' $@
	$(call view_header,$@,# $(VIEW_HEADER))

$(VIEW_NETLISTS) &: $(BUILD)/sums/views_netlist.sum
	@mkdir -p $(@D)
	VIEW=netlist $(call run_layout,flow/views.tcl,$(BUILD)/logs/views_netlist.log)

# The layout tool's own extraction reads about 12% more capacitance a net than
# sign-off's on the same rules, so the parasitics come from OpenROAD on the
# routed DEF, exactly as sign-off extracts them.
$(VIEWS)/$(TOP)_%.spef: $(BUILD)/sums/views_spef_%.sum
	@mkdir -p $(@D)
	VIEW_CORNER=$* openroad -threads $(THREADS) -no_splash -exit scripts/extract_spef.tcl > $(BUILD)/logs/views_spef_$*.log 2>&1

$(VIEWS)/$(TOP)_%.lib: $(BUILD)/sums/views_lib_%.sum
	VIEW=lib VIEW_CORNER=$* VIEW_SDC=$(VIEWS)/func_model.sdc \
		$(call run_layout,flow/views.tcl,$(BUILD)/logs/views_lib_$*.log)
	$(call view_header,$@,/* $(VIEW_HEADER) */)

# The SDC writer names the slow library in set_driving_cell, which a session
# at another corner does not load, so the name is dropped.
$(VIEWS)/$(TOP)_%.sdc: $(BUILD)/sums/views_sdc_%.sum
	VIEW=sdc VIEW_MODE=$* VIEW_SDC=constraints/$*.sdc \
		$(call run_layout,flow/views.tcl,$(BUILD)/logs/views_sdc_$*.log)
	sed -i '/^set_driving_cell/s/ -library [^ ]*//' $@
	$(call view_header,$@,# $(VIEW_HEADER))

$(VIEWS)/func_model.sdc: $(SDC_FUNC)
	@mkdir -p $(@D)
	sed '/set_driving_cell/d' $< > $@

# Copies the built LEF and Liberty into views/ after a new layout.
views-update: $(VIEW_LEF) $(VIEW_LIBS)
	@mkdir -p views
	cp $^ views/

# Each mode's SDC, each corner's parasitics and model, read back in a fresh
# timer with the kit's libraries and the views' netlist alone.
check-views: $(VIEW_NETLISTS) $(VIEW_SPEFS) $(VIEW_LIBS) $(VIEW_SDCS) scripts/check_views.tcl
	@status=0; \
	for mode in $(VIEW_MODES); do \
		for corner in $(VIEW_CORNERS); do \
			log=$(BUILD)/logs/check_views_$${mode}_$$corner.log; \
			CHECK_MODE=$$mode CHECK_CORNER=$$corner SDC_HELPER=$(SDC_HELPER) \
				sta -no_splash -exit scripts/check_views.tcl > $$log 2>&1 || status=1; \
			grep -h "^check-views:\|^Error" $$log || status=1; \
		done; \
	done; \
	exit $$status

# Port timing of the block against its Liberty model at one corner, with the
# same clocks, drivers, loads and zero port delays on both sides.
MODEL_CORNER ?= ss
compare-model: $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP)_$(MODEL_CORNER).spef $(VIEWS)/$(TOP)_$(MODEL_CORNER).lib scripts/compare_model.tcl
	@mkdir -p $(BUILD)/compare
	@for side in block model; do \
		COMPARE_SIDE=$$side COMPARE_CORNER=$(MODEL_CORNER) COMPARE_FILE=$(BUILD)/compare/block_$(MODEL_CORNER).txt \
			sta -no_splash -exit scripts/compare_model.tcl > $(BUILD)/logs/compare_$${side}_$(MODEL_CORNER).log 2>&1 || exit 1; \
	done
	@grep "^model-compare:" $(BUILD)/logs/compare_model_$(MODEL_CORNER).log

# Sign-off cores
# Every sign-off runs on a pinned number of cores, which its checks share,
# and the power workload's compile takes up to four of them. A sampler beside
# each run logs the memory in use every 15 s, and a peak above the limit
# fails the target (runs/signoff_memory.rst).
SIGNOFF_CORES ?= 8
SIGNOFF_MEMORY_LIMIT_GB := 40

# $(call signoff_watched,CONFIG,NAME,CORES)
signoff_watched = rm -f build/signoff/$(2).memory; \
	python3 scripts/mem_sampler.py watch build/signoff/$(2).memory -- \
		signoff run $(1) -j $(3) $(SIGNOFF_FLAGS) --out build/signoff/$(2) > build/signoff/$(2).log 2>&1

# $(call signoff_peak,NAME)
signoff_peak = python3 scripts/mem_sampler.py peak build/signoff/$(1).memory --limit-gb $(SIGNOFF_MEMORY_LIMIT_GB)

# The peak step must fail on a sample line it cannot read and on a peak over
# the limit.
.PHONY: memory-peak-fault
memory-peak-fault: scripts/mem_sampler.py tests/cases/memory_unreadable.txt tests/cases/memory_over_limit.txt
	@python3 scripts/mem_sampler.py peak tests/cases/memory_unreadable.txt --limit-gb $(SIGNOFF_MEMORY_LIMIT_GB) && \
		{ echo "memory-peak-fault: an unreadable sample passed"; exit 1; } || true
	@python3 scripts/mem_sampler.py peak tests/cases/memory_over_limit.txt --limit-gb $(SIGNOFF_MEMORY_LIMIT_GB) && \
		{ echo "memory-peak-fault: a peak over the limit passed"; exit 1; } || true
	@python3 scripts/mem_sampler.py peak /dev/null && { echo "memory-peak-fault: an empty log passed"; exit 1; } || true
	@echo "memory-peak-fault: the peak step failed on all three bad logs"

# Sign-off of the layout, followed by the project's own checks of what
# sign-off does not measure. Every step runs even when an earlier one fails.
# SIGNOFF_FLAGS=--record writes runs/signoff.csv from the run.
signoff: $(BUILD)/$(TOP).gds $(BUILD)/final.def views
	@mkdir -p build/signoff
	status=0; \
	$(call signoff_watched,$(SIGNOFF_CONFIG),$(TOP),$(SIGNOFF_CORES)) || status=1; \
	tail -n 3 build/signoff/$(TOP).log; \
	$(call signoff_peak,$(TOP)) || status=1; \
	$(MAKE) routed-checks || status=1; \
	exit $$status

# The project's checks of the routed layout as it stands. They read the
# layout and never start a stage of the flow.
ROUTED_CHECKS := build/checks/routed
.PHONY: routed-built routed-checks
routed-built:
	@for file in $(BUILD)/final.odb $(BUILD)/final.v $(BUILD)/final.def $(BUILD)/scan_chains.txt $(BUILD)/spares.txt; do \
		[ -f $$file ] || { echo "routed-checks: no $$file; build the layout first"; exit 1; }; \
	done

routed-checks: routed-built
	status=0; \
	$(MAKE) -o $(BUILD)/final.odb scan-check SCAN_NETLIST=$(BUILD)/final.v SCAN_SPARES=$(BUILD)/spares.txt || status=1; \
	$(MAKE) -o $(BUILD)/final.odb xcheck XCHECK_ROUTED=$(BUILD)/final.v || status=1; \
	$(MAKE) -o $(BUILD)/final.odb gate-xcheck GATE_X_NETLISTS="$(SYNTH_NETLIST) $(BUILD)/final.v" || status=1; \
	$(MAKE) bench-crossing || status=1; \
	$(MAKE) -o $(BUILD)/final.odb bench-crossing CROSSING_RTL=$(BUILD)/final.v CROSSING_OUT=$(ROUTED_CHECKS)/crossing || status=1; \
	$(MAKE) bench-lead || status=1; \
	$(MAKE) -o $(BUILD)/final.odb bench-lead LEAD_RTL=$(BUILD)/final.v LEAD_OUT=$(ROUTED_CHECKS)/lead || status=1; \
	$(MAKE) bench-ssb || status=1; \
	$(MAKE) -o $(BUILD)/final.odb bench-ssb SSB_RTL=$(BUILD)/final.v SSB_LANES=42 SSB_OUT=$(ROUTED_CHECKS)/ssb || status=1; \
	$(MAKE) clock-phase || status=1; \
	$(MAKE) -o $(BUILD)/final.odb clock-phase CLOCK_PHASE_RTL=$(BUILD)/final.v CHECKS=$(ROUTED_CHECKS) || status=1; \
	$(MAKE) -o $(BUILD)/final.odb spare-check || status=1; \
	$(MAKE) -o $(BUILD)/final.def pins-routed pins-routed-catches || status=1; \
	cp $(BUILD)/final.odb $(BUILD)/routed.odb; \
	$(MAKE) -o $(BUILD)/final.odb -o $(BUILD)/routed.odb clock-check || status=1; \
	$(MAKE) -o $(BUILD)/final.odb -o $(BUILD)/routed.odb clock-insertion || status=1; \
	$(MAKE) -o $(BUILD)/final.odb check-views || status=1; \
	exit $$status

# layout picture of the placed design
PICTURE ?= runs/placed.png
picture: $(BUILD)/detailed.def
	@mkdir -p $(dir $(PICTURE))
	PICTURE_DEF=$(BUILD)/detailed.def PICTURE_PNG=$(PICTURE) QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -exit scripts/picture.tcl > $(BUILD)/logs/picture.log 2>&1
$(BUILD)/detailed.def: $(BUILD)/detailed.odb

# small picture of the routed layout for the README
picture-routed: $(BUILD)/final.def
	PICTURE_WIDTH=640 PICTURE_DEF=$(BUILD)/final.def PICTURE_PNG=runs/routed.png QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -exit scripts/picture.tcl > $(BUILD)/logs/picture_routed.log 2>&1

# the spare groups of the routed layout, drawn by KLayout's Python module
picture-spares: $(BUILD)/final.def scripts/spare_picture.py $(SRAM_LEFS)
	$${PYTHON_EXE:-python3} scripts/spare_picture.py $(BUILD)/final.def runs/spares.png 640 $(SRAM_LEFS)

clean:
	rm -rf $(BUILD)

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
export ECO_SPEF_DIR ?=
ECO_SPEF := $(if $(ECO_SPEF_DIR),$(wildcard $(ECO_SPEF_DIR)/*.spef))

SETTINGS := flow/settings.tcl $(SDC_FUNC) $(SRAM_LIBS) $(SRAM_LEFS)

.PHONY: all synth floorplan scan place_global scan_stitch place cts route_global route_detail eco finish gds ci-flow early equiv check-floorplan \
	check-floorplan-catches kit picture picture-routed signoff views clean FORCE
.DELETE_ON_ERROR:

all: place

# Run-time copies of the SRAM views: Liberty without the 0.04 ns pin-slew
# limit, and LEF with an antenna gate area on every input.
kit: $(SRAM_LIBS) $(SRAM_LEFS)

$(KIT_COPY)/%.lib: $(SRAM_KIT)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0.04;/d' $< > $@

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
$(BUILD)/sums/floorplan.sum: $(SYNTH_NETLIST) flow/floorplan.tcl $(SETTINGS)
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

cts: $(BUILD)/cts.odb
$(BUILD)/cts.odb: $(BUILD)/sums/cts.sum
	$(call run_layout,flow/cts.tcl,$(BUILD)/logs/cts.log)

route_global: $(BUILD)/route_global.odb
$(BUILD)/route_global.odb: $(BUILD)/sums/route_global.sum
	$(call run_layout,flow/route_global.tcl,$(BUILD)/logs/route_global.log)

route_detail: $(BUILD)/route_detail.odb
$(BUILD)/route_detail.odb: $(BUILD)/sums/route_detail.sum
	$(call run_layout,flow/route_detail.tcl,$(BUILD)/logs/route_detail.log)

# Repairs on the routed layout, optionally on sign-off's parasitics
# (ECO_SPEF_DIR, one SPEF for each corner, of the layout that this stage reads).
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
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/placed.def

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
FROZEN_DIR = $(realpath $(dir $(FROZEN_BUILD)))/$(notdir $(FROZEN_BUILD))/equiv
FROZEN_RTL = $(FROZEN_BUILD)/frozen
.PHONY: equiv-frozen
equiv-frozen:
	$(MAKE) synth BUILD=$(FROZEN_BUILD) SYNTH_PARAMETERS=LANES=42
	@rm -rf $(FROZEN_DIR) $(FROZEN_RTL) && mkdir -p $(FROZEN_DIR)/inputs $(FROZEN_RTL)
	git archive $(FROZEN_COMMIT) design.json rtl | tar -x -C $(FROZEN_RTL)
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

ci-flow: $(BUILD)/placed.def
	$(MAKE) early
	$(MAKE) equiv
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-catches

# hand-off views, one session a corner
VIEW_CORNERS := ss tt ff
views: $(foreach corner,$(VIEW_CORNERS),$(BUILD)/views/$(TOP)_$(corner).lib)
$(BUILD)/views/$(TOP)_%.lib: $(BUILD)/final.odb flow/views.tcl $(BUILD)/views/func_view.sdc
	VIEW_CORNER=$* SDC_VIEW=$(BUILD)/views/func_view.sdc \
		$(call run_layout,flow/views.tcl,$(BUILD)/logs/views_$*.log)
$(BUILD)/views/func_view.sdc: $(SDC_FUNC)
	@mkdir -p $(@D)
	sed '/set_driving_cell/d' $< > $@

# Sign-off of the whole block, then the project's own checks of what it does
# not measure. Every step runs even when an earlier one fails.
signoff: $(BUILD)/$(TOP).gds $(BUILD)/final.def views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/$(TOP) || status=1; \
	$(MAKE) scan-check || status=1; \
	$(MAKE) xcheck || status=1; \
	$(MAKE) clock-check || status=1; \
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

clean:
	rm -rf $(BUILD)

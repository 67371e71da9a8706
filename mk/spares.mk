# Spare cell groups of the routed layout

SPARE_DEF ?= $(BUILD)/final.def
SPARE_LIST ?= $(BUILD)/spares.txt
SPARE_MIX ?=
SPARE_REACH ?= 150
SPARE_UNIT_REACH ?= 100
SPARES := $(CHECKS)/spares
SPARE_FAULT := $(CHECKS)/spare_fault
SPARE_FAULT_DEF ?= tests/cases/spares_small.def
SPARE_FAULT_LIST ?= tests/cases/spares_small.txt

.PHONY: spare-check spare-check-fault

# $(call spare_check,DEF,LIST,LOG)
spare_check = python3 scripts/spare_check.py $(1) $(2) --mix $(SPARE_MIX) \
	--reach $(SPARE_REACH) --unit-reach $(SPARE_UNIT_REACH) --macro-lef $(SRAM_LEFS) > $(3)

# The DEF and the list are read as they stand and never rebuilt here, so that
# the check does not start the layout stages.
spare-check: scripts/spare_check.py $(SRAM_LEFS)
	@mkdir -p $(SPARES)
	@$(call spare_check,$(SPARE_DEF),$(SPARE_LIST),$(SPARES)/check.log); status=$$?; \
		cat $(SPARES)/check.log; exit $$status

# The clean copy must pass, and each faulty copy must fail with its own
# reason. The small case is the default, and SPARE_FAULT_DEF and
# SPARE_FAULT_LIST can point at a layout with spares instead.
spare-check-fault: scripts/spare_check.py tests/cases/spare_faults.py $(SRAM_LEFS)
	@rm -rf $(SPARE_FAULT) && mkdir -p $(SPARE_FAULT)
	python3 tests/cases/spare_faults.py $(SPARE_FAULT_DEF) $(SPARE_FAULT_LIST) $(SPARE_FAULT)
	@$(call spare_check,$(SPARE_FAULT_DEF),$(SPARE_FAULT_LIST),$(SPARE_FAULT)/clean.log); status=$$?; \
		echo "clean: $$(tail -n 1 $(SPARE_FAULT)/clean.log)"; \
		[ $$status -eq 0 ] || { echo "spare-check-fault: the clean copy does not pass"; exit 1; }
	@missed=; \
	for case in missing:missing output:output_drives moved:reach untied:untied_input; do \
		copy=$${case%%:*}; reason=$$(echo $${case#*:} | tr _ ' '); \
		$(call spare_check,$(SPARE_FAULT)/$$copy.def,$(SPARE_FAULT_LIST),$(SPARE_FAULT)/$$copy.log); status=$$?; \
		verdict=$$(grep '^spare-check: FAIL' $(SPARE_FAULT)/$$copy.log); \
		echo "$$copy: $${verdict:-no verdict, exit $$status}"; \
		[ $$status -eq 1 ] && echo "$$verdict" | grep -qE "(FAIL |, )$$reason \(" || missed="$$missed $$copy"; \
	done; \
	if [ -n "$$missed" ]; then echo "spare-check-fault: NOT caught:$$missed"; exit 1; fi; \
	echo "spare-check-fault: caught, every faulty copy fails with its reason"

# Hand-off files written from the final databases

HANDOFF_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
HANDOFF_MAKEFILE := $(abspath $(firstword $(MAKEFILE_LIST)))
HANDOFF ?= $(PROJECT_DIR)/build/handoff
HANDOFF_LEVELS = rse_bank rse
HANDOFF_MODES = func bist shift
STA ?= sta
include $(HANDOFF_SCRIPTS)/top_database.mk

# Final results of a level as handed off
handoff_results = $(if $(filter rse,$(1)),$(TOP_RESULTS),$(call results,$(1)))

# Stamp the top's netlist, so that its files are written again when TOP_CONFIG turns to an older database
$(eval $(call content_stamp,$(HANDOFF)/rse/netlist.stamp,$(TOP_RESULTS)/6_final.v))
handoff_stamp = $(if $(filter rse,$(1)),$(HANDOFF)/rse/netlist.stamp)

.PHONY: handoff-files check-sdc check-pin-order test-pin-order check-abstract test-abstract

# Scan description of each level, traced from its routed netlist
# Test mode stays high and memory BIST off through shift and capture alike.
SCAN_CONSTANTS = --constant test_mode=1 --constant mbist_en=0

$(HANDOFF)/rse_bank/rse_bank_scan.txt: $(call results,rse_bank)/6_final.v $(HANDOFF_SCRIPTS)/scan_description.py
	@mkdir -p $(@D)
	python3 $(HANDOFF_SCRIPTS)/scan_description.py --netlist $< $(SCAN_CONSTANTS) --out $@

$(HANDOFF)/rse/rse_scan.txt: $(TOP_RESULTS)/6_final.v $(call results,rse_bank)/6_final.v $(HANDOFF_SCRIPTS)/scan_description.py \
		$(HANDOFF)/rse/netlist.stamp
	@mkdir -p $(@D)
	python3 $(HANDOFF_SCRIPTS)/scan_description.py --netlist $< --block $(word 2,$^) $(SCAN_CONSTANTS) --out $@

# Write the constraints of one mode of a level from its final database
# The logs stay in the hand-off folder, so that the layout folders are only read.
# $(1) level, $(2) mode
define mode_sdc
$(HANDOFF)/$(1)/$(1)_$(2).sdc: $(call handoff_results,$(1))/6_final.odb $(call handoff_results,$(1))/6_final.spef \
		$(PROJECT_DIR)/constraints/$(1).sdc $(FLOW_DIR)/mode_sdc.tcl $(call handoff_stamp,$(1))
	@mkdir -p $$(@D) $(HANDOFF)/logs/$(1)
	@echo "handoff: writing the $(2) constraints of $(1) from $(call handoff_results,$(1))/6_final.odb"
	@SIGNOFF_MODE=$(2) $$(call level_make,$(1)) run RUN_SCRIPT=$(FLOW_DIR)/mode_sdc.tcl RUN_LOG_NAME_STEM=sdc_$(2) \
		LOG_DIR=$(HANDOFF)/logs/$(1) SDC_DATABASE=$(call handoff_results,$(1))/6_final.odb \
		SDC_SPEF=$(call handoff_results,$(1))/6_final.spef SDC_OUTPUT=$$@ \
		> $(HANDOFF)/logs/$(1)/sdc_$(2).make.log 2>&1 || { tail -20 $(HANDOFF)/logs/$(1)/sdc_$(2).make.log; rm -f $$@; exit 1; }
	@test -s $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call mode_sdc,$(level),$(mode)))))

# Write the pins of each edge of a level from its final DEF
# $(1) level, $(2) DEF
define pin_files
$(HANDOFF)/$(1)/$(1)_pins_north.txt: $(2) $(HANDOFF_SCRIPTS)/pin_files.py
	@mkdir -p $$(@D)
	python3 $(HANDOFF_SCRIPTS)/pin_files.py --def $$< --out $$(@D)
endef
$(eval $(call pin_files,rse_bank,$(call results,rse_bank)/6_final.def))
$(eval $(call pin_files,rse,$(TOP_PIN_DEF)))

# Spare cells of the top, as placed before its first global placement
$(HANDOFF)/rse/rse_spare_cells.txt: $(TOP_RESULTS)/spare_cells.txt $(TOP_RESULTS)/6_final.odb
	@mkdir -p $(@D)
	cp $< $@

HANDOFF_FILES = $(HANDOFF)/rse_bank/rse_bank_scan.txt $(HANDOFF)/rse/rse_scan.txt $(HANDOFF)/rse/rse_spare_cells.txt \
	$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(level)/$(level)_$(mode).sdc)) \
	$(HANDOFF)/rse/rse_pins_north.txt $(HANDOFF)/rse_bank/rse_bank_pins_north.txt

handoff-files: $(HANDOFF_FILES)

# Read each mode's SDC back in the static timer with the final netlist
# Any warning after the SDC is opened fails the check, since it names an object that the netlist lacks.
# $(1) level, $(2) mode
define sdc_check
echo "check-sdc: $(1) $(2)"; \
log=$(HANDOFF)/check/sdc_$(1)_$(2).log; \
CHECK_DESIGN=$(1) CHECK_MODE=$(2) CHECK_SDC=$(HANDOFF)/$(1)/$(1)_$(2).sdc CHECK_NETLIST=$(call handoff_results,$(1))/6_final.v \
	CHECK_LIBERTY="$(shell $(call level_make,$(1)) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')" \
	$(STA) -no_init -no_splash -exit $(HANDOFF_SCRIPTS)/check_sdc.tcl > $$log 2>&1; \
status=$$?; \
warnings=$$(sed -n '/^check sdc: reading/,$$p' $$log | grep -ci "warning\|error"); \
grep "^check sdc: .*\(clocks\|FAIL\)" $$log; \
if [ $$status -ne 0 ] || [ "$$warnings" -ne 0 ] || ! grep -q "^check sdc: mode settings PASS" $$log; then \
	sed -n '/^check sdc: reading/,$$p' $$log | grep -i "warning\|error" | head -5; \
	echo "check-sdc: FAIL $(1) $(2), exit $$status, $$warnings warnings, see $$log"; failed=$$((failed + 1)); \
fi;
endef

check-sdc: $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(level)/$(level)_$(mode).sdc))
	@mkdir -p $(HANDOFF)/check
	@failed=0; \
	$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(call sdc_check,$(level),$(mode)))) \
	if [ $$failed -ne 0 ]; then echo "check-sdc: FAIL, $$failed of 6 files"; exit 1; fi; \
	echo "check-sdc: PASS, every mode of both levels reads back without a warning"

# Hold the pin files to the integration notes and the layout's order
PIN_ORDER_CHECK = python3 $(HANDOFF_SCRIPTS)/check_pin_order.py --document $(PROJECT_DIR)/doc/integration.rst \
	--layout-order $(FLOW_DIR)/rse/pin_order.tcl

check-pin-order: $(HANDOFF)/rse/rse_pins_north.txt
	$(PIN_ORDER_CHECK) --pins $(HANDOFF)/rse

# Show that the check reports two north pins swapped in a copy of the final DEF
PIN_SWAP = wf_spill_data[100] wf_spill_data[101]
PIN_TEST = $(HANDOFF)/check/pin_order_swap

test-pin-order: $(TOP_RESULTS)/6_final.def
	@mkdir -p $(PIN_TEST)
	python3 $(PROJECT_DIR)/tests/cases/pin_order_swap.py $< $(PIN_TEST)/6_final.def $(PIN_SWAP)
	python3 $(HANDOFF_SCRIPTS)/pin_files.py --def $(PIN_TEST)/6_final.def --out $(PIN_TEST)
	@if $(PIN_ORDER_CHECK) --pins $(PIN_TEST) > $(PIN_TEST)/check.log 2>&1; then \
		cat $(PIN_TEST)/check.log; echo "test-pin-order: the check passed a swapped pin"; exit 1; fi
	@grep "FAIL" $(PIN_TEST)/check.log
	@for pin in $(PIN_SWAP); do \
		grep -Fq "north: rse_pins_north.txt has $$pin at position" $(PIN_TEST)/check.log || \
			{ echo "test-pin-order: $$pin was not reported"; exit 1; }; \
	done
	@test "$$(grep -c 'FAIL \(north\|south\|west\):' $(PIN_TEST)/check.log)" -eq 2 || \
		{ echo "test-pin-order: the check reported more than the swap"; exit 1; }
	@echo "test-pin-order: PASS, the check reported the swapped pins and nothing else"

# Hold the top's abstract to the outline and pins of the database that it is handed off with
ABSTRACT_CHECK = python3 $(HANDOFF_SCRIPTS)/check_abstract.py

check-abstract: $(TOP_RESULTS)/6_final.def
	$(ABSTRACT_CHECK) --lef $(HANDOFF)/rse/rse.lef --def $<

# Show that the check reports two signal pins that trade places in a copy of the final DEF
ABSTRACT_TEST = $(HANDOFF)/check/abstract_swap

test-abstract: $(TOP_RESULTS)/6_final.def $(TOP_ABSTRACT)
	@mkdir -p $(ABSTRACT_TEST)
	python3 $(PROJECT_DIR)/tests/cases/pin_order_swap.py $< $(ABSTRACT_TEST)/6_final.def $(PIN_SWAP)
	@if $(ABSTRACT_CHECK) --lef $(TOP_ABSTRACT) --def $(ABSTRACT_TEST)/6_final.def > $(ABSTRACT_TEST)/check.log 2>&1; then \
		cat $(ABSTRACT_TEST)/check.log; echo "test-abstract: the check passed two moved pins"; exit 1; fi
	@grep "FAIL" $(ABSTRACT_TEST)/check.log
	@for pin in $(PIN_SWAP); do \
		grep -Fq "FAIL pin $$pin " $(ABSTRACT_TEST)/check.log || \
			{ echo "test-abstract: $$pin was not reported"; exit 1; }; \
	done
	@test "$$(grep -c 'FAIL' $(ABSTRACT_TEST)/check.log)" -eq 3 || \
		{ echo "test-abstract: the check reported more than the two pins"; exit 1; }
	@echo "test-abstract: PASS, the check reported the moved pins and nothing else"

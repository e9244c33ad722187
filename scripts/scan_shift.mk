# Scan shift simulation of the routed levels

SCAN_SHIFT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SCAN_SHIFT_BUILD = $(FLOW_BUILD)/scan_shift
SCAN_SHIFT_LIMIT ?= 600

# Shift every chain of a routed top
# $(1) results folder of the top, $(2) output folder
define scan_shift_run
tclsh $(SCAN_SHIFT_DIR)/scan_shift.tcl -top $(1) -bank $(call results,rse_bank) -out $(2) \
	-cells $(FLOW_HOME)/platforms/asap7/verilog/stdcell -macros $(PROJECT_DIR)/rtl/models \
	-simulator "$(SCAN_SHIFT_SIM)" -limit $(SCAN_SHIFT_LIMIT)
endef

.PHONY: scan-shift test-scan-shift

scan-shift:
	$(call scan_shift_run,$(call results,rse),$(SCAN_SHIFT_BUILD)/routed)

# Show that the check fails on a top with one cut and one skipped scan connection
test-scan-shift:
	tclsh $(PROJECT_DIR)/tests/cases/scan_chain_faults.tcl $(call results,rse) $(SCAN_SHIFT_BUILD)/faults/results
	@if $(call scan_shift_run,$(SCAN_SHIFT_BUILD)/faults/results,$(SCAN_SHIFT_BUILD)/faults) \
		> $(SCAN_SHIFT_BUILD)/faults/check.log 2>&1; then \
		echo "test-scan-shift: the check passed broken chains"; exit 1; fi
	@grep "^chain" $(SCAN_SHIFT_BUILD)/faults/check.log
	@grep -Eq "^chain +3 +unknown at scan_out .* FAIL$$" $(SCAN_SHIFT_BUILD)/faults/check.log || \
		{ echo "test-scan-shift: chain 3 did not fail on unknowns"; exit 1; }
	@grep -Eq "^chain +8 +length [0-9]+ inverts [01], expected .* FAIL$$" $(SCAN_SHIFT_BUILD)/faults/check.log || \
		{ echo "test-scan-shift: chain 8 did not fail on its length"; exit 1; }
	@test "$$(grep -Ec '^chain +[0-9]+ .* PASS$$' $(SCAN_SHIFT_BUILD)/faults/check.log)" -eq 10 || \
		{ echo "test-scan-shift: the intact chains did not all pass"; exit 1; }
	@echo "test-scan-shift: the check failed on both broken chains and passed the other ten"

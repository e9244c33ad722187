# Scan shift simulation of the routed levels

SCAN_SHIFT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SCAN_SHIFT_BUILD = $(FLOW_BUILD)/scan_shift
SCAN_SHIFT_LIMIT ?= 600
SCAN_DESCRIPTION = $(HANDOFF)/rse/rse_scan.txt

# Shift every chain of a routed top
# Each chain is compared with the chain report in the top's own results.
# $(1) results folder of the top, $(2) output folder, $(3) scan description to compare, if any
define scan_shift_run
tclsh $(SCAN_SHIFT_DIR)/scan_shift.tcl -top $(1) -bank $(call results,rse_bank) -out $(2) \
	-cells $(FLOW_HOME)/platforms/asap7/verilog/stdcell -macros $(PROJECT_DIR)/rtl/models \
	-simulator "$(SCAN_SHIFT_SIM)" -limit $(SCAN_SHIFT_LIMIT) $(if $(3),-description $(3))
endef

.PHONY: scan-shift test-scan-shift test-scan-description

scan-shift: $(SCAN_DESCRIPTION)
	$(call scan_shift_run,$(TOP_RESULTS),$(SCAN_SHIFT_BUILD)/routed,$(SCAN_DESCRIPTION))

# Show that the check fails on a top with one cut and one skipped scan connection
test-scan-shift:
	tclsh $(PROJECT_DIR)/tests/cases/scan_chain_faults.tcl $(TOP_RESULTS) $(SCAN_SHIFT_BUILD)/faults/results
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

# Show that the check fails on a scan description with two cells swapped and one length wrong
test-scan-description: $(SCAN_DESCRIPTION)
	@mkdir -p $(SCAN_SHIFT_BUILD)/description
	python3 $(PROJECT_DIR)/tests/cases/scan_description_faults.py $< $(SCAN_SHIFT_BUILD)/description/rse_scan.txt
	@if $(call scan_shift_run,$(TOP_RESULTS),$(SCAN_SHIFT_BUILD)/description,$(SCAN_SHIFT_BUILD)/description/rse_scan.txt) \
		> $(SCAN_SHIFT_BUILD)/description/check.log 2>&1; then \
		echo "test-scan-description: the check passed a tampered description"; exit 1; fi
	@grep "description:" $(SCAN_SHIFT_BUILD)/description/check.log
	@grep -Eq "description: chain 4 differs from the chain report at element [0-9]+" $(SCAN_SHIFT_BUILD)/description/check.log || \
		{ echo "test-scan-description: the swap in chain 4 was not reported"; exit 1; }
	@grep -Eq "description: chain 9 length is [0-9]+, the chain report gives" $(SCAN_SHIFT_BUILD)/description/check.log || \
		{ echo "test-scan-description: the length of chain 9 was not reported"; exit 1; }
	@grep -Eq "description: chain 9 shifts with length [0-9]+" $(SCAN_SHIFT_BUILD)/description/check.log || \
		{ echo "test-scan-description: the shifted length of chain 9 was not compared"; exit 1; }
	@test "$$(grep -c 'scan shift: description:' $(SCAN_SHIFT_BUILD)/description/check.log)" -eq 3 || \
		{ echo "test-scan-description: the check reported more than the two faults"; exit 1; }
	@test "$$(grep -Ec '^chain +[0-9]+ .* PASS$$' $(SCAN_SHIFT_BUILD)/description/check.log)" -eq 12 || \
		{ echo "test-scan-description: the chains themselves did not all shift"; exit 1; }
	@echo "test-scan-description: the check failed on the swapped cells and the wrong length, and on nothing else"

# Flat timing across the hierarchy

FLAT_SCRIPT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/flat_timing.tcl
FLAT_MAKEFILE := $(abspath $(firstword $(MAKEFILE_LIST)))
FLAT_BUILD ?= $(FLOW_BUILD)/flat_timing
FLAT_MODES ?= func bist shift
FLAT_CORNERS ?= SS FF
FLAT_PATHS ?= 5
FLAT_BRANCH_MARGIN ?= 60
FLAT_UNANNOTATED_LIMIT ?= 10

# Final netlists and parasitics of both levels
FLAT_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
FLAT_TOP_SPEF ?= $(TOP_RESULTS)/6_final.spef
FLAT_BANK_NETLIST ?= $(call results,rse_bank)/6_final.v
FLAT_BANK_SPEF ?= $(call results,rse_bank)/6_final.spef
FLAT_SDC ?= $(PROJECT_DIR)/constraints/rse.sdc
FLAT_BANK_SDC ?= $(PROJECT_DIR)/constraints/rse_bank.sdc
FLAT_SDC_OVERRIDE ?=

# The top's own timing, from the flow's final report and from sign-off
FLAT_TOP_REPORT ?= $(TOP_REPORTS)/6_finish.rpt
FLAT_TOP_LOG ?= $(TOP_LOGS)/6_report.log
FLAT_TOP_METRICS ?= $(TOP_LOGS)/6_report.json
FLAT_SIGNOFF_REPORT ?= $(PROJECT_DIR)/$(TOP_SIGNOFF)/report.json

# Liberty of one corner as both levels' settings give it, without the bank's own timing views
# $(1) SLOW or FAST
flat_libraries = $(filter-out $(FLOW_BUILD)/rse_bank/views/%, \
	$(foreach level,rse rse_bank,$(shell $(call level_make,$(level)) print-$(1)_LIB_FILES | sed -n 's/^$(1)_LIB_FILES: //p')))

FLAT_SETTINGS = FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	FLAT_BANK_NETLIST=$(FLAT_BANK_NETLIST) FLAT_BANK_SPEF=$(FLAT_BANK_SPEF) \
	FLAT_SDC=$(FLAT_SDC) FLAT_BANK_SDC=$(FLAT_BANK_SDC) FLAT_SDC_OVERRIDE=$(FLAT_SDC_OVERRIDE) \
	FLAT_PATHS=$(FLAT_PATHS) FLAT_BRANCH_MARGIN=$(FLAT_BRANCH_MARGIN) FLAT_UNANNOTATED_LIMIT=$(FLAT_UNANNOTATED_LIMIT) FLAT_MODES="$(FLAT_MODES)" \
	FLAT_CORNERS="$(FLAT_CORNERS)" FLAT_BUILD=$(FLAT_BUILD) FLAT_TOP_REPORT=$(FLAT_TOP_REPORT) \
	FLAT_TOP_LOG=$(FLAT_TOP_LOG) FLAT_TOP_METRICS=$(FLAT_TOP_METRICS) FLAT_SIGNOFF_REPORT=$(FLAT_SIGNOFF_REPORT)

.PHONY: flat-timing test-flat-timing

# Time every mode at each corner in a session of its own, then compare with the top's own figures
# Each session loads one corner, because with several loaded the clock latencies mix.
flat-timing: override FLOW_THREADS = 4
flat-timing:
	@rm -rf $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_BUILD)/$(mode)_$(corner))) $(FLAT_BUILD)/summary.txt
	@mkdir -p $(FLAT_BUILD)
	@for mode in $(FLAT_MODES); do \
		for corner in $(FLAT_CORNERS); do \
			case $$corner in \
				SS) libraries="$(call flat_libraries,SLOW)" ;; \
				FF) libraries="$(call flat_libraries,FAST)" ;; \
				*) echo "flat-timing: no libraries for corner $$corner"; exit 1 ;; \
			esac; \
			folder=$(FLAT_BUILD)/$${mode}_$$corner; \
			mkdir -p $$folder; \
			echo "flat-timing: timing $$mode at $$corner, log in $$folder/session.log"; \
			$(FLAT_SETTINGS) FLAT_STEP=session FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_OUT=$$folder \
				FLAT_LIBRARIES="$$libraries" $(PNR_BATCH) $(FLAT_SCRIPT) > $$folder/session.log 2>&1; \
			grep "^flat-timing: .*\(worst\|FAIL\)" $$folder/session.log || true; \
		done; \
	done
	@$(FLAT_SETTINGS) FLAT_STEP=summary tclsh $(FLAT_SCRIPT)

# Run the check on a bad input, and pass only if it fails for the reason expected and for none of the others listed
# $(1) case, $(2) settings, $(3) failure expected, $(4) failures that must not appear
define flat_case
@echo "test-flat-timing: $(1)"
@mkdir -p $(FLAT_BUILD)/test/$(1)
@if $(MAKE) --no-print-directory -f $(FLAT_MAKEFILE) flat-timing FLAT_BUILD=$(FLAT_BUILD)/test/$(1) \
		FLAT_MODES=func FLAT_CORNERS=SS $(2) > $(FLAT_BUILD)/test/$(1).log 2>&1; then \
	echo "test-flat-timing: $(1): the check passed a bad input"; exit 1; \
fi
@if ! grep -q "^FAIL $(3)" $(FLAT_BUILD)/test/$(1).log || grep -q "^FAIL \($(4)\)" $(FLAT_BUILD)/test/$(1).log; then \
	echo "test-flat-timing: $(1): the check failed, but not only for the reason expected ($(3))"; \
	grep "^FAIL" $(FLAT_BUILD)/test/$(1).log; exit 1; \
fi
@grep "^FAIL $(3)" $(FLAT_BUILD)/test/$(1).log | head -1
endef

test-flat-timing: override FLOW_THREADS = 4
test-flat-timing:
	$(call flat_case,missing_spef,FLAT_BANK_SPEF=$(FLAT_BUILD)/test/missing_spef/6_final.spef,func/SS: input: bank parasitics,func/SS: link\|func/SS: parasitics)
	$(call flat_case,empty_spef,FLAT_BANK_SPEF=$(PROJECT_DIR)/tests/cases/flat_timing_empty.spef,func/SS: parasitics: ,func/SS: input\|func/SS: link)
	$(call flat_case,tight_clock,FLAT_SDC_OVERRIDE=$(PROJECT_DIR)/tests/cases/flat_timing_tight_clock.sdc,setup/func/SS: ,func/SS: input\|func/SS: link\|func/SS: parasitics)
	$(call flat_case,branch_margin,FLAT_BRANCH_MARGIN=1200,branch port in func: ,func/SS: input\|func/SS: link\|func/SS: parasitics\|setup/func/SS: )
	@grep -q "clock clk period 588" $(FLAT_BUILD)/test/tight_clock/func_SS/session.log || \
		(echo "test-flat-timing: tight_clock: the override did not reach the clock"; exit 1)
	@echo "test-flat-timing: PASS, the check failed on each bad input for the reason expected"

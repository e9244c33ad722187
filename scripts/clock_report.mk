# Clock report of the routed levels

CLOCK_REPORT := $(PROJECT_DIR)/scripts/clock_report.tcl
CLOCK_REPORT_CORNERS ?= slow fast
CLOCK_REPORT_MODES ?= func bist

.PHONY: clock-report clock-report-bank clock-report-top test-clock-report

# Report one level at every corner and mode, one session each, and fail at the end if any session failed
# A session counts as passed only by its own PASS line, so one that stops early fails.
# $(1) level, $(2) database, $(3) parasitics, $(4) log folder, $(5) further settings
define clock_report
status=0; \
mkdir -p $(4); \
for mode in $(CLOCK_REPORT_MODES); do \
	for corner in $(CLOCK_REPORT_CORNERS); do \
		log=$(4)/clock_report_$${corner}_$$mode.log; \
		SIGNOFF_MODE=$$mode $(call level_make,$(1)) run RUN_SCRIPT=$(CLOCK_REPORT) RUN_LOG_NAME_STEM=clock_report_$${corner}_$$mode \
			LOG_DIR=$(4) CORNERS=$$corner CLOCK_REPORT_DATABASE=$(2) CLOCK_REPORT_SPEF=$(3) $(5) > $$log.make 2>&1; \
		sed -n '/^clock report: $(1) at/,$$p' $$log | grep -v '^\[\|^Elapsed'; \
		if ! grep -qx "clock report: $(1) $$corner $$mode PASS" $$log; then \
			status=1; \
			grep -q "^clock report: $(1) $$corner $$mode FAIL" $$log || \
				grep -E '^(clock report: FAIL|Error)' $$log.make || tail -n 20 $$log.make; \
		fi; \
	done; \
done; \
exit $$status
endef

# The bank is timed as its views are, without port drivers, and keeps the mean latency behind its clock pin
# for the top, which reads it from the bank's log folder. The top's report therefore needs the bank's first.
CLOCK_REPORT_LOGS = $(FLOW_BUILD)/clock_report
CLOCK_REPORT_BANK_SETTINGS = BLOCK_VIEWS=1 CLOCK_REPORT_INSIDE=$(CLOCK_REPORT_LOGS)/rse_bank/inside_$${corner}_$$mode.txt
final_database = $(call results,$(1))/6_final.odb
final_parasitics = $(call results,$(1))/6_final.spef
clock_report_bank = $(call clock_report,rse_bank,$(call final_database,rse_bank),$(call final_parasitics,rse_bank),$(CLOCK_REPORT_LOGS)/rse_bank,$(CLOCK_REPORT_BANK_SETTINGS))
clock_report_top = $(call clock_report,rse,$(TOP_RESULTS)/6_final.odb,$(TOP_RESULTS)/6_final.spef,$(CLOCK_REPORT_LOGS)/rse,CLOCK_REPORT_BLOCKS=$(CLOCK_REPORT_LOGS))

clock-report-bank:
	@$(clock_report_bank)

clock-report-top:
	@$(clock_report_top)

# Report both levels, the top also after the bank failed
clock-report:
	@status=0; \
	( $(clock_report_bank) ) || status=1; \
	( $(clock_report_top) ) || status=1; \
	if [ $$status -eq 0 ]; then echo "clock-report: PASS"; else echo "clock-report: FAIL"; fi; \
	exit $$status

# Show that the report fails on a bank whose memory and one port register are clocked late
CLOCK_FAULTS = $(CLOCK_REPORT_LOGS)/faults
test-clock-report: CLOCK_REPORT_CORNERS = slow
test-clock-report: CLOCK_REPORT_MODES = func
test-clock-report:
	@rm -rf $(CLOCK_FAULTS) && mkdir -p $(CLOCK_FAULTS)
	@echo "test-clock-report: planting a late memory clock and a late port register in a copy of the bank"
	@SIGNOFF_MODE=func $(call level_make,rse_bank) run RUN_SCRIPT=$(PROJECT_DIR)/tests/cases/bank_clock_faults.tcl \
		RUN_LOG_NAME_STEM=faults LOG_DIR=$(CLOCK_FAULTS) CORNERS=slow BLOCK_VIEWS=1 \
		CASE_INPUT=$(call final_database,rse_bank) CASE_SPEF=$(call final_parasitics,rse_bank) \
		CASE_OUTPUT=$(CLOCK_FAULTS)/faults.odb CASE_SPEF_OUTPUT=$(CLOCK_FAULTS)/faults.spef \
		> $(CLOCK_FAULTS)/faults.log.make 2>&1 || { tail -n 20 $(CLOCK_FAULTS)/faults.log.make; exit 1; }
	@grep '^clock faults:' $(CLOCK_FAULTS)/faults.log
	@register=$$(sed -n 's/^clock faults: port register \([^ ]*\) late by .*/\1/p' $(CLOCK_FAULTS)/faults.log); \
	memory=$$(sed -n 's/^clock faults: memory clock pin \([^ ]*\) late by .*/\1/p' $(CLOCK_FAULTS)/faults.log); \
	if [ -z "$$register" ] || [ -z "$$memory" ]; then echo "test-clock-report: FAIL, the faults were not planted"; exit 1; fi; \
	echo "test-clock-report: reporting the bank with the faults"; \
	if ( $(call clock_report,rse_bank,$(CLOCK_FAULTS)/faults.odb,$(CLOCK_FAULTS)/faults.spef,$(CLOCK_FAULTS),BLOCK_VIEWS=1) ) \
		> $(CLOCK_FAULTS)/report.log 2>&1; then \
		echo "test-clock-report: FAIL, the report passed a bank with planted faults"; exit 1; fi; \
	grep '^clock report: .*FAIL' $(CLOCK_FAULTS)/report.log; \
	grep -F "clock report: FAIL port register $$register of clk at " $(CLOCK_FAULTS)/report.log | \
		grep -Eq ', \+[0-9.]+ ps from the mean$$' || \
		{ echo "test-clock-report: FAIL, the late port register $$register was not found"; exit 1; }; \
	grep -F "clock report: FAIL macro clock pin $$memory of clk at " $(CLOCK_FAULTS)/report.log | \
		grep -Eq ', \+[0-9.]+ ps from the mean$$' || \
		{ echo "test-clock-report: FAIL, the late memory clock $$memory was not found"; exit 1; }; \
	echo "test-clock-report: PASS, the report found the late port register $$register and the late memory clock $$memory"

# ECO 1 on the routed top of release 1.1: the BIST fail map

ECO_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ECO_BUILD ?= $(FLOW_BUILD)/rse_eco_1
override ECO_BUILD := $(abspath $(ECO_BUILD))
ECO_SOURCE = $(ECO_BUILD)/src
ECO_PATCHES = $(ECO_DIR)/eco_1_rtl.patch $(wildcard $(ECO_DIR)/eco_1_tb.patch)
ECO_COPIED = rtl tb tests

.PHONY: eco-source eco-bench eco-acceptance

# Copy the release's RTL and testbench and apply the patches
# The copy is made again whenever a patch or a copied file changes.
$(eval $(call content_stamp,$(ECO_BUILD)/source.stamp,$(ECO_PATCHES) $(shell find $(addprefix $(PROJECT_DIR)/,$(ECO_COPIED)) -type f | sort)))

$(ECO_SOURCE)/.patched: $(ECO_BUILD)/source.stamp
	@rm -rf $(ECO_SOURCE)
	@mkdir -p $(ECO_SOURCE)
	@cp -r $(addprefix $(PROJECT_DIR)/,$(ECO_COPIED)) $(ECO_SOURCE)/
	@for patch in $(ECO_PATCHES); do \
		echo "eco: applying $$(basename $$patch)"; \
		patch -p1 --no-backup-if-mismatch -s -d $(ECO_SOURCE) < $$patch || exit 1; \
	done
	@touch $@

eco-source: $(ECO_SOURCE)/.patched

# Testbench runs and acceptance runs on the patched copy
eco-bench: eco-source
	$(MAKE) --no-print-directory -C $(ECO_SOURCE) -f tb/bench.mk bench BENCH_DIR=$(ECO_BUILD)/bench

eco-acceptance: eco-source
	$(MAKE) --no-print-directory -C $(ECO_SOURCE) -f tb/bench.mk acceptance BENCH_DIR=$(ECO_BUILD)/bench

# Run the flow's make on the ECO's own folders, with the top's settings
eco_make = $(LAYOUT) DESIGN_CONFIG=$(FLOW_DIR)/rse/config.mk WORK_HOME=$(ECO_BUILD) FLOW_BUILD=$(FLOW_BUILD) \
	RESULTS_DIR=$(ECO_BUILD)/results LOG_DIR=$(ECO_BUILD)/logs REPORTS_DIR=$(ECO_BUILD)/reports \
	OBJECTS_DIR=$(ECO_BUILD)/objects DONT_USE_CELLS="$(FLOW_DONT_USE)" PNR_HOOKS=$(PNR_HOOKS)

# The copy's files are named after the release's, since make expands a recipe before the copy exists
ECO_RTL_NAMES = rtl/rse_pkg.sv $(filter-out rtl/rse_pkg.sv,$(sort $(patsubst $(PROJECT_DIR)/%,%,$(wildcard $(PROJECT_DIR)/rtl/*.sv))))
ECO_RTL = $(addprefix $(ECO_SOURCE)/,$(ECO_RTL_NAMES))

.PHONY: eco-synth eco-equivalence

# Synthesize the patched RTL
# Its netlist is the reference of the ECO's equivalence check and gives the cells that the patch adds.
$(eval $(call content_stamp,$(ECO_BUILD)/synth/inputs.stamp,$(ECO_DIR)/eco_1_rtl.patch $(TOP_SOURCES) $(PROJECT_DIR)/constraints/rse.sdc $(SYNTHESIS_SCRIPTS) $(FLOW_DIR)/rse/config.mk))

$(ECO_BUILD)/synth/rse.v: $(ECO_BUILD)/synth/inputs.stamp $(BANK_VIEWS)
	@$(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) eco-source
	@mkdir -p $(ECO_BUILD)
	$(eco_make) VERILOG_FILES="$(ECO_RTL)" $(SYNTHESIZE) > $(ECO_BUILD)/synth.log 2>&1 || (tail -30 $(ECO_BUILD)/synth.log; exit 1)
	@grep -A5 "^cells" $(ECO_BUILD)/synth.log

eco-synth: bank-views
	$(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) $(ECO_BUILD)/synth/rse.v

eco-equivalence: eco-synth
	$(call EQUIVALENCE,$(ECO_BUILD),equivalence)

# Apply the ECO to the routed top of release 1.1
# The script reads a copy of the routed top, so the release's own results stay as they were. The final
# report, SPEF and GDS of the ECO database are made by the flow's own finishing steps.
ECO_START = $(call results,rse)
ECO_RESULTS = $(ECO_BUILD)/results
ECO_FINAL = $(addprefix $(ECO_RESULTS)/6_final., odb def v spef sdc gds)

.PHONY: eco
$(eval $(call content_stamp,$(ECO_BUILD)/eco.stamp,$(ECO_DIR)/eco_1.tcl $(ECO_DIR)/eco.mk $(FLOW_DIR)/rse/config.mk))

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_BUILD)/eco.stamp $(ECO_START)/6_final.odb
	@mkdir -p $(ECO_RESULTS) $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	@rm -f $(ECO_FINAL)
	cp $(ECO_START)/6_final.odb $(ECO_RESULTS)/eco_1_start.odb
	cp $(ECO_START)/6_final.sdc $(ECO_RESULTS)/eco_1_start.sdc
	$(eco_make) run RUN_SCRIPT=$(ECO_DIR)/eco_1.tcl RUN_LOG_NAME_STEM=eco_1 \
		ECO_START_SCAN_CHAINS=$(ECO_START)/scan_chains.txt > $(ECO_BUILD)/eco_1.log 2>&1 || \
		{ grep -E "ERROR|^eco:" $(ECO_BUILD)/eco_1.log; tail -5 $(ECO_BUILD)/eco_1.log; exit 1; }
	@grep -E "^eco:" $(ECO_BUILD)/eco_1.log
	cp $(ECO_RESULTS)/eco_1_start.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/eco_1_start.sdc $(ECO_RESULTS)/6_final.sdc
	@for file in scan_block_inputs.txt clock_period.txt; do cp $(ECO_START)/$$file $(ECO_RESULTS)/; done

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(eco_make) do-6_report > $(ECO_BUILD)/final.log 2>&1 || { tail -20 $(ECO_BUILD)/final.log; exit 1; }
	$(eco_make) do-gds >> $(ECO_BUILD)/final.log 2>&1 || { tail -20 $(ECO_BUILD)/final.log; exit 1; }

eco: final-top
	$(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) $(ECO_RESULTS)/6_final.gds

# Count the cells of the changed modules before and after the patch
# Each module is synthesized alone as the top, with the modules below it, with the top's libraries and settings, so that the difference is the
# patch's own cost and does not carry the rest of the top's restructuring. It gives the ECO's targets.
ECO_MODULES = rse_bist rse_regs
ECO_MODULE_BUILD = $(ECO_BUILD)/modules

# $(1) module, $(2) before or after, $(3) source folder
define eco_module_synth
$(ECO_MODULE_BUILD)/$(2)/$(1)/synth/$(1).v: $(ECO_BUILD)/synth/inputs.stamp $(ECO_DIR)/eco_1_module.sdc $(BANK_VIEWS)
	@$(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) eco-source
	@mkdir -p $(ECO_MODULE_BUILD)/$(2)/$(1)
	$(eco_make) WORK_HOME=$(ECO_MODULE_BUILD)/$(2)/$(1) RESULTS_DIR=$(ECO_MODULE_BUILD)/$(2)/$(1)/results \
		LOG_DIR=$(ECO_MODULE_BUILD)/$(2)/$(1)/logs REPORTS_DIR=$(ECO_MODULE_BUILD)/$(2)/$(1)/reports \
		OBJECTS_DIR=$(ECO_MODULE_BUILD)/$(2)/$(1)/objects DESIGN_NAME=$(1) SYNTH_BLACKBOXES= \
		EQUIVALENCE_RESETS=rst_n SDC_FILE=$(ECO_DIR)/eco_1_module.sdc \
		VERILOG_FILES="$(addprefix $(3)/,$(ECO_RTL_NAMES))" $(SYNTHESIZE) \
		> $(ECO_MODULE_BUILD)/$(2)/$(1)/synth.log 2>&1 || (tail -30 $(ECO_MODULE_BUILD)/$(2)/$(1)/synth.log; exit 1)
endef
$(foreach module,$(ECO_MODULES),$(eval $(call eco_module_synth,$(module),before,$(PROJECT_DIR))))
$(foreach module,$(ECO_MODULES),$(eval $(call eco_module_synth,$(module),after,$(ECO_SOURCE))))

ECO_MODULE_NETLISTS = $(foreach stage,before after,$(foreach module,$(ECO_MODULES),$(ECO_MODULE_BUILD)/$(stage)/$(module)/synth/$(module).v))

.PHONY: eco-module-cells
eco-module-cells: bank-views
	@$(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) $(ECO_MODULE_NETLISTS)
	@for module in $(ECO_MODULES); do \
		for stage in before after; do \
			printf "eco: %s %s " $$module $$stage; \
			grep -E "^(cells|registers|area) " $(ECO_MODULE_BUILD)/$$stage/$$module/synth/results.txt | tr '\n' ' '; \
			echo; \
		done; \
	done | tee $(ECO_MODULE_BUILD)/cells.txt

# Measure global-route overflow before and after the ECO
# Both databases are routed again from their pins with the same settings, and the region around the ECO's
# cells may not gain overflow.
ECO_OVERFLOW = $(ECO_BUILD)/overflow

# $(1) database, $(2) report
define eco_overflow_route
$(eco_make) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/route_overflow.tcl RUN_LOG_NAME_STEM=overflow_$(notdir $(basename $(2))) \
	LOG_DIR=$(ECO_OVERFLOW) OVERFLOW_DATABASE=$(1) OVERFLOW_REPORT=$(2) > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
endef

$(ECO_OVERFLOW)/before.rpt: $(ECO_START)/6_final.odb $(PROJECT_DIR)/scripts/route_overflow.tcl
	@mkdir -p $(@D)
	$(call eco_overflow_route,$<,$@)

$(ECO_OVERFLOW)/after.rpt: $(ECO_RESULTS)/6_final.gds $(PROJECT_DIR)/scripts/route_overflow.tcl
	@mkdir -p $(@D)
	$(call eco_overflow_route,$(ECO_RESULTS)/6_final.odb,$@)

.PHONY: eco-overflow test-eco-overflow
eco-overflow: eco
	@$(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) $(ECO_OVERFLOW)/before.rpt $(ECO_OVERFLOW)/after.rpt
	python3 $(PROJECT_DIR)/scripts/route_overflow.py --before $(ECO_OVERFLOW)/before.rpt --after $(ECO_OVERFLOW)/after.rpt \
		--changes $(ECO_RESULTS)/eco_1_changes.txt | tee $(ECO_OVERFLOW)/summary.txt

# Show that the comparison fails when the region gains overflow, by giving it the reports the wrong way round
test-eco-overflow: eco-overflow
	@if python3 $(PROJECT_DIR)/scripts/route_overflow.py --before $(ECO_OVERFLOW)/after.rpt --after $(ECO_OVERFLOW)/before.rpt \
		--changes $(ECO_RESULTS)/eco_1_changes.txt; then \
		echo "test-eco-overflow: FAIL, the comparison passed a region that gains overflow"; exit 1; fi
	@echo "test-eco-overflow: PASS, the comparison failed on the reports swapped"

include $(ECO_DIR)/eco_views.mk

# Hold the ECO's wires to the clock nets' rule spacing
# The router holds the other nets as special wiring, which carries no rule, so the ECO widens the clock
# nets' held shapes. Only pairs that release 1.1 does not have count. The check reads the built DEFs and
# makes nothing: through make eco it wrote both levels' GDS again after their sign-off, with new dates
# inside, so that the bank's run no longer judged the bank's GDS.
ECO_TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
RULE_SPACING = python3 $(PROJECT_DIR)/scripts/rule_spacing.py --lef $(ECO_TECH_LEF)

.PHONY: eco-rule-spacing test-eco-rule-spacing
eco-rule-spacing:
	$(RULE_SPACING) --def $(ECO_RESULTS)/6_final.def --start $(ECO_START)/6_final.def

# Show that the check fails on a wire beside a clock net's ruled part and passes the one beside its TAPER part
test-eco-rule-spacing:
	@mkdir -p $(BUILD)
	@$(RULE_SPACING) --def $(PROJECT_DIR)/tests/rule_spacing/near.def > $(BUILD)/rule_spacing_test.log 2>&1; \
	status=$$?; cat $(BUILD)/rule_spacing_test.log; \
	if [ $$status -ne 1 ] || ! grep -q "data_near runs within" $(BUILD)/rule_spacing_test.log || \
		grep -q "data_far\|data_taper" $(BUILD)/rule_spacing_test.log; then \
		echo "test-eco-rule-spacing: FAIL, the check did not fail on exactly the near wire"; exit 1; fi
	@echo "test-eco-rule-spacing: PASS, the check failed on the near wire alone"

# Four-state reset test and target figures

TARGETS_MK_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR ?= $(abspath $(TARGETS_MK_DIR)/..)
ifndef level_make
include $(PROJECT_DIR)/flow/flow.mk
include $(PROJECT_DIR)/scripts/top_database.mk
endif

.PHONY: reset-four-state test-reset-four-state targets test-targets

# Four-state reset test
RESET_BUILD ?= $(PROJECT_DIR)/build/reset_four_state
RESET_RTL = $(TOP_SOURCE)/rtl/rse_pkg.sv $(filter-out %/rse_pkg.sv,$(wildcard $(TOP_SOURCE)/rtl/*.sv)) \
	$(wildcard $(TOP_SOURCE)/rtl/models/*.v)
RESET_BENCH = $(TOP_SOURCE)/tb/reset_four_state.sv
RESET_FAULT = $(PROJECT_DIR)/tests/cases/reset_four_state_fault.patch

# The testbench runs' four-state command, with this test as its top
RESET_SIM = $(patsubst rse_tb,reset_four_state,$(FOUR_STATE_SIM))

# Run the reset test in a folder of its own and keep its log there
# $(1) folder, $(2) RTL files
define reset_run
mkdir -p $(1) && cd $(1) && { $(RESET_SIM) $(2) $(RESET_BENCH) > run.log 2>&1; echo $$? > status; }; \
	grep '^reset_four_state:' run.log || tail -n 20 run.log
endef

reset-four-state: $(TOP_SOURCE_TARGET)
	@echo "reset-four-state: rse of $(TOP_SOURCE)/rtl from X through both resets in the four-state simulator"
	@test -f $(RESET_BENCH) && test -f $(TOP_SOURCE)/rtl/rse.sv || { echo "reset-four-state: FAIL, no RTL or bench in $(TOP_SOURCE)"; exit 1; }
	@$(call reset_run,$(RESET_BUILD)/design,$(RESET_RTL))
	@status=$$(cat $(RESET_BUILD)/design/status); \
	if [ "$$status" = 0 ] && grep -q '^reset_four_state: PASS' $(RESET_BUILD)/design/run.log; then \
		echo "reset-four-state: PASS"; \
	else \
		echo "reset-four-state: FAIL (exit $$status), see $(RESET_BUILD)/design/run.log"; exit 1; \
	fi

# Show that the test fails on a copy of the APB slave whose apb_pslverr has no reset
test-reset-four-state: $(TOP_SOURCE_TARGET)
	@echo "test-reset-four-state: planting $(notdir $(RESET_FAULT)) in a copy of $(TOP_SOURCE)/rtl/rse_apb.sv"
	@rm -rf $(RESET_BUILD)/fault && mkdir -p $(RESET_BUILD)/fault
	@cd $(RESET_BUILD)/fault && patch --quiet --output=rse_apb.sv $(TOP_SOURCE)/rtl/rse_apb.sv $(RESET_FAULT)
	@$(call reset_run,$(RESET_BUILD)/fault,$(filter-out %/rse_apb.sv,$(RESET_RTL)) $(RESET_BUILD)/fault/rse_apb.sv)
	@status=$$(cat $(RESET_BUILD)/fault/status); \
	if [ "$$status" = 0 ]; then \
		echo "test-reset-four-state: FAIL, the test passed a design whose apb_pslverr has no reset"; exit 1; \
	elif ! grep -qx 'reset_four_state: FAIL, 1 unknown after reset: apb_pslverr' $(RESET_BUILD)/fault/run.log; then \
		echo "test-reset-four-state: FAIL, the test did not fail on apb_pslverr alone, see $(RESET_BUILD)/fault/run.log"; exit 1; \
	else \
		echo "test-reset-four-state: PASS, the test failed on apb_pslverr alone"; \
	fi

# Target figures of the final layouts
TARGETS_BUILD ?= $(PROJECT_DIR)/build/targets
SIGNOFF_OUT ?= $(TOP_SIGNOFF) build/signoff/rse_bank
project_path = $(if $(filter /%,$(1)),$(1),$(PROJECT_DIR)/$(1))
TARGETS_INPUTS = \
	-place_log $(TARGETS_BUILD)/top_place/check_floorplan.log \
	-top_log $(TARGETS_BUILD)/top_final/check_floorplan.log \
	-bank_log $(TARGETS_BUILD)/bank_final/check_floorplan.log \
	-top_netlist $(TOP_RESULTS)/6_final.v \
	-bank_netlist $(call results,rse_bank)/6_final.v \
	-top_def $(TOP_RESULTS)/6_final.def \
	-bank_def $(call results,rse_bank)/6_final.def \
	-top_signoff $(call project_path,$(word 1,$(SIGNOFF_OUT))) \
	-bank_signoff $(call project_path,$(word 2,$(SIGNOFF_OUT))) \
	-top_limits $(PROJECT_DIR)/signoff/rse.limits.toml \
	-bank_limits $(PROJECT_DIR)/signoff/rse_bank.limits.toml

# Run the floorplan check on one database, in a folder of its own
# The check's own verdict covers more than these targets, so only its lines are read here. Its synthesized
# netlist is always the release's, because the starting utilization belongs to the first placement.
# $(1) level, $(2) database, $(3) folder
define targets_floorplan
echo "targets: floorplan check of $(1) on $(2)"; mkdir -p $(3); \
$(call level_make,$(1)) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	CHECK_LEVEL=$(1) CHECK_DATABASE=$(2) CHECK_BANK_AREA=$(TARGETS_BUILD)/bank_place/cell_area.txt \
	CHECK_SYNTH_NETLIST=$(call results,$(1))/1_2_yosys.v \
	WORK_HOME=$(3) RESULTS_DIR=$(3) LOG_DIR=$(3) REPORTS_DIR=$(3) OBJECTS_DIR=$(3) > $(3)/make.log 2>&1 || true
endef

targets:
	@rm -rf $(TARGETS_BUILD)/bank_place $(TARGETS_BUILD)/top_place $(TARGETS_BUILD)/bank_final $(TARGETS_BUILD)/top_final
	@$(call targets_floorplan,rse_bank,$(call results,rse_bank)/3_place.odb,$(TARGETS_BUILD)/bank_place)
	@$(call targets_floorplan,rse,$(call results,rse)/3_place.odb,$(TARGETS_BUILD)/top_place)
	@$(call targets_floorplan,rse_bank,$(call results,rse_bank)/6_final.odb,$(TARGETS_BUILD)/bank_final)
	@$(call targets_floorplan,rse,$(TOP_RESULTS)/6_final.odb,$(TARGETS_BUILD)/top_final)
	@tclsh $(PROJECT_DIR)/scripts/targets.tcl $(TARGETS_INPUTS)

# Show that the script fails on a top netlist with SLVT cells swapped in and a bank IR report over its limit
test-targets:
	@rm -rf $(TARGETS_BUILD)/faults && mkdir -p $(TARGETS_BUILD)/faults
	@tclsh $(PROJECT_DIR)/tests/cases/targets_faults.tcl $(TOP_RESULTS)/6_final.v \
		$(call project_path,$(word 2,$(SIGNOFF_OUT))) $(TARGETS_BUILD)/faults
	@tclsh $(PROJECT_DIR)/scripts/targets.tcl $(TARGETS_INPUTS) -top_netlist $(TARGETS_BUILD)/faults/rse.v \
		-bank_signoff $(TARGETS_BUILD)/faults/rse_bank > $(TARGETS_BUILD)/faults/targets.log 2>&1; \
	status=$$?; grep '^targets: ' $(TARGETS_BUILD)/faults/targets.log; \
	if [ $$status -eq 0 ]; then \
		echo "test-targets: FAIL, the script passed the planted faults"; exit 1; \
	fi; \
	if ! grep -Eq '^targets: SLVT share +at most [0-9.]+% of cells +(100|[3-9][0-9])\.[0-9]% \(.* FAIL$$' $(TARGETS_BUILD)/faults/targets.log; then \
		echo "test-targets: FAIL, the SLVT share of the swapped netlist was not caught"; exit 1; \
	fi; \
	if ! grep -Eq '^targets: IR drop, each bank .*VDD 1\.500% .* FAIL$$' $(TARGETS_BUILD)/faults/targets.log; then \
		echo "test-targets: FAIL, the planted IR drop of the bank was not caught"; exit 1; \
	fi; \
	echo "test-targets: PASS, the script failed on both planted faults"

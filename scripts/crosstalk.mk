# Coupling and parallel runs of the routed top

CROSSTALK_MK_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR ?= $(abspath $(CROSSTALK_MK_DIR)/..)
ifndef level_make
include $(PROJECT_DIR)/flow/flow.mk
endif

.PHONY: crosstalk

# CROSSTALK_RESULTS may name the results of another build's routed top, and CROSSTALK_RUN names the run in
# the report. The bank's LEF gives the size of the banks over which parallel runs are measured.
CROSSTALK_RESULTS ?= $(call results,rse)
CROSSTALK_BANK_LEF ?= $(FLOW_BUILD)/rse_bank/views/rse_bank.lef
CROSSTALK_RUN ?= routed top of $(FLOW_BUILD)
CROSSTALK_BUILD ?= $(PROJECT_DIR)/build/crosstalk

crosstalk: $(if $(filter $(call results,rse),$(CROSSTALK_RESULTS)),final-top)
	@mkdir -p $(CROSSTALK_BUILD)
	@set -o pipefail; python3 $(PROJECT_DIR)/scripts/crosstalk.py --spef $(CROSSTALK_RESULTS)/6_final.spef \
		--def $(CROSSTALK_RESULTS)/6_final.def --macro-lef $(CROSSTALK_BANK_LEF) --run "$(CROSSTALK_RUN)" \
		| tee $(CROSSTALK_BUILD)/rse.txt

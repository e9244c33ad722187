# Centralia-RSE build

SHELL := /bin/bash
.DEFAULT_GOAL := help
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD := $(PROJECT_DIR)/build
SIGNOFF_THREADS ?= 8

include flow/flow.mk
include scripts/handoff.mk
-include tb/bench.mk
include scripts/scan_shift.mk
include scripts/targets.mk
include scripts/flat_timing.mk
include scripts/clock_report.mk
include scripts/crosstalk.mk
include scripts/packed_equivalence.mk


.PHONY: help test sim ci-signoff-bank ci-signoff-top handoff signoff

help:
	@echo "make test          continuous integration: sign-off of function, flow through placement, proofs, early sign-off"
	@echo "make sim           testbench runs in the simulator"
	@echo "make model         protocol models (not in CI)"
	@echo "make place-bank    store bank through detailed placement"
	@echo "make place-top     top level through detailed placement"
	@echo "make area-breakdown  area of the synthesized top by module and by kind of cell"
	@echo "make congestion-map  map of the top's global-route congestion, as text"
	@echo "make final-top     both levels through routing to GDS"
	@echo "make handoff       GDS, LEF, Liberty, netlist, scan chains, SPEF, SDC by mode, pins of both levels and the top's spare cells in build/handoff"
	@echo "make signoff       both levels to GDS, the sign-off command on each and the project's own checks"
	@echo "make scan-shift    shift a pattern through every scan chain of the routed top"
	@echo "make reset-four-state  no control output unknown after reset, in the four-state simulator"
	@echo "make targets       target figures that the sign-off command does not measure"
	@echo "make flat-timing   setup and hold across both levels, every mode, at SS and FF"
	@echo "make clock-report  clock arrival at the port registers and macros of both levels"
	@echo "make picture-floorplan  floorplan picture of the routed top in runs/top_floorplan.png"
	@echo "make crosstalk     coupling capacitance and parallel runs over the banks of the routed top"
	@echo "make packed-equivalence  proof of the top against release 1.4 across the packed gated arrays"

# Sign-off of the design files, testbench and mutants at each level
ci-signoff-bank:
	signoff run signoff/rse_bank.toml -j $(SIGNOFF_THREADS) --only lock,design,bench,mutants,coverage --out $(BUILD)/ci/signoff_bank

ci-signoff-top:
	signoff run signoff/rse.toml -j $(SIGNOFF_THREADS) --only lock,design,bench,mutants,coverage --out $(BUILD)/ci/signoff_top

test:
	@bash scripts/ci_steps.sh

sim: bench

# Hand-off views of both levels
# Each mode's SDC is written plain from the final database.
handoff: top-views $(TOP_VIEWS_TARGET)
	@mkdir -p $(HANDOFF)/rse_bank $(HANDOFF)/rse
	@rm -f $(HANDOFF)/rse_bank/rse_bank.sdc $(HANDOFF)/rse/rse.sdc $(HANDOFF)/rse/*.lib
	@echo "handoff: rse_bank from $(call results,rse_bank)"
	@for kind in gds v spef; do cp $(call results,rse_bank)/6_final.$$kind $(HANDOFF)/rse_bank/rse_bank.$$kind; done
	@cp $(FLOW_BUILD)/rse_bank/views/*.lef $(FLOW_BUILD)/rse_bank/views/*.lib $(HANDOFF)/rse_bank/
	@echo "handoff: rse from $(TOP_RESULTS), Liberty from $(TOP_VIEW_DIR), LEF $(TOP_ABSTRACT)"
	@for kind in gds v spef; do cp $(TOP_RESULTS)/6_final.$$kind $(HANDOFF)/rse/rse.$$kind; done
	@cp $(addprefix $(TOP_VIEW_DIR)/rse_,slow.lib fast.lib typical.lib) $(HANDOFF)/rse/
	@cp $(TOP_ABSTRACT) $(HANDOFF)/rse/rse.lef
	@$(MAKE) --no-print-directory -f $(HANDOFF_MAKEFILE) handoff-files
	@$(MAKE) --no-print-directory -f $(HANDOFF_MAKEFILE) check-sdc check-pin-order check-abstract
	@ls -l $(HANDOFF)/rse_bank $(HANDOFF)/rse

# Both levels to GDS, the sign-off command and the project's own checks
# Every layout stage is redone when the content of its inputs changes, so a clean checkout builds all.
signoff:
	@bash scripts/signoff_steps.sh

# Protocol models, outside continuous integration
.PHONY: model
model:
	$(MAKE) -C model model

# Layout pictures of the top, as committed in runs/
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
PICTURE_LEFS = $(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM_LEF)/asap7sc7p5t_28_*_1x_220121a.lef) \
	$(PLATFORM_LEF)/fakeregfile_32x46.lef $(PLATFORM_LEF)/fakeram7_256x34.lef $(FLOW_BUILD)/rse_bank/views/rse_bank.lef

# Draw one DEF of the top
# $(1) DEF, $(2) picture
define draw_top
PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$(1) PICTURE_WIDTH=1600 PICTURE_FILE=$(2) \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init $(FLOW_DIR)/picture.tcl
endef

.PHONY: picture-top picture-final
picture-top: place-top
	$(call draw_top,$(call results,rse)/3_place.odb.def,$(PROJECT_DIR)/runs/top_place.png)

picture-final: final-top
	$(call draw_top,$(call results,rse)/6_final.def,$(PROJECT_DIR)/runs/top_final.png)

# Floorplan picture of the routed top: cells, macros, M8 and M9 straps and pin spans, without signal wires
# FLOORPLAN_DEF may name another build's routed top, and FLOORPLAN_RUN names the run in the picture. The
# painter's fonts need the application that klayout -z starts and -zz leaves out.
FLOORPLAN_DEF ?= $(call results,rse)/6_final.def
FLOORPLAN_RUN ?= routed top of $(FLOW_BUILD)

.PHONY: picture-floorplan
picture-floorplan: $(if $(filter $(call results,rse)/%,$(FLOORPLAN_DEF)),final-top)
	QT_QPA_PLATFORM=offscreen klayout -z -r $(FLOW_DIR)/floorplan_picture.py -rd def_file=$(FLOORPLAN_DEF) \
		-rd lef_files="$(PICTURE_LEFS)" -rd out_file=$(PROJECT_DIR)/runs/top_floorplan.png -rd width=1800 \
		-rd caption="$(FLOORPLAN_RUN)"

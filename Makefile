# Centralia-RSE build

SHELL := /bin/bash
.DEFAULT_GOAL := help
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD := $(PROJECT_DIR)/build
SIGNOFF_THREADS ?= 8

include flow/flow.mk
-include tb/bench.mk


.PHONY: help test sim ci-signoff-bank ci-signoff-top

help:
	@echo "make test          continuous integration: sign-off of function, flow through placement, proofs, early sign-off"
	@echo "make sim           testbench runs in the simulator"
	@echo "make model         protocol models (not in CI)"
	@echo "make place-bank    store bank through detailed placement"
	@echo "make place-top     top level through detailed placement"

# Sign-off of the design files, testbench and mutants at each level
ci-signoff-bank:
	signoff run signoff/rse_bank.toml -j $(SIGNOFF_THREADS) --only lock,design,bench,mutants --out $(BUILD)/ci/signoff_bank

ci-signoff-top:
	signoff run signoff/rse.toml -j $(SIGNOFF_THREADS) --only lock,design,bench,mutants --out $(BUILD)/ci/signoff_top

test:
	@bash scripts/ci_steps.sh

sim: bench

# Protocol models, outside continuous integration
.PHONY: model
model:
	$(MAKE) -C model model

# Layout picture of the placed top, as committed in runs/
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
.PHONY: picture-top
picture-top: place-top
	PICTURE_LEFS="$(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM_LEF)/asap7sc7p5t_28_*_1x_220121a.lef) $(PLATFORM_LEF)/fakeregfile_32x46.lef $(PLATFORM_LEF)/fakeram7_256x34.lef $(FLOW_BUILD)/rse_bank/views/rse_bank.lef" \
	PICTURE_DEF=$(call results,rse)/3_place.odb.def PICTURE_WIDTH=1600 PICTURE_FILE=$(PROJECT_DIR)/runs/top_place.png \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init $(FLOW_DIR)/picture.tcl

# Centralia-RSE build

SHELL := /bin/bash
.DEFAULT_GOAL := help
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD := $(PROJECT_DIR)/build
SIGNOFF_THREADS ?= 8

include flow/flow.mk
-include tb/bench.mk


.PHONY: help test sim ci-signoff

help:
	@echo "make test          continuous integration: sign-off of function, flow through placement, proofs, early sign-off"
	@echo "make sim           testbench runs in the simulator"
	@echo "make model         protocol models (not in CI)"
	@echo "make place-bank    store bank through detailed placement"
	@echo "make place-top     top level through detailed placement"

# Sign-off of the testbench and mutants at both levels
ci-signoff:
	signoff run signoff/rse_bank.toml -j $(SIGNOFF_THREADS) --only lock,design,bench,mutants --out $(BUILD)/ci/signoff_bank
	signoff run signoff/rse.toml -j $(SIGNOFF_THREADS) --only lock,design,bench,mutants --out $(BUILD)/ci/signoff_top

test:
	@bash scripts/ci_steps.sh

sim: bench

# Protocol models, outside continuous integration
.PHONY: model
model:
	$(MAKE) -C model model

# Tool commands

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME ?= /opt/orfs/flow
FLOW_THREADS ?= 8

# Layout runs the flow's make with laypnr in place of openroad
PNR_EXE := $(shell command -v laypnr)
LAYOUT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(FLOW_THREADS) FLOW_HOME=$(FLOW_HOME)

# Synthesis runs gatesyn on the flow's variables of one level, as the flow's yosys target
SYNTHESIZE = yosys YOSYS_EXE="gatesyn $(TOOLS_DIR)/synth.tcl"
SYNTHESIS_SCRIPTS = $(TOOLS_DIR)/synth.tcl

# Layout hooks that use laypnr's own options
PNR_HOOKS := $(TOOLS_DIR)/hooks

# Equivalence of a level's netlist and its RTL, by a job that synthesis wrote
# $(1) level build folder, $(2) job name
# eqcheck refuses paths through links and inputs in its working folder, so it runs in the real build
# folder of the level, and only its exit code 0 counts as a proof.
define EQUIVALENCE
cd $(realpath $(1)) && eqcheck --config synth/$(2).yaml
endef

# Proof of one job with a summary of its report
# $(1) working folder, $(2) job path without .yaml, $(3) label of the summary lines
# The job's report lies beside it. The summary exits non-zero unless eqcheck proved the job.
define PROVE
(folder=$$(realpath -e $(1)) && cd $$folder && { eqcheck --config $(2).yaml > $(2).out 2>&1; status=$$?; \
	report=$$(sed -n "s/^report_json: '\(.*\)'/\1/p" $(2).yaml); \
	tclsh $(TOOLS_DIR)/equivalence_summary.tcl '$(3)' $$report $$status; })
endef

# Equivalence of two netlists of a level, register by register, with clock gates taken as enables
# $(1) working folder, $(2) job path without .yaml, $(3) golden netlist, $(4) candidate netlist,
# $(5) folder of the candidate's level, whose synthesis job gives libraries and clocks, $(6) label
# Paths after the first are relative to the working folder.
define NETLIST_EQUIVALENCE
(folder=$$(realpath -e $(1)) && cd $$folder && tclsh $(TOOLS_DIR)/netlist_job.tcl $(2) $(3) $(4) $(5)) && \
	$(call PROVE,$(1),$(2),$(6))
endef

# Layout commands for scripts of the flow
PNR_BATCH = $(PNR_EXE) -exit -no_init -threads $(FLOW_THREADS)

# Four-state simulation of one testbench run, compiled and run at once
FOUR_STATE_SIM = poppy sim --threads 3 --top rse_tb

# Gate-level simulation of a routed netlist from X, with the kit's cell models untimed
NETLIST_SIM = poppy sim --threads 3 --build-threads 3 -nospecify
# Scan shift bench, with the file list as the last word
SCAN_SHIFT_SIM = $(NETLIST_SIM) --top scan_shift -f

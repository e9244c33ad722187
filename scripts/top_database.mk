# Top database of the project's checks

# The checks and the hand-off judge the routed top from its own results, RTL and sign-off run.
TOP_CONFIG ?= rse
TOP_BUILD ?= $(FLOW_BUILD)/$(TOP_CONFIG)
TOP_RESULTS ?= $(TOP_BUILD)/results
TOP_REPORTS ?= $(TOP_BUILD)/reports
TOP_LOGS ?= $(TOP_BUILD)/logs
TOP_VIEW_DIR ?= $(TOP_BUILD)/views
TOP_SIGNOFF ?= build/signoff/$(TOP_CONFIG)

# Sources and views of the judged top
TOP_SOURCE ?= $(PROJECT_DIR)
TOP_SOURCE_TARGET ?=
TOP_VIEWS_TARGET ?= top-views

# Abstract and pins of the top
TOP_ABSTRACT ?= $(FLOW_BUILD)/rse/views/rse.lef
TOP_PIN_DEF ?= $(FLOW_BUILD)/rse/results/6_final.def

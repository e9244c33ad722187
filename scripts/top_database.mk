# Top database of the project's checks

# The checks and the hand-off judge release 1.2, which is ECO 1 on the routed top. Give TOP_CONFIG=rse to
# judge the routed top of release 1.1 from its own results, RTL and sign-off run.
TOP_CONFIG ?= rse_eco_1
TOP_BUILD ?= $(FLOW_BUILD)/$(TOP_CONFIG)
TOP_RESULTS ?= $(TOP_BUILD)/results
TOP_REPORTS ?= $(TOP_BUILD)/reports
TOP_LOGS ?= $(TOP_BUILD)/logs
TOP_VIEW_DIR ?= $(TOP_BUILD)/views
TOP_SIGNOFF ?= build/signoff/$(TOP_CONFIG)

# Sources and views of the judged top
# An ECO's RTL and testbench are the patched copy that eco-source makes, and its Liberty views are written
# by eco-views.
ifeq ($(TOP_CONFIG),rse)
TOP_SOURCE ?= $(PROJECT_DIR)
TOP_SOURCE_TARGET ?=
TOP_VIEWS_TARGET ?= top-views
else
TOP_SOURCE ?= $(TOP_BUILD)/src
TOP_SOURCE_TARGET ?= eco-source
TOP_VIEWS_TARGET ?= eco-views
endif

# Abstract and pins of the top
# An ECO keeps the outline and every pin, so the top's LEF and pin files stay those of release 1.1.
TOP_ABSTRACT ?= $(FLOW_BUILD)/rse/views/rse.lef
TOP_PIN_DEF ?= $(FLOW_BUILD)/rse/results/6_final.def

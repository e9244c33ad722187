# Layout flow of both levels

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
FLOW_BUILD ?= $(PROJECT_DIR)/build/flow
override FLOW_BUILD := $(abspath $(FLOW_BUILD))
include $(PROJECT_DIR)/tools/tools.mk

# Cells without a scan twin join the platform's own list
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1*

# Run the flow's make for one level
# $(1) level
define level_make
$(LAYOUT) DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk WORK_HOME=$(FLOW_BUILD)/$(1) FLOW_BUILD=$(FLOW_BUILD) \
	RESULTS_DIR=$(FLOW_BUILD)/$(1)/results LOG_DIR=$(FLOW_BUILD)/$(1)/logs \
	REPORTS_DIR=$(FLOW_BUILD)/$(1)/reports OBJECTS_DIR=$(FLOW_BUILD)/$(1)/objects \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" PNR_HOOKS=$(PNR_HOOKS)
endef

results = $(FLOW_BUILD)/$(1)/results

# Redo a stage when the content of its settings changes
# $(1) level, $(2) stage result, $(3) files the stage reads
define refresh_stage
@mkdir -p $(call results,$(1)); \
sum=$$(cat $(3) | sha256sum | cut -c1-16); stamp=$(call results,$(1))/$(2).inputs; \
if [ "$$(cat $$stamp 2>/dev/null)" != "$$sum" ]; then \
	echo "flow: settings of $(1) $(2) changed, the stage runs again"; \
	rm -f $(call results,$(1))/$(2).odb; echo $$sum > $$stamp; \
fi
endef

# Stamp the content of a list of checkout files
# The stamp is rewritten only when the content changes, so a fresh checkout, whose files are all newer than
# the build, redoes no stage whose inputs are the same. A first stamp in a build that predates stamps is
# dated at the epoch, so that it takes that build as current.
# $(1) stamp, $(2) files
define content_stamp
$(1): FORCE
	@mkdir -p $$(@D); sum=$$$$(cat $(2) | sha256sum | cut -c1-16); \
	if [ ! -f $$@ ]; then echo $$$$sum > $$@; touch -d @0 $$@; \
	elif [ "$$$$(cat $$@)" != "$$$$sum" ]; then echo "flow: inputs of $$(notdir $$(@D))/$$(@F) changed"; echo $$$$sum > $$@; fi
endef

.PHONY: FORCE
FORCE:

# Hand the netlist and constraints to the flow when their content changes
# The layout stages run with the netlist marked old (keep_synthesis), so a new one would never reach the
# database. Removing the first database makes every stage after it run again.
# $(1) level
define take_netlist
@if ! cmp -s $(FLOW_BUILD)/$(1)/synth/$(1).v $(call results,$(1))/1_2_yosys.v || \
    ! cmp -s $(PROJECT_DIR)/constraints/$(1).sdc $(call results,$(1))/1_2_yosys.sdc; then \
	echo "flow: new netlist or constraints for $(1)"; \
	rm -f $(call results,$(1))/1_synth.odb; \
	$(call level_make,$(1)) do-yosys; \
fi
endef

# Keep the flow from synthesizing again, and from judging the level's own scripts by their dates
# The flow's make redoes the macro and grid stages when these scripts are newer than their results, which a
# fresh checkout makes them. Their content is stamped by refresh_stage instead.
keep_synthesis = -o $(call results,$(1))/1_2_yosys.v -o $(call results,$(1))/1_2_yosys.sdc \
	-o $(FLOW_DIR)/$(1)/macros.tcl -o $(FLOW_DIR)/$(1)/pdn.tcl

# Place a level through detailed placement and write its DEF
# $(1) level
define place_level
$(call take_netlist,$(1))
$(call refresh_stage,$(1),2_1_floorplan,$(FLOW_DIR)/$(1)/config.mk $(FLOW_DIR)/scan_swap.tcl $(wildcard $(FLOW_DIR)/$(1)/set_rc.tcl $(FLOW_DIR)/$(1)/macros.tcl))
$(call refresh_stage,$(1),2_4_floorplan_pdn,$(wildcard $(FLOW_DIR)/$(1)/pdn.tcl))
$(call refresh_stage,$(1),3_1_place_gp_skip_io,$(FLOW_DIR)/$(1)/config.mk $(if $(filter rse,$(1)),$(PNR_HOOKS)/noise_cures.tcl $(FLOW_DIR)/rse/global_place_start.tcl $(FLOW_DIR)/spare_cells.tcl))
$(call refresh_stage,$(1),3_2_place_iop,$(wildcard $(FLOW_DIR)/$(1)/pin*.tcl))
$(call refresh_stage,$(1),3_3_place_gp,$(FLOW_DIR)/scan_stitch.tcl $(PNR_HOOKS)/test_nets.tcl)
$(call refresh_stage,$(1),3_4_place_resized,$(wildcard $(FLOW_DIR)/port_*.tcl))
$(call refresh_stage,$(1),3_5_place_dp,$(wildcard $(FLOW_DIR)/scan_ends.tcl))
$(call level_make,$(1)) $(call keep_synthesis,$(1)) place
$(call level_make,$(1)) $(call keep_synthesis,$(1)) 3_place.odb.def
endef

# Take a placed level through the clock tree, routing and fill to its final database and GDS
# $(1) level
define finish_level
$(call place_level,$(1))
$(call refresh_stage,$(1),4_1_cts,$(FLOW_DIR)/$(1)/config.mk $(wildcard $(FLOW_DIR)/clock_*.tcl $(FLOW_DIR)/$(1)/clock_*.tcl))
$(call refresh_stage,$(1),5_1_grt,$(FLOW_DIR)/$(1)/config.mk $(wildcard $(FLOW_DIR)/route_*.tcl $(FLOW_DIR)/$(1)/route_*.tcl))
$(call refresh_stage,$(1),6_1_fill,$(FLOW_DIR)/$(1)/config.mk $(FLOW_DIR)/final_rc.tcl)
$(call level_make,$(1)) $(call keep_synthesis,$(1)) finish
endef

BANK_SOURCES = $(addprefix $(PROJECT_DIR)/rtl/, rse_pkg.sv rse_bank.sv rse_sram_collar.sv rse_sram_256x34.sv rse_clock_gate.sv)
TOP_SOURCES = $(wildcard $(PROJECT_DIR)/rtl/*.sv)
BANK_VIEWS = $(addprefix $(FLOW_BUILD)/rse_bank/views/, rse_bank.lef rse_bank_slow.lib rse_bank_fast.lib rse_bank_typical.lib)

FLOW_MAKEFILE := $(abspath $(firstword $(MAKEFILE_LIST)))

.PHONY: synth-bank place-bank final-bank bank-views synth-top place-top final-top top-views timing-top ci-flow equivalence-bank equivalence-top test-starting-utilization \
	check-floorplan-bank check-floorplan-top test-check-floorplan

# Synthesize a level and count its cells
# $(1) level
define synthesize_level
@mkdir -p $(FLOW_BUILD)/$(1)
$(call level_make,$(1)) $(SYNTHESIZE) > $(FLOW_BUILD)/$(1)/synth.log 2>&1 || (tail -30 $(FLOW_BUILD)/$(1)/synth.log; exit 1)
@grep -A5 "^cells" $(FLOW_BUILD)/$(1)/synth.log
endef

# Store bank
synth-bank: $(FLOW_BUILD)/rse_bank/synth/rse_bank.v

$(eval $(call content_stamp,$(FLOW_BUILD)/rse_bank/synth/inputs.stamp,$(BANK_SOURCES) $(PROJECT_DIR)/constraints/rse_bank.sdc $(SYNTHESIS_SCRIPTS) $(FLOW_DIR)/rse_bank/config.mk))

$(FLOW_BUILD)/rse_bank/synth/rse_bank.v: $(FLOW_BUILD)/rse_bank/synth/inputs.stamp
	$(call synthesize_level,rse_bank)

place-bank: synth-bank
	$(call place_level,rse_bank)

final-bank: place-bank
	$(call finish_level,rse_bank)

# Write a level's abstract and its timing view of each corner, one corner a session
# With several corners loaded, the fast view would get the slow corner's clock-to-output.
# $(1) level
define level_views
for corner in slow fast typical; do \
	$(call level_make,$(1)) run RUN_SCRIPT=$(FLOW_DIR)/block_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
		CORNERS=$$corner BLOCK_VIEWS=1 VIEW_DIR=$(FLOW_BUILD)/$(1)/views \
		VIEW_DATABASE=$(call results,$(1))/6_final.odb VIEW_SPEF=$(call results,$(1))/6_final.spef \
		> $(FLOW_BUILD)/$(1)/views_$$corner.log 2>&1 || { tail -20 $(FLOW_BUILD)/$(1)/views_$$corner.log; exit 1; }; \
done
endef

$(eval $(call content_stamp,$(FLOW_BUILD)/rse_bank/views.stamp,$(PROJECT_DIR)/constraints/rse_bank.sdc $(FLOW_DIR)/block_views.tcl))

$(BANK_VIEWS) &: $(call results,rse_bank)/6_final.odb $(FLOW_BUILD)/rse_bank/views.stamp
	$(call level_views,rse_bank)

bank-views: final-bank
	$(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) $(BANK_VIEWS)

# Hold a placed level to the floorplan and scan targets
# $(1) level
define check_floorplan
$(call level_make,$(1)) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	CHECK_LEVEL=$(1) CHECK_DATABASE=$(call results,$(1))/3_place.odb CHECK_BANK_AREA=$(call results,rse_bank)/cell_area.txt \
	CHECK_SYNTH_NETLIST=$(call results,$(1))/1_2_yosys.v
endef

check-floorplan-bank: place-bank
	$(call check_floorplan,rse_bank)

check-floorplan-top: place-top
	$(call check_floorplan,rse)

# Show that the floorplan check fails on a bank and on a top with planted faults
test-check-floorplan: place-bank place-top
	$(call level_make,rse_bank) run RUN_SCRIPT=$(PROJECT_DIR)/tests/cases/bank_floorplan_faults.tcl RUN_LOG_NAME_STEM=floorplan_faults \
		CASE_INPUT=$(call results,rse_bank)/3_place.odb CASE_OUTPUT=$(FLOW_BUILD)/rse_bank/faults.odb
	@if $(call level_make,rse_bank) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_faults \
		CHECK_LEVEL=rse_bank CHECK_DATABASE=$(FLOW_BUILD)/rse_bank/faults.odb CHECK_SYNTH_NETLIST=$(call results,rse_bank)/1_2_yosys.v > $(FLOW_BUILD)/rse_bank/check_faults.log 2>&1; then \
		echo "test-check-floorplan: the check passed a bank with planted faults"; exit 1; fi
	@grep -q "FAIL u_sram_low.u_macro is R0" $(FLOW_BUILD)/rse_bank/check_faults.log
	@grep -q "FAIL pin rd_parity_error" $(FLOW_BUILD)/rse_bank/check_faults.log
	@echo "test-check-floorplan: the check found both planted faults of the bank"
	$(call level_make,rse) run RUN_SCRIPT=$(PROJECT_DIR)/tests/cases/top_floorplan_faults.tcl RUN_LOG_NAME_STEM=floorplan_faults \
		CASE_INPUT=$(call results,rse)/3_place.odb CASE_OUTPUT=$(FLOW_BUILD)/rse/faults.odb
	@if $(call level_make,rse) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_faults \
		CHECK_LEVEL=rse CHECK_DATABASE=$(FLOW_BUILD)/rse/faults.odb CHECK_BANK_AREA=$(call results,rse_bank)/cell_area.txt \
		CHECK_SYNTH_NETLIST=$(call results,rse)/1_2_yosys.v > $(FLOW_BUILD)/rse/check_faults.log 2>&1; then \
		echo "test-check-floorplan: the check passed a top with planted faults"; exit 1; fi
	@grep "FAIL u_bank_7 lies 0.108 um from the east edge" $(FLOW_BUILD)/rse/check_faults.log || \
		{ echo "test-check-floorplan: bank 7 at 0.108 um from the east edge was not found"; exit 1; }
	@grep "FAIL .*u_regfile_low.* lies 0.270 um from the west edge" $(FLOW_BUILD)/rse/check_faults.log || \
		{ echo "test-check-floorplan: the checkpoint macro at 0.27 um from the west edge was not found"; exit 1; }
	@echo "test-check-floorplan: the check found both planted faults of the top"

# Show that the floorplan check fails on a top whose synthesized cells come half a point over 52%
# The clean check runs first, and flops are added to its netlist up to 52.5%, a figure that the band of 3
# points around 52% of earlier releases accepted.
UTILIZATION_FAULT = $(FLOW_BUILD)/rse/faults/utilization
test-starting-utilization: place-top check-floorplan-bank
	@mkdir -p $(UTILIZATION_FAULT)
	@$(call level_make,rse) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_clean \
		LOG_DIR=$(UTILIZATION_FAULT) CHECK_LEVEL=rse CHECK_DATABASE=$(call results,rse)/3_place.odb \
		CHECK_BANK_AREA=$(call results,rse_bank)/cell_area.txt CHECK_SYNTH_NETLIST=$(call results,rse)/1_2_yosys.v \
		> $(UTILIZATION_FAULT)/clean.log 2>&1 || true
	python3 $(PROJECT_DIR)/tests/cases/utilization_over.py $(call results,rse)/1_2_yosys.v $(UTILIZATION_FAULT)/clean.log \
		$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef $(UTILIZATION_FAULT)/over.v
	@if $(call level_make,rse) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_faults \
		LOG_DIR=$(UTILIZATION_FAULT) CHECK_LEVEL=rse CHECK_DATABASE=$(call results,rse)/3_place.odb \
		CHECK_BANK_AREA=$(call results,rse_bank)/cell_area.txt CHECK_SYNTH_NETLIST=$(UTILIZATION_FAULT)/over.v \
		> $(UTILIZATION_FAULT)/check.log 2>&1; then \
		echo "test-starting-utilization: the check passed a top at 52.5%"; exit 1; fi
	@grep "FAIL starting utilization 52.5" $(UTILIZATION_FAULT)/check.log || \
		{ echo "test-starting-utilization: no failure at 52.5% in $(UTILIZATION_FAULT)/check.log"; exit 1; }
	@echo "test-starting-utilization: the check failed on the netlist at 52.5%"

# Checks of a level's floorplan, its placement, and its constraints in every mode
# $(1) level
define ci_checks
$(call level_make,$(1)) run RUN_SCRIPT=$(FLOW_DIR)/ci_checks.tcl RUN_LOG_NAME_STEM=ci_floorplan \
	CHECK_STAGE=floorplan CHECK_DATABASE=$(call results,$(1))/2_floorplan.odb
$(call level_make,$(1)) run RUN_SCRIPT=$(FLOW_DIR)/ci_checks.tcl RUN_LOG_NAME_STEM=ci_placement \
	CHECK_STAGE=placement CHECK_DATABASE=$(call results,$(1))/3_place.odb
for mode in func bist shift; do \
	SIGNOFF_MODE=$$mode $(call level_make,$(1)) run RUN_SCRIPT=$(FLOW_DIR)/ci_checks.tcl RUN_LOG_NAME_STEM=ci_constraints_$$mode \
		CHECK_STAGE=constraints CHECK_DATABASE=$(call results,$(1))/3_place.odb || exit 1; \
done
endef

# Write the synthesized and the placed netlist of a level in the same form for their proof
# $(1) level
define placed_netlist
$(call level_make,$(1)) run RUN_SCRIPT=$(FLOW_DIR)/placed_netlist.tcl RUN_LOG_NAME_STEM=synthesized_netlist \
	NETLIST_DATABASE=$(call results,$(1))/1_synth.odb NETLIST_FILE=$(FLOW_BUILD)/$(1)/placed/synthesized.v
$(call level_make,$(1)) run RUN_SCRIPT=$(FLOW_DIR)/placed_netlist.tcl RUN_LOG_NAME_STEM=placed_netlist \
	NETLIST_DATABASE=$(call results,$(1))/3_place.odb NETLIST_FILE=$(FLOW_BUILD)/$(1)/placed/$(1).v
endef

# Continuous integration
# The top goes on from global to detailed placement, which costs well under a minute, so that its floorplan
# check and early sign-off read the same legal placement as a full run.
.PHONY: ci-layout ci-flow ci-early ci-floorplan
ci-layout: bank-views
	$(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) $(FLOW_BUILD)/rse/synth/rse.v
	$(call place_level,rse)

ci-flow: ci-layout
	$(call ci_checks,rse_bank)
	$(call ci_checks,rse)
	$(call EQUIVALENCE,$(FLOW_BUILD)/rse_bank,equivalence)
	$(call EQUIVALENCE,$(FLOW_BUILD)/rse,equivalence)
	$(call placed_netlist,rse_bank)
	$(call EQUIVALENCE,$(FLOW_BUILD)/rse_bank,placed_equivalence)
	$(call placed_netlist,rse)
	$(call EQUIVALENCE,$(FLOW_BUILD)/rse,placed_equivalence)

# Early sign-off of constraints and taps on the placed levels
SIGNOFF_THREADS ?= $(FLOW_THREADS)
SIGNOFF_BUILD = $(patsubst $(PROJECT_DIR)/%,%,$(FLOW_BUILD))
ci-early: ci-layout
	cd $(PROJECT_DIR) && signoff run signoff/rse_bank.toml -j $(SIGNOFF_THREADS) -D build=$(SIGNOFF_BUILD) \
		--early $(call results,rse_bank)/3_place.odb.def --out $(FLOW_BUILD)/early_bank
	cd $(PROJECT_DIR) && signoff run signoff/rse.toml -j $(SIGNOFF_THREADS) -D build=$(SIGNOFF_BUILD) \
		--early $(call results,rse)/3_place.odb.def --out $(FLOW_BUILD)/early_top

# Floorplan and scan targets of both placed levels, and the check's own test
ci-floorplan: ci-layout test-check-floorplan test-starting-utilization test-ci-constraints
	$(call check_floorplan,rse_bank)
	$(call check_floorplan,rse)

equivalence-bank: synth-bank
	$(call EQUIVALENCE,$(FLOW_BUILD)/rse_bank,equivalence)

# Top level
synth-top: bank-views
	$(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) $(FLOW_BUILD)/rse/synth/rse.v

$(eval $(call content_stamp,$(FLOW_BUILD)/rse/synth/inputs.stamp,$(TOP_SOURCES) $(PROJECT_DIR)/constraints/rse.sdc $(SYNTHESIS_SCRIPTS) $(FLOW_DIR)/rse/config.mk))

$(FLOW_BUILD)/rse/synth/rse.v: $(FLOW_BUILD)/rse/synth/inputs.stamp $(BANK_VIEWS)
	$(call synthesize_level,rse)

place-top: synth-top
	$(call place_level,rse)

final-top: synth-top
	$(call finish_level,rse)

TOP_VIEWS = $(addprefix $(FLOW_BUILD)/rse/views/, rse.lef rse_slow.lib rse_fast.lib rse_typical.lib)

$(eval $(call content_stamp,$(FLOW_BUILD)/rse/views.stamp,$(PROJECT_DIR)/constraints/rse.sdc $(FLOW_DIR)/block_views.tcl))

$(TOP_VIEWS) &: $(call results,rse)/6_final.odb $(FLOW_BUILD)/rse/views.stamp
	$(call level_views,rse)

top-views: final-top
	$(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) $(TOP_VIEWS)

# Timing summary of the placed top at both corners
timing-top: place-top
	$(call level_make,rse) run RUN_SCRIPT=$(FLOW_DIR)/report_timing.tcl RUN_LOG_NAME_STEM=report_timing \
		REPORT_DATABASE=$(call results,rse)/3_place.odb

equivalence-top: synth-top
	$(call EQUIVALENCE,$(FLOW_BUILD)/rse,equivalence)

# Area of the synthesized top by module and by kind of cell
# The engine's units and the top's other modules are kept apart in a synthesis of their own, so that each
# unit's flops, hold multiplexers, clock gates, buffers and other logic can be counted. The top's own
# synthesis flattens them, so its total differs by a few percent.
AREA_BUILD = $(FLOW_BUILD)/area_breakdown
AREA_MODULES = rse_engine rse_frontend rse_spill_orders rse_spill_input rse_fill_orders rse_fill_output rse_l2_port \
	rse_store_control rse_bist rse_regs rse_apb rse_checkpoint_store
AREA_LEFS = $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_[LR]_1x_220121a.lef)

.PHONY: area-breakdown
area-breakdown: bank-views synth-top
	@mkdir -p $(AREA_BUILD)
	$(LAYOUT) DESIGN_CONFIG=$(FLOW_DIR)/rse/config.mk WORK_HOME=$(AREA_BUILD) FLOW_BUILD=$(FLOW_BUILD) \
		RESULTS_DIR=$(AREA_BUILD)/results LOG_DIR=$(AREA_BUILD)/logs REPORTS_DIR=$(AREA_BUILD)/reports \
		OBJECTS_DIR=$(AREA_BUILD)/objects DONT_USE_CELLS="$(FLOW_DONT_USE)" SYNTH_KEEP_MODULES="$(AREA_MODULES)" \
		$(SYNTHESIZE) > $(AREA_BUILD)/synth.log 2>&1 || (tail -30 $(AREA_BUILD)/synth.log; exit 1)
	python3 $(PROJECT_DIR)/scripts/area_breakdown.py --netlist $(AREA_BUILD)/synth/rse.v --top rse \
		--lef $(AREA_LEFS) --macros rse_bank fakeregfile_32x46 | tee $(AREA_BUILD)/breakdown.txt
	@echo "area-breakdown: the top's own synthesis, flat"
	python3 $(PROJECT_DIR)/scripts/area_breakdown.py --netlist $(FLOW_BUILD)/rse/synth/rse.v --top rse \
		--lef $(AREA_LEFS) --macros rse_bank fakeregfile_32x46 | tail -2 | tee -a $(AREA_BUILD)/breakdown.txt

# Map of the top's global-route congestion, from the router's report of its first global route
# CONGESTION_REPORT may name another build's report.
CONGESTION_REPORT ?= $(FLOW_BUILD)/rse/reports/congestion.rpt

.PHONY: congestion-map
congestion-map:
	python3 $(PROJECT_DIR)/scripts/congestion_map.py $(CONGESTION_REPORT)

# Show that the constraint check still fails on an untimed register that no clock gate holds shut
# The planted constraints leave out the APB clock, in mode bist, where 1,282 endpoints behind gates held
# shut by mbist_en are counted apart.
test-ci-constraints: place-top
	@mkdir -p $(FLOW_BUILD)/rse/faults
	bash $(PROJECT_DIR)/tests/cases/constraints_no_pclk.sh $(PROJECT_DIR)/constraints/rse.sdc $(FLOW_BUILD)/rse/faults/no_pclk.sdc
	@if SIGNOFF_MODE=bist $(call level_make,rse) run RUN_SCRIPT=$(FLOW_DIR)/ci_checks.tcl RUN_LOG_NAME_STEM=ci_constraints_fault \
		CHECK_STAGE=constraints CHECK_DATABASE=$(call results,rse)/3_place.odb SDC_FILE=$(FLOW_BUILD)/rse/faults/no_pclk.sdc \
		> $(FLOW_BUILD)/rse/faults/ci_constraints.log 2>&1; then \
		echo "test-ci-constraints: the check passed constraints without the APB clock"; exit 1; fi
	@grep -q "ci_checks: FAIL unconstrained endpoints in mode bist" $(call results,rse)/../logs/ci_constraints_fault.log || \
		{ echo "test-ci-constraints: no unconstrained endpoint reported"; exit 1; }
	@echo "test-ci-constraints: PASS, the check failed on the untimed APB registers"

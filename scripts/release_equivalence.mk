# Equivalence of the top with the previous release

.PHONY: release-equivalence test-release-equivalence

# Release 1.2, as signed off
RELEASE_PREVIOUS = 2b84181
RELEASE_BUILD = $(FLOW_BUILD)/release
RELEASE_FAULT = $(PROJECT_DIR)/tests/cases/release_gate_fault.patch

# Synthesize the top from a copy of its RTL
# $(1) RTL folder, $(2) level folder, $(3) name of the target
define synthesize_copy
@mkdir -p $(2)
@echo "$(3): synthesizing the top from $(1)"
@$(LAYOUT) DESIGN_CONFIG=$(FLOW_DIR)/rse/config.mk WORK_HOME=$(2) FLOW_BUILD=$(FLOW_BUILD) \
	RESULTS_DIR=$(2)/results LOG_DIR=$(2)/logs REPORTS_DIR=$(2)/reports OBJECTS_DIR=$(2)/objects \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" PNR_HOOKS=$(PNR_HOOKS) \
	VERILOG_FILES="$(1)/rse_pkg.sv $$(ls $(1)/*.sv | grep -v /rse_pkg.sv | tr '\n' ' ')" \
	$(SYNTHESIZE) > $(2)/synth.log 2>&1 || { tail -30 $(2)/synth.log; exit 1; }
@grep -A1 "^cells" $(2)/synth.log
endef

# Previous release, from the history of the checkout
$(eval $(call content_stamp,$(RELEASE_BUILD)/rse/synth/inputs.stamp,$(PROJECT_DIR)/constraints/rse.sdc $(SYNTHESIS_SCRIPTS) $(FLOW_DIR)/rse/config.mk))

$(RELEASE_BUILD)/rse/synth/rse.v: $(RELEASE_BUILD)/rse/synth/inputs.stamp $(BANK_VIEWS)
	@echo "release-equivalence: taking the RTL of release 1.2 from commit $(RELEASE_PREVIOUS)"
	@rm -rf $(RELEASE_BUILD)/previous && mkdir -p $(RELEASE_BUILD)/previous
	@set -o pipefail; git -C $(PROJECT_DIR) archive $(RELEASE_PREVIOUS) rtl | tar -x -C $(RELEASE_BUILD)/previous
	$(call synthesize_copy,$(RELEASE_BUILD)/previous/rtl,$(RELEASE_BUILD)/rse,release-equivalence)

# Prove each release's RTL against its netlist, then the two netlists register by register
# A proof of the two RTL sources has to relate each gated register to its enable multiplexer by a search over
# the states reached from reset, which gave no answer. Both netlists keep the RTL's register names, so the
# last proof pairs every flip-flop by name and takes each clock gate for the enable of the flip-flops behind
# it, with scan_en held low.
release-equivalence: synth-top
	@$(MAKE) --no-print-directory -f $(PROJECT_DIR)/Makefile $(RELEASE_BUILD)/rse/synth/rse.v
	@status=0; \
	echo "release-equivalence: release 1.2 RTL against its netlist"; \
	$(call PROVE,$(RELEASE_BUILD)/rse,synth/equivalence,release-equivalence 1.2) || status=1; \
	echo "release-equivalence: release 1.3 RTL against its netlist"; \
	$(call PROVE,$(FLOW_BUILD)/rse,synth/equivalence,release-equivalence 1.3) || status=1; \
	echo "release-equivalence: release 1.2 netlist against release 1.3 netlist"; \
	$(call NETLIST_EQUIVALENCE,$(FLOW_BUILD),release/equivalence,release/rse/synth/rse.v,rse/synth/rse.v,rse,release-equivalence 1.2-1.3) || status=1; \
	if [ $$status = 0 ]; then \
		echo "release-equivalence: PASS, the top of release 1.3 is proved equal to that of release 1.2 from reset, with scan_en low"; \
	else \
		echo "release-equivalence: FAIL, not every step was proved, see the lines above"; exit 1; \
	fi

# Show that the netlist proof fails on a copy of this release with a planted fault in a gated group
test-release-equivalence: bank-views
	@$(MAKE) --no-print-directory -f $(PROJECT_DIR)/Makefile $(RELEASE_BUILD)/rse/synth/rse.v
	@echo "test-release-equivalence: planting $(notdir $(RELEASE_FAULT)) in a copy of $(PROJECT_DIR)/rtl"
	@rm -rf $(RELEASE_BUILD)/fault_source && mkdir -p $(RELEASE_BUILD)/fault_source
	@cp -r $(PROJECT_DIR)/rtl $(RELEASE_BUILD)/fault_source/
	@patch --quiet -p1 -d $(RELEASE_BUILD)/fault_source < $(RELEASE_FAULT)
	$(call synthesize_copy,$(RELEASE_BUILD)/fault_source/rtl,$(RELEASE_BUILD)/fault,test-release-equivalence)
	@$(call NETLIST_EQUIVALENCE,$(FLOW_BUILD),release/fault_equivalence,release/rse/synth/rse.v,release/fault/synth/rse.v,release/fault,test-release-equivalence) \
		| tee $(RELEASE_BUILD)/fault_summary.txt; status=$${PIPESTATUS[0]}; \
	if [ $$status = 0 ]; then \
		echo "test-release-equivalence: FAIL, the proof passed a netlist with a planted fault"; exit 1; \
	elif [ $$status != 1 ] || ! grep -q "suspect u_engine.u_l2_port.g_queue\[0\].u_gate" $(RELEASE_BUILD)/fault_summary.txt; then \
		echo "test-release-equivalence: FAIL, the proof did not find a difference at entry 0 of the L2 request queue (exit $$status)"; exit 1; \
	else \
		echo "test-release-equivalence: PASS, the proof found the planted fault (exit $$status)"; \
	fi

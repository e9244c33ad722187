# Equivalence of the top with release 1.4 across the packed arrays

.PHONY: packed-equivalence test-packed-equivalence

# Release 1.4, the last RTL with unpacked gated arrays
PACKED_PREVIOUS = 4e784fe
PACKED_BUILD = $(FLOW_BUILD)/packed
PACKED_FLATTEN = python3 $(PROJECT_DIR)/scripts/flatten_array_names.py

# Gated arrays of the engine, with the sizes of their dimensions
PACKED_ARRAYS = u_fill_orders.entry=16x62 u_fill_output.queue_mask=4x4 u_fill_output.queue_tag=4x20 \
	u_fill_output.queue_commit=4x4 u_fill_output.queue_last=4x4 u_fill_output.queue_data=4x260 \
	u_frontend.tops=32x16 u_l2_port.queue_addr=5x43 u_l2_port.queue_mask=5x4 u_l2_port.queue_data=5x256 \
	u_l2_port.track_info=16x40 u_l2_port.buffer_data=4x256 u_l2_port.buffer_info=4x40 \
	u_spill_input.fifo_group=4x14 u_spill_input.fifo_mask=4x4 u_spill_input.fifo_tag=4x4x5 \
	u_spill_input.fifo_commit=4x4 u_spill_input.fifo_data=4x260 u_spill_input.fifo_seq=4x7 \
	u_spill_input.fifo_last=4x7 u_spill_input.fifo_hold=4x32

# Synthesize a copy of the top's RTL
# $(1) RTL folder, $(2) level folder, $(3) name of the target
define packed_synthesize
@mkdir -p $(2)
@echo "$(3): synthesizing the top from $(1)"
@$(LAYOUT) DESIGN_CONFIG=$(FLOW_DIR)/rse/config.mk WORK_HOME=$(2) FLOW_BUILD=$(FLOW_BUILD) \
	RESULTS_DIR=$(2)/results LOG_DIR=$(2)/logs REPORTS_DIR=$(2)/reports OBJECTS_DIR=$(2)/objects \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" PNR_HOOKS=$(PNR_HOOKS) \
	VERILOG_FILES="$(1)/rse_pkg.sv $$(ls $(1)/*.sv | grep -v /rse_pkg.sv | tr '\n' ' ')" \
	$(SYNTHESIZE) > $(2)/synth.log 2>&1 || { tail -30 $(2)/synth.log; exit 1; }
endef

# Release 1.4, from the history of the checkout
$(eval $(call content_stamp,$(PACKED_BUILD)/rse/synth/inputs.stamp,$(PROJECT_DIR)/constraints/rse.sdc $(SYNTHESIS_SCRIPTS) $(FLOW_DIR)/rse/config.mk))

$(PACKED_BUILD)/rse/synth/rse.v: $(PACKED_BUILD)/rse/synth/inputs.stamp $(BANK_VIEWS)
	@echo "packed-equivalence: taking the RTL of release 1.4 from commit $(PACKED_PREVIOUS)"
	@rm -rf $(PACKED_BUILD)/previous && mkdir -p $(PACKED_BUILD)/previous
	@set -o pipefail; git -C $(PROJECT_DIR) archive $(PACKED_PREVIOUS) rtl | tar -x -C $(PACKED_BUILD)/previous
	$(call packed_synthesize,$(PACKED_BUILD)/previous/rtl,$(PACKED_BUILD)/rse,packed-equivalence)

# Give the registers of release 1.4 the names of the packed arrays
$(PACKED_BUILD)/rse_1_4.v: $(PACKED_BUILD)/rse/synth/rse.v $(PROJECT_DIR)/scripts/flatten_array_names.py
	$(PACKED_FLATTEN) $< $@ $(addprefix u_engine.,$(PACKED_ARRAYS))

# Prove the renamed netlist of release 1.4 against the current one, register by register
# Both come from the same synthesis script, and the packing changes only the names of the arrays' registers.
packed-equivalence: synth-top
	@$(MAKE) --no-print-directory -f $(PROJECT_DIR)/Makefile $(PACKED_BUILD)/rse_1_4.v
	@if $(call NETLIST_EQUIVALENCE,$(FLOW_BUILD),packed/equivalence,packed/rse_1_4.v,rse/synth/rse.v,rse,packed-equivalence); then \
		echo "packed-equivalence: PASS, the top is proved equal to that of release 1.4 register by register, with scan_en low"; \
	else \
		echo "packed-equivalence: FAIL, see $(PACKED_BUILD)/equivalence.log"; exit 1; \
	fi

# Show that the proof fails when one array is flattened with a row one bit too long
test-packed-equivalence: synth-top
	@$(MAKE) --no-print-directory -f $(PROJECT_DIR)/Makefile $(PACKED_BUILD)/rse/synth/rse.v
	$(PACKED_FLATTEN) $(PACKED_BUILD)/rse/synth/rse.v $(PACKED_BUILD)/rse_1_4_wrong.v \
		$(addprefix u_engine.,$(subst u_l2_port.buffer_info=4x40,u_l2_port.buffer_info=4x41,$(PACKED_ARRAYS)))
	@if $(call NETLIST_EQUIVALENCE,$(FLOW_BUILD),packed/wrong_equivalence,packed/rse_1_4_wrong.v,rse/synth/rse.v,rse,test-packed-equivalence); then \
		echo "test-packed-equivalence: FAIL, the proof passed registers paired in the wrong order"; exit 1; \
	else \
		echo "test-packed-equivalence: PASS, the proof refused registers paired in the wrong order"; \
	fi

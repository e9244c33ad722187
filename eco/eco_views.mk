# Timing views of the ECO database

ECO_VIEW_DIR ?= $(ECO_BUILD)/views
ECO_VIEWS = $(addprefix $(ECO_VIEW_DIR)/rse_, slow.lib fast.lib typical.lib)

.PHONY: eco-views

# Write the top's timing view of each corner from the ECO database, one corner a session
# The view script also writes an abstract beside them. It is not handed off, because the ECO keeps the
# outline and pins of release 1.1, whose LEF stays the top's.
$(eval $(call content_stamp,$(ECO_VIEW_DIR)/inputs.stamp,$(PROJECT_DIR)/constraints/rse.sdc $(FLOW_DIR)/block_views.tcl))

$(ECO_VIEWS) &: $(ECO_RESULTS)/6_final.gds $(ECO_VIEW_DIR)/inputs.stamp
	@for corner in slow fast typical; do \
		echo "eco: writing the $$corner view of rse from $(ECO_RESULTS)/6_final.odb"; \
		$(eco_make) run RUN_SCRIPT=$(FLOW_DIR)/block_views.tcl RUN_LOG_NAME_STEM=views_$$corner LOG_DIR=$(ECO_VIEW_DIR) \
			CORNERS=$$corner BLOCK_VIEWS=1 VIEW_DIR=$(ECO_VIEW_DIR) \
			VIEW_DATABASE=$(ECO_RESULTS)/6_final.odb VIEW_SPEF=$(ECO_RESULTS)/6_final.spef \
			> $(ECO_VIEW_DIR)/views_$$corner.make.log 2>&1 || { tail -20 $(ECO_VIEW_DIR)/views_$$corner.make.log; exit 1; }; \
		test -s $(ECO_VIEW_DIR)/rse_$$corner.lib || { echo "eco: no $$corner view written"; exit 1; }; \
	done

eco-views: eco
	$(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) $(ECO_VIEWS)
